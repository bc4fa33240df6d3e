# Pins at their 2.0 positions

# Place and fix every signal pin where the 2.0 layout has it, so the block drops into 2.0's place. The pin
# placer then leaves the pins alone.
source $::env(NAXOS_PIN_TABLE)
foreach pin $naxos_pins {
  lassign $pin name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
puts "footprint: placed [llength $naxos_pins] pins from $::env(NAXOS_PIN_TABLE)"
