# Layout views for the pictures

# Read the technology, the cell libraries and the macros, then the DEF that the caller names
proc read_picture_layout {def_file} {
  foreach lef [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_*.lef] {
    read_lef $lef
  }
  foreach lef [list asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a \
      fakeram7_64x256 fakeram7_64x21 fakeram_256x128] {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/$lef.lef
  }
  read_def $def_file
}
