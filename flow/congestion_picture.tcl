# Congestion picture of a global route

foreach lef [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_*.lef] {
  read_lef $lef
}
foreach lef [list asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a \
    fakeram7_64x256 fakeram7_64x21 fakeram_256x128] {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/$lef.lef
}
read_def $::env(CONGESTION_DEF)

# Route globally with the flow's layers and adjustment
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose

# Draw the congestion over the macros, with the scale bar
proc draw_congestion {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::fit
  save_image -width 900 $::env(CONGESTION_PICTURE)
}
gui::show draw_congestion false
puts "flow: wrote $::env(CONGESTION_PICTURE)"
