# Stack row masks for the reducer proofs
# Writes the extra logic of the product machine that reads each of the 16 stack rows as zero until the row
# has been written outside reset, for both designs, and the lemma that no operation reads such a row.

set out [open [lindex $argv 0] w]
puts $out "  // Read a stack row as zero until it has been written outside reset"
puts $out "  // A row that reset or scan writes holds an adder result that no operation asked for. The lemma checks that"
puts $out "  // no operation reads such a row, so the zero never reaches an output."
puts $out "  wire lemma_gold;"
puts $out "  wire lemma_mutant;"

foreach design {gold mutant} {
  set terms {}
  for {set entry 0} {$entry < 4} {incr entry} {
    for {set row 0} {$row < 4} {incr row} {
      set index [expr {4 * $entry + $row}]
      set clean ${design}_clean_${entry}_$row
      set write ${design}_write_${entry}_$row
      puts $out "  reg $clean = 1'b0;"
      puts $out "  wire $write = (${design}_q_capture_valid & ${design}_q_capture_target\[$entry\]) | ${design}_q_write_row_0_\[$index\] | rst__v | scan_en__v;"
      puts $out "  always @(posedge clk) if ($write) $clean <= ~(rst__v | scan_en__v);"
      foreach {high low} {31 0 63 32 95 64 127 96} {
        set word ${design}_q_g_entry_${entry}__g_row_${row}__row_word_${high}_${low}_
        puts $out "  assign $word = $clean ? ${word}_raw : 32'd0;"
      }
      lappend terms "    & (~${design}_q_op_active | ~(${design}_q_sel_left_0_\[$index\] | ${design}_q_sel_right_0_\[$index\]) | $clean)"
    }
  }
  puts $out "  assign lemma_$design = 1'b1"
  puts $out "[join $terms "\n"];"
}
close $out
