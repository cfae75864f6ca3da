// Latch-based clock gate with a scan enable that keeps the clock running.
module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (en),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
