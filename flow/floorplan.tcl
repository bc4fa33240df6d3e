# Macro placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Find a macro by master and instance path
# Synthesis may flatten the wrappers with '.' or '/' and may keep or drop the u_macro level.
proc find_macro {master path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [string map {\\ {} . /} [$inst getName]]
    if {[regexp "(^|/)${path}(/u_macro)?\$" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one $master at $path, found [llength $found]"
  }
  return [lindex $found 0]
}

# Snap to the placement grid
# Columns follow the site width. Rows snap to 2.16 um, the common multiple of the 0.27 um rows and the
# 0.048 um M4 pitch, so that every macro pin lands on an M4 track.
proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}
proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "placed %-28s %-16s at %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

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

# Read the macro sizes and pin bands from their LEF views
proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
proc pin_band_bottom {inst prefix} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bottom ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[string match "${prefix}*" [$mterm getName]]} {
      set y [[$mterm getBBox] yMin]
      if {$bottom eq "" || $y < $bottom} {
        set bottom $y
      }
    }
  }
  return [expr {$bottom / double($dbu)}]
}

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
