// Chip top of pgtrv: the pad ring around the core.

module pgtrv_chip #(
  parameter int FIT_LANES = 2
) (
  input  wire [15:0] lnk_d,
  input  wire        lnk_clk,
  input  wire        lnk_frame,
  input  wire        lnk_rf,
  input  wire        clk,
  input  wire        rst_n,
  input  wire        spot,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire        ring_clk,
  input  wire        ring_in,
  output wire        ring_out,
  output wire        res_clk,
  output wire [3:0]  res_d,
  output wire        res_frame,
  output wire        interlock
);

  // CORE-SIDE NETS
  wire [15:0] core_lnk_d;
  wire        core_lnk_clk;
  wire        core_lnk_frame;
  wire        core_lnk_rf;
  wire        core_clk;
  wire        core_rst_n;
  wire        core_spot;
  wire        core_scan_en;
  wire        core_test_mode;
  wire        core_ring_clk;
  wire        core_ring_in;
  wire        core_ring_out;
  wire        core_res_clk;
  wire [3:0]  core_res_d;
  wire        core_res_frame;
  wire        core_interlock;

  // SOUTH EDGE, LINK INPUTS
  sg13g2_IOPadIn u_pad_lnk_d_0 (.pad(lnk_d[0]), .p2c(core_lnk_d[0]));
  sg13g2_IOPadIn u_pad_lnk_d_1 (.pad(lnk_d[1]), .p2c(core_lnk_d[1]));
  sg13g2_IOPadIn u_pad_lnk_d_2 (.pad(lnk_d[2]), .p2c(core_lnk_d[2]));
  sg13g2_IOPadIn u_pad_lnk_d_3 (.pad(lnk_d[3]), .p2c(core_lnk_d[3]));
  sg13g2_IOPadIn u_pad_lnk_d_4 (.pad(lnk_d[4]), .p2c(core_lnk_d[4]));
  sg13g2_IOPadIn u_pad_lnk_d_5 (.pad(lnk_d[5]), .p2c(core_lnk_d[5]));
  sg13g2_IOPadIn u_pad_lnk_d_6 (.pad(lnk_d[6]), .p2c(core_lnk_d[6]));
  sg13g2_IOPadIn u_pad_lnk_d_7 (.pad(lnk_d[7]), .p2c(core_lnk_d[7]));
  sg13g2_IOPadIn u_pad_lnk_d_8 (.pad(lnk_d[8]), .p2c(core_lnk_d[8]));
  sg13g2_IOPadIn u_pad_lnk_d_9 (.pad(lnk_d[9]), .p2c(core_lnk_d[9]));
  sg13g2_IOPadIn u_pad_lnk_d_10 (.pad(lnk_d[10]), .p2c(core_lnk_d[10]));
  sg13g2_IOPadIn u_pad_lnk_d_11 (.pad(lnk_d[11]), .p2c(core_lnk_d[11]));
  sg13g2_IOPadIn u_pad_lnk_d_12 (.pad(lnk_d[12]), .p2c(core_lnk_d[12]));
  sg13g2_IOPadIn u_pad_lnk_d_13 (.pad(lnk_d[13]), .p2c(core_lnk_d[13]));
  sg13g2_IOPadIn u_pad_lnk_d_14 (.pad(lnk_d[14]), .p2c(core_lnk_d[14]));
  sg13g2_IOPadIn u_pad_lnk_d_15 (.pad(lnk_d[15]), .p2c(core_lnk_d[15]));
  sg13g2_IOPadIn u_pad_lnk_clk (.pad(lnk_clk), .p2c(core_lnk_clk));
  sg13g2_IOPadIn u_pad_lnk_frame (.pad(lnk_frame), .p2c(core_lnk_frame));
  sg13g2_IOPadIn u_pad_lnk_rf (.pad(lnk_rf), .p2c(core_lnk_rf));

  // WEST EDGE, CLOCK, RESET AND TEST
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_spot (.pad(spot), .p2c(core_spot));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));

  // NORTH EDGE, REGISTER RING
  sg13g2_IOPadIn u_pad_ring_clk (.pad(ring_clk), .p2c(core_ring_clk));
  sg13g2_IOPadIn u_pad_ring_in (.pad(ring_in), .p2c(core_ring_in));
  sg13g2_IOPadOut16mA u_pad_ring_out (.pad(ring_out), .c2p(core_ring_out));

  // EAST EDGE, RESULT PORT
  sg13g2_IOPadOut16mA u_pad_res_clk (.pad(res_clk), .c2p(core_res_clk));
  sg13g2_IOPadOut16mA u_pad_res_d_0 (.pad(res_d[0]), .c2p(core_res_d[0]));
  sg13g2_IOPadOut16mA u_pad_res_d_1 (.pad(res_d[1]), .c2p(core_res_d[1]));
  sg13g2_IOPadOut16mA u_pad_res_d_2 (.pad(res_d[2]), .c2p(core_res_d[2]));
  sg13g2_IOPadOut16mA u_pad_res_d_3 (.pad(res_d[3]), .c2p(core_res_d[3]));
  sg13g2_IOPadOut16mA u_pad_res_frame (.pad(res_frame), .c2p(core_res_frame));
  sg13g2_IOPadOut16mA u_pad_interlock (.pad(interlock), .c2p(core_interlock));

  // SUPPLY PADS
  // Supply pads drive no signal and stay only by the keep attribute.
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();

  // CORE
  pgtrv_core #(
    .FIT_LANES(FIT_LANES)
  ) u_core (
    .lnk_d(core_lnk_d),
    .lnk_clk(core_lnk_clk),
    .lnk_frame(core_lnk_frame),
    .lnk_rf(core_lnk_rf),
    .clk(core_clk),
    .rst_n(core_rst_n),
    .spot(core_spot),
    .scan_en(core_scan_en),
    .test_mode(core_test_mode),
    .ring_clk(core_ring_clk),
    .ring_in(core_ring_in),
    .ring_out(core_ring_out),
    .res_clk(core_res_clk),
    .res_d(core_res_d),
    .res_frame(core_res_frame),
    .interlock(core_interlock)
  );

endmodule
