// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  // RELEASE AFTER TWO EDGES
  sync_cell u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // The bypass is a fixed kit mux so that synthesis cannot merge it into
  // reset logic, and in test mode the reset follows rst_n alone.
  sg13g2_mux2_2 u_mux (
    .A0 (released),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
