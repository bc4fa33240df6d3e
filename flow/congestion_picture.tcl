# Congestion picture of a global route

foreach lef [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_*.lef] {
  read_lef $lef
}
foreach lef [list asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a \
    fakeram7_64x256 fakeram7_64x21 fakeram_256x128] {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/$lef.lef
}
read_def $::env(CONGESTION_DEF)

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
