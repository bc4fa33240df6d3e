# Macro placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

source [file join [file dirname [info script]] macro_place.tcl]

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

# Weight banks on the west edge
# Mirrored so that the pin edges face east. Each scale macro sits against its bank on the bank's pin line.
set bank0_y [snap [expr {$core_y1 - $bank_height}] $core_y0 $macro_row]
place $bank0 $core_x0 $bank0_y MY
place $bank1 $core_x0 $core_y0 MY

set scale_x [snap [expr {$core_x0 + $bank_width - $scale_width}] $core_x0 $site_width]
place $bank0_scale $scale_x [snap [expr {$bank0_y - $halo - $scale_height}] $core_y0 $macro_row] MY
place $bank1_scale $scale_x [snap_up [expr {$core_y0 + $bank_height + $halo}] $core_y0 $macro_row] MY

# Activation macros on the east edge
# Pins face west, toward the loader and the lanes. A0 feeds lanes 0 and 1 and sits at the top.
set act_x [snap [expr {$core_x1 - $bank_width}] $core_x0 $site_width]
set act0_y $bank0_y
place $act0 $act_x $act0_y R0
place $act1 $act_x $core_y0 R0

# Merge buffer as two facing pairs west of the activation channel
# The activation channel holds the loader, the hold buffers of the A macros' 264 inputs and the result
# registers. Each pair channel holds two reducer adders, half the output buffer and the staging and
# scoreboard logic. M1 and M2 stand back to back, so only their halos lie between them.
set act_channel 12.96
set pair_channel 18.36
set merge3_x [snap [expr {$act_x - $act_channel - $merge_width}] $core_x0 $site_width]
set merge2_x [snap [expr {$merge3_x - $pair_channel - $merge_width}] $core_x0 $site_width]
set merge1_x [snap [expr {$merge2_x - 2 * $halo - $merge_width}] $core_x0 $site_width]
set merge0_x [snap [expr {$merge1_x - $pair_channel - $merge_width}] $core_x0 $site_width]

# Fit the block between the read bands of A1 (bottom) and A0 (top), so that both 256-bit read
# buses run west beside it on M4 rather than over it on M6. It stands as high as A0's band allows,
# because the strip below it also carries the reducer's wiring and was the most crowded at global route.
set read_band_bottom [expr {$act0_y + [pin_band_bottom $act0 rd_out]}]
set merge_y [snap [expr {$read_band_bottom - $merge_height}] $core_y0 $macro_row]
place $merge0 $merge0_x $merge_y MY
place $merge1 $merge1_x $merge_y R0
place $merge2 $merge2_x $merge_y MY
place $merge3 $merge3_x $merge_y R0
