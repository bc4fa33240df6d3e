# Scan shift bench generator

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh scan_shift_bench.tcl CHAIN_REPORT NETLIST BENCH"
  exit 2
}
lassign $argv report_path netlist_path bench_path
set chain_count 8

proc fail {message} {
  puts "scan shift: FAIL $message"
  exit 1
}

# Read the chain headers and members
foreach path [list $report_path $netlist_path] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
puts "scan shift: reading $report_path"
set report [open $report_path]
set header_pattern {^chain (\d+) clock (\S+) length (\d+) inversions (\d+) first (\S+) last (\S+)$}
while {[gets $report line] >= 0} {
  if {[regexp $header_pattern $line -> chain clock length inversions first last]} {
    if {[info exists length_of($chain)]} {
      fail "chain $chain is reported twice"
    }
    set clock_of($chain) $clock
    set first_of($chain) [string map {\\ {}} $first]
    set last_of($chain) [string map {\\ {}} $last]
    set length_of($chain) $length
    set inversions_of($chain) $inversions
    set members_of($chain) 0
  } elseif {[regexp {^(\d+) (\S+)$} $line -> chain instance]} {
    if {![info exists length_of($chain)]} {
      fail "flop $instance belongs to chain $chain, which has no header"
    }
    incr members_of($chain)
  } elseif {[string trim $line] ne ""} {
    fail "cannot read the report line '$line'"
  }
}
close $report

# Check the headers against the member lists
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![info exists length_of($chain)]} {
    fail "chain $chain is missing from the report"
  }
  if {$clock_of($chain) ni {clk pclk}} {
    fail "chain $chain shifts on '$clock_of($chain)', not clk or pclk"
  }
  if {$length_of($chain) < 1 || $members_of($chain) != $length_of($chain)} {
    fail "chain $chain has length $length_of($chain) in its header and $members_of($chain) flops listed"
  }
  incr total $length_of($chain)
  puts [format "scan shift: chain %d on %-4s %5d flops, %5d inversions" \
    $chain $clock_of($chain) $length_of($chain) $inversions_of($chain)]
}
if {[array size length_of] != $chain_count} {
  fail "the report has [array size length_of] chains, expected $chain_count"
}

# Count the scan flops and plain storage cells of the netlist
# A flop outside every chain would pass the shift unseen, so the netlist must hold exactly the reported flops.
# Spare flops stay out of the chains by plan, and the floorplan check holds their inputs tied.
puts "scan shift: reading $netlist_path"
set netlist [open $netlist_path]
set scan_flops 0
set spare_flops 0
set plain_storage 0
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*SDF[HL]x\w*_ASAP7_75t_\w+\s+spare_} $line]} {
    incr spare_flops
  } elseif {[regexp {^\s*SDF[HL]x\w*_ASAP7_75t_\w+\s} $line]} {
    incr scan_flops
  } elseif {[regexp {^\s*(DFF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_\w+\s} $line]} {
    incr plain_storage
  }
}
close $netlist
puts "scan shift: netlist has $scan_flops scan flops, $spare_flops spare flops and $plain_storage other storage cells, chains hold $total"
if {$plain_storage > 0} {
  fail "the netlist has $plain_storage storage cells without scan"
}
if {$scan_flops != $total} {
  fail "the netlist has $scan_flops scan flops, the chains hold $total"
}
puts "FIGURE scan_flops $total"

# Write the bench
proc sv_list {values} {
  return "'{[join $values {, }]}"
}
# Concatenate the chain ends, highest chain first
proc sv_pins {names pin} {
  set pins {}
  foreach name [lreverse $names] {
    lappend pins "dut.\\$name .$pin"
  }
  return "{[join $pins {, }]}"
}
set lengths {}
set inverted {}
set on_pclk {}
set firsts {}
set lasts {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend firsts $first_of($chain)
  lappend lasts $last_of($chain)
  lappend lengths $length_of($chain)
  lappend inverted [expr {$inversions_of($chain) % 2}]
  lappend on_pclk [expr {$clock_of($chain) eq "pclk"}]
}
set template [string trim {
// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = @CHAINS@;
  localparam int LENGTH [CHAINS] = @LENGTHS@;
  localparam bit INVERTED [CHAINS] = @INVERTED@;
  localparam bit ON_PCLK [CHAINS] = @ON_PCLK@;
  localparam int EXTRA = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic w_valid = 1'b0;
  logic [255:0] w_data = '0;
  logic [15:0] w_scale = '0;
  logic [11:0] w_tag = '0;
  logic a_valid = 1'b0;
  logic [127:0] a_data = '0;
  logic [7:0] a_scale = '0;
  logic r_ready = 1'b0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire w_ready;
  wire a_ready;
  wire r_valid;
  wire [127:0] r_data;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire [7:0] scan_out;

  bit pattern [CHAINS][];
  int unsigned checked [CHAINS];
  int unsigned errors [CHAINS];
  int unsigned end_errors [CHAINS];

  // Chain ends as the report names them
  wire [CHAINS-1:0] first_scan_input = @FIRST_SI@;
  wire [CHAINS-1:0] last_output = @LAST_QN@;

  naxos_gemv dut (.*);

  // Both clocks at 10 ns, pclk 2.5 ns behind clk
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 pclk = ~pclk;
  end

  // Fill each chain's pattern
  // Every pattern opens with 0011010111 and goes on with a 16-bit LFSR seeded by the chain number, so
  // no two chains carry the same bits and a chain that is one flop long or short shows at once.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
      pattern[chain] = new[LENGTH[chain] + EXTRA];
      for (int index = 0; index < LENGTH[chain] + EXTRA; index++) begin
        if (index < 10) begin
          pattern[chain][index] = 10'b0011010111 >> (9 - index);
        end else begin
          pattern[chain][index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  end

  // Shift every chain of one clock, then flush with zeros
  task automatic shift(input bit apb_side);
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_PCLK[chain] == apb_side && 2 * LENGTH[chain] + EXTRA > cycles) begin
        cycles = 2 * LENGTH[chain] + EXTRA;
      end
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (apb_side) begin
        @(negedge pclk);
      end else begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_PCLK[chain] != apb_side) begin
          continue;
        end
        if (first_scan_input[chain] !== scan_in[chain] || last_output[chain] !== scan_out[chain]) begin
          end_errors[chain]++;
          if (end_errors[chain] <= 2) begin
            $display("scan shift: chain %0d does not start or end at the reported flops at %0t", chain, $time);
          end
        end
        if (cycle >= LENGTH[chain] && cycle < 2 * LENGTH[chain] + EXTRA) begin
          logic expected;
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 5) begin
              $display("scan shift: chain %0d bit %0d out %b, expected %b at %0t",
                       chain, cycle - LENGTH[chain], scan_out[chain], expected, $time);
            end
          end
        end
        scan_in[chain] = (cycle < LENGTH[chain] + EXTRA) ? pattern[chain][cycle] : 1'b0;
      end
    end
  endtask

  // Run one pass on both clocks at once
  task automatic run_pass(input string name);
    int unsigned previous [CHAINS];
    int unsigned previous_end [CHAINS];
    previous = errors;
    previous_end = end_errors;
    $display("scan shift: pass with %s", name);
    fork
      shift(1'b0);
      shift(1'b1);
    join
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: %s, chain %0d, %0d bits checked, %0d wrong, %0d end mismatches",
               name, chain, checked[chain], errors[chain] - previous[chain],
               end_errors[chain] - previous_end[chain]);
      checked[chain] = 0;
    end
  endtask

  // Shift with the resets released, then asserted
  initial begin
    int unsigned failed;
    $timeformat(-9, 0, " ns", 0);
    #1;
    run_pass("resets released");
    rst_n = 1'b0;
    presetn = 1'b0;
    run_pass("resets asserted");

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || end_errors[chain] != 0) begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift: %0d chains failed", failed);
    end
    $display("scan shift: PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #(40ns * (@MAX_LENGTH@ + EXTRA) + 1us);
    $fatal(1, "scan shift: watchdog expired");
  end
endmodule
}]

set max_length [tcl::mathfunc::max {*}$lengths]
set bench [string map [list \
  @CHAINS@ $chain_count \
  @LENGTHS@ [sv_list $lengths] \
  @INVERTED@ [sv_list [lmap value $inverted {expr {$value ? "1'b1" : "1'b0"}}]] \
  @ON_PCLK@ [sv_list [lmap value $on_pclk {expr {$value ? "1'b1" : "1'b0"}}]] \
  @FIRST_SI@ [sv_pins $firsts SI] \
  @LAST_QN@ [sv_pins $lasts QN] \
  @MAX_LENGTH@ $max_length] $template]

file mkdir [file dirname $bench_path]
set output [open $bench_path w]
puts $output $bench
close $output
puts "scan shift: wrote $bench_path"
