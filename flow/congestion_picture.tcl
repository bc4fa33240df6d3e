# Congestion picture of a global route

source [file join [file dirname [info script]] picture_views.tcl]
read_picture_layout $::env(CONGESTION_DEF)

# Read the gcells that global route left over their adjusted capacity
# The router's report has the format of a detailed router's DRC report, so it loads as a marker category.
set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "global route overflow" $::env(CONGESTION_REPORT)]
puts "flow: [$category getMarkerCount] gcells over their adjusted capacity"

# Draw the cells, the macros and the overflowing gcells as markers
proc draw_congestion {category} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::select_marker_category $category
  gui::fit
  save_image -width 900 $::env(CONGESTION_PICTURE)
}
gui::show [list draw_congestion $category] false
puts "flow: wrote $::env(CONGESTION_PICTURE)"
