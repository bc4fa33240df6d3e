# Layout picture

foreach lef [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_*.lef] {
  read_lef $lef
}
foreach lef [list asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
    fakeram7_64x256 fakeram7_64x21 fakeram_256x128] {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/$lef.lef
}
read_def $::env(LAYOUT_DEF)

# Draw cells, macros and pins without wires and fill, which would hide everything else
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false} $::env(LAYOUT_PICTURE)
puts "flow: wrote $::env(LAYOUT_PICTURE)"
