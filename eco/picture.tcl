# Pictures of the 1.1 ECO

source [file join [file dirname [info script]] ../flow/picture_views.tcl]
read_picture_layout $::env(ECO_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the rerouted nets and the spares put to use from the ECO record
set nets {}
set cells {}
set record [open $::env(ECO_RECORD)]
while {[gets $record line] >= 0} {
  if {[regexp {^net (\S+)$} $line -> name]} {
    lappend nets $name
  } elseif {[regexp {^used (\S+) (\S+) } $line -> spare item]} {
    lappend cells $spare $item
  } elseif {[regexp {^new (\S+) } $line -> name]} {
    lappend cells $name new
  } elseif {[regexp {^renamed (\S+) (\S+)$} $line -> spare register]} {
    set register_of($spare) $register
  }
}
close $record

# Bound the changed area by the used spares and the new cells, with a margin
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
set used_insts {}
foreach {spare item} $cells {
  set name $spare
  if {[info exists register_of($spare)]} {
    set name $register_of($spare)
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco picture: FAIL cell $name of the ECO record is not in $::env(ECO_DEF)"
    exit 1
  }
  lappend used_insts $inst
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
  set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
  set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
  set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
}
set margin 6.0
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts "eco picture: [llength $used_insts] used spares and new cells and [llength $nets] rerouted nets in $area um"

# Draw the rerouted nets and the used spares over dimmed wiring
proc draw_eco {nets insts area} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color #303030
  }
  foreach name $nets {
    gui::highlight_net $name 0
  }
  foreach inst $insts {
    gui::highlight_inst [$inst getName] 1
  }
  gui::fit
  save_image -width 900 $::env(ECO_PICTURE_BLOCK)
  save_image -area $area -width 900 $::env(ECO_PICTURE_AREA)
}
gui::show [list draw_eco $nets $used_insts $area] false
puts "eco picture: wrote $::env(ECO_PICTURE_BLOCK) and $::env(ECO_PICTURE_AREA)"
