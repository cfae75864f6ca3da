// Scan shift test of the stitched chip netlist through every chain.
`timescale 1ns / 1ps

module tb_scan_shift;

  `include "scan_params.svh"

  localparam time PERIOD = 40ns;

  // CHIP PORTS
  logic [15:0] lnk_d;
  logic        lnk_clk;
  logic        lnk_frame;
  logic        lnk_rf;
  logic        clk;
  logic        rst_n;
  logic        spot;
  logic        scan_en;
  logic        test_mode;
  logic        ring_clk;
  logic        ring_in;
  wire         ring_out;
  wire         res_clk;
  wire  [3:0]  res_d;
  wire         res_frame;
  wire         interlock;

  pgtrv_chip dut (
    .lnk_d     (lnk_d),
    .lnk_clk   (lnk_clk),
    .lnk_frame (lnk_frame),
    .lnk_rf    (lnk_rf),
    .clk       (clk),
    .rst_n     (rst_n),
    .spot      (spot),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ring_clk  (ring_clk),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .res_clk   (res_clk),
    .res_d     (res_d),
    .res_frame (res_frame),
    .interlock (interlock)
  );

  logic [LENGTH_MAX-1:0] patterns [PATTERNS * CHAINS];
  logic [LENGTH_MAX-1:0] state [CHAINS];
  int passed;
  int failed;
  int reported;

  `include "scan_access.svh"

  // CLOCK
  // Inputs change and outputs are read while clk is low.
  task automatic pulse();
    #(PERIOD / 2);
    clk = 1'b1;
    #(PERIOD / 2);
    clk = 1'b0;
  endtask

  function automatic void report(string what, int chain, int position, logic seen, logic expected);
    if (reported < 20)
      $display("  %s chain %0d position %0d (%s): %b, expected %b", what, chain, position,
               flop_name(chain, position), seen, expected);
    reported++;
  endfunction

  // SHIFT
  // LENGTH_MAX edges load the pattern of every chain and show the previous
  // pattern at the scan outputs, last flop first.
  task automatic shift(input int load, input int unload);
    logic [CHAINS-1:0] heads;
    logic [CHAINS-1:0] seen;
    int errors [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++)
      errors[chain] = 0;
    for (int cycle = 0; cycle < LENGTH_MAX; cycle++) begin
      seen = tails();
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = LENGTH_MAX - 1 - cycle;
        heads[chain] = load >= 0 && position < LENGTH[chain] ? patterns[load * CHAINS + chain][position] : 1'b0;
        position = LENGTH[chain] - 1 - cycle;
        if (unload >= 0 && position >= 0 && seen[chain] !== patterns[unload * CHAINS + chain][position]) begin
          errors[chain]++;
          report("scan out", chain, position, seen[chain], patterns[unload * CHAINS + chain][position]);
        end
      end
      drive_heads(heads);
      pulse();
    end
    if (unload >= 0)
      for (int chain = 0; chain < CHAINS; chain++)
        if (errors[chain] == 0) begin
          passed++;
        end else begin
          failed++;
          $display("FAIL pattern %s chain %0d: %0d bits wrong at the scan output", PATTERN_NAMES[unload], chain, errors[chain]);
        end
  endtask

  // STATE CHECK
  // With the clock stopped for a few periods, every flop must still hold the
  // value that the chain description puts there. A reset source that fires
  // in test mode clears flops and shows here.
  task automatic check_state(input int load);
    #(4 * PERIOD);
    sample_state();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      errors = 0;
      for (int position = 0; position < LENGTH[chain]; position++)
        if (state[chain][position] !== patterns[load * CHAINS + chain][position]) begin
          errors++;
          report("state", chain, position, state[chain][position], patterns[load * CHAINS + chain][position]);
        end
      if (errors == 0) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL pattern %s chain %0d: %0d flops hold the wrong value", PATTERN_NAMES[load], chain, errors);
      end
    end
  endtask

  // SEQUENCE
  initial begin
    string file;
    string lengths;
    int handle;
    int ones;
    if (!$value$plusargs("patterns=%s", file))
      $fatal(1, "no +patterns file");
    handle = $fopen(file, "r");
    if (handle == 0)
      $fatal(1, "cannot read %s", file);
    $fclose(handle);
    $readmemb(file, patterns);
    ones = 0;
    for (int index = 0; index < PATTERNS * CHAINS; index++)
      ones += $countones(patterns[index]);
    if (ones != PATTERN_ONES)
      $fatal(1, "%s holds %0d ones, the chain description gives %0d", file, ones, PATTERN_ONES);
    passed = 0;
    failed = 0;
    reported = 0;

    lnk_d = '0;
    lnk_clk = 1'b0;
    lnk_frame = 1'b0;
    lnk_rf = 1'b0;
    spot = 1'b0;
    ring_clk = 1'b0;
    ring_in = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    clk = 1'b0;
    rst_n = 1'b0;
    repeat (4) pulse();
    rst_n = 1'b1;
    repeat (2) pulse();

    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      shift(pattern < PATTERNS ? pattern : -1, pattern - 1);
      if (pattern < PATTERNS)
        check_state(pattern);
    end

    lengths = "";
    for (int chain = 0; chain < CHAINS; chain++)
      lengths = {lengths, $sformatf(" %0d", LENGTH[chain])};
    $display("scan shift: %0d chains of%s flops, %0d patterns", CHAINS, lengths, PATTERNS);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "scan shift failed");
    $finish;
  end

endmodule
