# Clock tree preparation with gated SRAM clocks

# Take the SRAM clock gates off the clock nets
# Each SRAM is clocked through its own gate, which sits beside the macro's clock pin. The tree builder would
# balance the gate like a register, so the gate's clock pin is hung on the register tree once it is built.
set ::macro_gate_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set macro_net [[$inst findITerm clk] getNet]
  if {$macro_net eq "NULL"} {
    utl::error FLW 950 "SRAM [$inst getName] has no clock"
  }
  set gate ""
  foreach iterm [$macro_net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    utl::error FLW 951 "the clock of SRAM [$inst getName] comes from no clock gate"
  }
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  lappend ::macro_gate_clock_pins [list [$gate getName] [$net getName] [$inst getName]]
  $clock_pin disconnect
}
utl::info FLW 952 "took [llength $::macro_gate_clock_pins] SRAM clock gates off the tree"
