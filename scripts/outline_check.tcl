# Outline and aspect check

if {![info exists ::env(OUTLINE_DEF)] || ![info exists ::env(FLOW_HOME)]} {
  puts "outline: FAIL OUTLINE_DEF and FLOW_HOME must be set"
  exit 1
}
set def_file $::env(OUTLINE_DEF)
set platform $::env(FLOW_HOME)/platforms/asap7

# The outline must stay near 3:2, width over height.
set aspect_min 1.4
set aspect_max 1.6

# Read the layout
if {![file readable $def_file]} {
  puts "outline: FAIL cannot read $def_file"
  exit 1
}
puts "outline: reading $def_file"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_64x21 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Measure the die and the core
set failures 0
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  set width [expr {double([$box dx]) / $dbu}]
  set height [expr {double([$box dy]) / $dbu}]
  if {$width <= 0 || $height <= 0} {
    puts "outline: FAIL the $name has no area"
    exit 1
  }
  set aspect [expr {$width / $height}]
  puts [format "outline: %-4s %8.2f x %7.2f um, %9.1f um2, aspect %.3f" \
    $name $width $height [expr {$width * $height}] $aspect]
  puts [format "FIGURE %s_width_um %.2f" $name $width]
  puts [format "FIGURE %s_height_um %.2f" $name $height]
  puts [format "FIGURE %s_area_um2 %.1f" $name [expr {$width * $height}]]
  puts [format "FIGURE %s_aspect %.3f" $name $aspect]
  if {$aspect < $aspect_min || $aspect > $aspect_max} {
    puts [format "outline: FAIL %s aspect %.3f is outside %.1f to %.1f" $name $aspect $aspect_min $aspect_max]
    incr failures
  }
}

if {$failures > 0} {
  exit 1
}
puts "outline: PASS die and core aspect within $aspect_min to $aspect_max"
