# Layout picture

source [file join [file dirname [info script]] picture_views.tcl]
read_picture_layout $::env(LAYOUT_DEF)

# Name each SRAM by its wrapper, as the floorplan tables do (u_merge_buf.u_merge0.u_macro is merge0)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set label [$inst getName]
  regexp {u_(\w+)\.u_macro$} $label -> label
  set box [$inst getBBox]
  lappend macros [$inst getName] $label \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
puts "flow: labelling [expr {[llength $macros] / 4}] macros"

# Show the standard cells instead of wires on a layout that is not routed yet
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Draw signal wires on M4 to M7, dimmed, with the macros outlined and named
# Colours and labels need the GUI, so the drawing runs inside it without a window.
proc draw_layout {macros routed} {
  gui::set_display_controls "*" visible false
  if {!$routed} {
    gui::set_display_controls "Instances/StdCells/*" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  foreach {layer colour} {M4 #24394d M5 #4a3a22 M6 #2a4a28 M7 #42283c} {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color $colour
  }
  foreach {name label x y} $macros {
    gui::selection_add_inst $name
    gui::add_label $x $y $label center white 14
  }
  gui::fit
  save_image -width 900 $::env(LAYOUT_PICTURE)
}
gui::show [list draw_layout $macros $routed] false
puts "flow: wrote $::env(LAYOUT_PICTURE)"
