// Four-state reset test of the chip netlist: no control output is unknown after rst_n.
`timescale 1ns / 1ps

module tb_reset;

  localparam realtime CLK_PERIOD = 8.695ns;
  localparam realtime LNK_PERIOD = 10.0ns;
  localparam realtime RING_PERIOD = 100.0ns;
  localparam realtime RESET_LENGTH = 1us;
  localparam realtime RUN_AFTER = 4us;

  // Asynchronous resets act at once, but the ring domain's synchronizer needs
  // a few ring_clk edges, so checks start 0.5 us into the reset.
  localparam realtime CHECK_FROM = 500ns;

  // CHIP PORTS
  logic [15:0] lnk_d = '0;
  logic        lnk_clk = 1'b0;
  logic        lnk_frame = 1'b0;
  logic        lnk_rf = 1'b0;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        spot = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_in = 1'b0;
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

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(LNK_PERIOD / 2) lnk_clk = ~lnk_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // OUTPUT CHECK
  // Outputs are sampled on the falling edge of clk, away from the edges that
  // launch them. The checks are counted, so a run that checked nothing fails.
  bit checking;
  int checks;
  int unknown;

  task automatic check(string name, bit known, string value);
    if (!known) begin
      unknown++;
      if (unknown <= 20)
        $display("%t %s is %s", $realtime, name, value);
    end
  endtask

  always @(negedge clk)
    if (checking) begin
      checks++;
      check("res_frame", !$isunknown(res_frame), $sformatf("%b", res_frame));
      check("res_d", !$isunknown(res_d), $sformatf("%b", res_d));
      check("res_clk", !$isunknown(res_clk), $sformatf("%b", res_clk));
      check("ring_out", !$isunknown(ring_out), $sformatf("%b", ring_out));
      check("interlock", !$isunknown(interlock), $sformatf("%b", interlock));
    end

  // res_clk must run after reset, which also shows that the netlist is live.
  int res_clk_edges;

  always @(posedge res_clk)
    if (rst_n)
      res_clk_edges++;

  // SEQUENCE
  initial begin
    #(CHECK_FROM);
    checking = 1'b1;
    #(RESET_LENGTH - CHECK_FROM);
    rst_n = 1'b1;
    #(RUN_AFTER);
    checking = 1'b0;
    if (checks < int'((RESET_LENGTH - CHECK_FROM + RUN_AFTER) / CLK_PERIOD) - 1)
      $error("only %0d cycles checked", checks);
    if (res_clk_edges < 10)
      $error("res_clk rose %0d times after reset", res_clk_edges);
    if (interlock !== 1'b1)
      $error("interlock is %b after reset, not high", interlock);
    if (unknown > 0)
      $error("%0d unknown output values in %0d cycles", unknown, checks);
    else
      $display("reset sim: outputs known in all %0d cycles, res_clk rose %0d times after reset",
               checks, res_clk_edges);
    $finish;
  end

endmodule
