// Reference model self-test

module model_selftest;
  import naxos_ref_pkg::*;

  // A case file is a list of 32-bit words. Every case starts with its number (1, 2, ...), and the
  // unwritten rest of the array keeps the fill value, which ends the list.
  localparam int          WORDS = 4096;
  localparam logic [31:0] FILL  = 32'hFFFFFFFF;

  logic [31:0] words [WORDS];
  string       cases_dir;
  int          passed;
  int          failed;
  int          position;
  int          case_id;
  int          file_cases;
  int          file_failed;

  // Read one case file into the word array
  task automatic load(input string name);
    for (int i = 0; i < WORDS; i++) words[i] = FILL;
    $readmemh({cases_dir, "/", name, ".hex"}, words);
    position = 0;
    case_id = 0;
    file_cases = 0;
    file_failed = 0;
  endtask

  // Return the next word of the current file
  function automatic logic [31:0] next_word();
    logic [31:0] word;
    word = (position < WORDS) ? words[position] : FILL;
    position = position + 1;
    return word;
  endfunction

  // Start the next case, or report the end of the list
  function automatic bit next_case(input string name);
    logic [31:0] number;
    number = next_word();
    if (number == FILL) return 0;
    case_id = case_id + 1;
    if (number != 32'(case_id)) begin
      $display("%s: case number %02h found where %02h was expected, list misaligned", name, number, case_id);
      failed = failed + 1;
      file_failed = file_failed + 1;
      return 0;
    end
    file_cases = file_cases + 1;
    return 1;
  endfunction

  // Compare one result
  function automatic bit check(input string name, input string what, input logic [31:0] got,
                               input logic [31:0] expected);
    if (got === expected) return 1;
    $display("%s case %02h: %s gave %08h, expected %08h", name, case_id, what, got, expected);
    return 0;
  endfunction

  // Count one case
  function automatic void tally(input bit ok);
    if (ok) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      file_failed = file_failed + 1;
    end
  endfunction

  // Close one file and report it
  function automatic void finish_file(input string name);
    if (file_cases == 0) begin
      $display("%s: no cases read", name);
      failed = failed + 1;
    end else begin
      $display("%s: %0d cases, %0d failed", name, file_cases, file_failed);
    end
  endfunction

  // E2M1 decode
  task automatic run_e2m1();
    logic [31:0] nibble;
    logic [31:0] expected;
    load("e2m1");
    while (next_case("e2m1")) begin
      nibble = next_word();
      expected = next_word();
      tally(check("e2m1", "x2", 32'(ref_e2m1_x2(nibble[3:0])), expected));
    end
    finish_file("e2m1");
  endtask

  // FP32 add, both operand orders
  task automatic run_fp32_add();
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected;
    bit          forward;
    bit          backward;
    load("fp32_add");
    while (next_case("fp32_add")) begin
      a = next_word();
      b = next_word();
      expected = next_word();
      forward = check("fp32_add", "a + b", ref_fp32_add(a, b), expected);
      backward = check("fp32_add", "b + a", ref_fp32_add(b, a), expected);
      tally(forward && backward);
    end
    finish_file("fp32_add");
  endtask

  // Block sum
  task automatic run_block_sum();
    logic [127:0] w32;
    logic [255:0] a32;
    logic [31:0]  expected;
    load("block_sum");
    while (next_case("block_sum")) begin
      for (int i = 0; i < 4; i++) w32[32*i +: 32] = next_word();
      for (int i = 0; i < 8; i++) a32[32*i +: 32] = next_word();
      expected = next_word();
      tally(check("block_sum", "sum", 32'(ref_block_sum(w32, a32)), expected));
    end
    finish_file("block_sum");
  endtask

  // Block value
  task automatic run_block_value();
    logic [31:0] isum;
    logic [31:0] sw;
    logic [31:0] sa;
    logic [31:0] expected;
    bit          fits;
    load("block_value");
    while (next_case("block_value")) begin
      isum = next_word();
      sw = next_word();
      sa = next_word();
      expected = next_word();
      fits = (32'($signed(isum[16:0])) == isum);
      if (!fits) $display("block_value case %02h: block sum %08h does not fit 17 bits", case_id, isum);
      tally(fits && check("block_value", "value", ref_block_value(isum[16:0], sw[7:0], sa[7:0]), expected));
    end
    finish_file("block_value");
  endtask

  // Row partial, each block filled with one weight nibble and one activation byte
  task automatic run_row_partial();
    logic [1023:0] w_row;
    logic [63:0]   sw_row;
    logic [2047:0] a_slice;
    logic [63:0]   sa_slice;
    logic [31:0]   weight;
    logic [31:0]   activation;
    logic [31:0]   scale;
    logic [31:0]   expected;
    load("row_partial");
    while (next_case("row_partial")) begin
      for (int k = 0; k < 8; k++) begin
        weight = next_word();
        activation = next_word();
        for (int e = 0; e < 32; e++) begin
          w_row[128*k + 4*e +: 4] = weight[3:0];
          a_slice[256*k + 8*e +: 8] = activation[7:0];
        end
        scale = next_word();
        sw_row[8*k +: 8] = scale[7:0];
        scale = next_word();
        sa_slice[8*k +: 8] = scale[7:0];
      end
      expected = next_word();
      tally(check("row_partial", "partial", ref_row_partial(w_row, sw_row, a_slice, sa_slice), expected));
    end
    finish_file("row_partial");
  endtask

  // Reduction tree
  task automatic run_tree();
    logic [511:0] leaves;
    logic [31:0]  slices;
    logic [31:0]  expected;
    load("tree");
    while (next_case("tree")) begin
      slices = next_word();
      leaves = '0;
      for (int s = 0; s < int'(slices) && s < 16; s++) leaves[32*s +: 32] = next_word();
      expected = next_word();
      tally(check("tree", "root", ref_tree(leaves, int'(slices)), expected));
    end
    finish_file("tree");
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    passed = 0;
    failed = 0;

    run_e2m1();
    run_fp32_add();
    run_block_sum();
    run_block_value();
    run_row_partial();
    run_tree();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "reference model self-test failed");
    $finish;
  end

endmodule
