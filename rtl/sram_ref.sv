// Single-port 512x64 reference macro with a read register at its pins.
module sram_ref (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] rdata
);

  logic [63:0] dout;

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (men && !scan_en),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men && !scan_en),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // READ REGISTER
  // The macro holds its output between reads, so the register loads every
  // cycle and keeps the data path from DOUT free of any gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= 64'd0;
    end else begin
      rdata <= dout;
    end
  end

endmodule
