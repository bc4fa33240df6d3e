# Macro placement of the compact outline

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

source [file join [file dirname [info script]] .. macro_place.tcl]

set bank0 [find_macro fakeram7_64x256 u_bank0]
set bank1 [find_macro fakeram7_64x256 u_bank1]
set bank0_scale [find_macro fakeram7_64x21 u_bank0_scale]
set bank1_scale [find_macro fakeram7_64x21 u_bank1_scale]
set act0 [find_macro fakeram7_64x256 u_act_loader/u_act0]
set act1 [find_macro fakeram7_64x256 u_act_loader/u_act1]
set merge0 [find_macro fakeram_256x128 u_merge_buf/u_merge0]
set merge1 [find_macro fakeram_256x128 u_merge_buf/u_merge1]
set merge2 [find_macro fakeram_256x128 u_merge_buf/u_merge2]
set merge3 [find_macro fakeram_256x128 u_merge_buf/u_merge3]

lassign [master_size $bank0] bank_width bank_height
lassign [master_size $bank0_scale] scale_width scale_height
lassign [master_size $merge0] merge_width merge_height
set halo $::env(MACRO_ROWS_HALO_Y)
set site_width 0.054
set macro_row 2.16

# Channel widths between macro edges, halos included
# The activation channel takes the 256 write-data wires of each A macro turning to its M4 band, A1's read wires
# that leave the band on M5 and the hold buffers of the A inputs. A pair channel takes the 128 read and 128
# write pins of each merge macro, which leave on M4 at their own 0.288 um pitch, and the first stages behind
# them; the rest of the reducer goes above the merge block. The centre channel between the banks and merge0
# gets what is left, and must at least let the bank read bands turn.
set act_channel [expr {double($::env(NAXOS_ACT_CHANNEL))}]
set pair_channel [expr {double($::env(NAXOS_PAIR_CHANNEL))}]
set centre_minimum 12.96

# Weight banks on the west edge
# Mirrored so that the pin edges face east. The scale macros sit on the banks' pin line in the gap between
# them, where the weight pins and ingress are. Their pins face east, so one halo between them is enough.
set bank0_y [snap [expr {$core_y1 - $bank_height}] $core_y0 $macro_row]
place $bank0 $core_x0 $bank0_y MY
place $bank1 $core_x0 $core_y0 MY

set scale_x [snap [expr {$core_x0 + $bank_width - $scale_width}] $core_x0 $site_width]
set scale0_y [snap [expr {$bank0_y - $halo - $scale_height}] $core_y0 $macro_row]
set scale1_y [snap_up [expr {$core_y0 + $bank_height + $halo}] $core_y0 $macro_row]
if {$scale0_y - $scale1_y - $scale_height < $halo} {
  utl::error FLW 904 "the scale macros do not fit between the weight banks"
}
place $bank0_scale $scale_x $scale0_y MY
place $bank1_scale $scale_x $scale1_y MY

# Activation macros on the east edge, on the rows of the banks
set act_x [snap [expr {$core_x1 - $bank_width}] $core_x0 $site_width]
place $act0 $act_x $bank0_y R0
place $act1 $act_x $core_y0 R0

# Merge block on the south edge
# The core is too low to hold the block between the read bands of A1 and A0. It stands on the core's lower
# edge, so A0's read bus runs west above it on M4 and A1's crosses it on M6, the only free horizontal layer
# over the macros.
set merge3_x [snap [expr {$act_x - $act_channel - $merge_width}] $core_x0 $site_width]
set merge2_x [snap [expr {$merge3_x - $pair_channel - $merge_width}] $core_x0 $site_width]
set merge1_x [snap [expr {$merge2_x - 2 * $halo - $merge_width}] $core_x0 $site_width]
set merge0_x [snap [expr {$merge1_x - $pair_channel - $merge_width}] $core_x0 $site_width]
set merge_y $core_y0
set centre_channel [expr {$merge0_x - $core_x0 - $bank_width}]
puts [format "floorplan: centre %.2f um, pair channels %.2f um, activation channel %.2f um" \
  $centre_channel [expr {$merge1_x - $merge0_x - $merge_width}] [expr {$act_x - $merge3_x - $merge_width}]]
if {$centre_channel < $centre_minimum} {
  utl::error FLW 903 [format "the centre channel of %.2f um is below %.2f um" $centre_channel $centre_minimum]
}
if {$merge_y + $merge_height > $bank0_y + [pin_band_bottom $act0 rd_out]} {
  utl::error FLW 905 "the merge block reaches the read band of A0"
}
place $merge0 $merge0_x $merge_y MY
place $merge1 $merge1_x $merge_y R0
place $merge2 $merge2_x $merge_y MY
place $merge3 $merge3_x $merge_y R0

