# Clock tree preparation

# Take the SRAM clock pins off the clock nets
# The tree builder would put the SRAMs on a macro tree of their own and clock them well before the
# registers. They are hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 930 "SRAM [$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $clock_pin disconnect
}
utl::info FLW 931 "took [llength $::sram_clock_pins] SRAM clock pins off the tree"
