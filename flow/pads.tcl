# BOND ORDER
# Pad instances by edge. South and north run west to east, west and east run
# south to north. The south edge is the previous part's order.
set pad_order {
  south {
    u_pad_lnk_d_0 u_pad_lnk_d_1 u_pad_lnk_d_2 u_pad_lnk_d_3
    u_pad_lnk_d_4 u_pad_lnk_d_5 u_pad_lnk_d_6 u_pad_lnk_d_7
    u_pad_lnk_rf u_pad_iovdd_s0 u_pad_lnk_clk u_pad_iovss_s0 u_pad_lnk_frame
    u_pad_lnk_d_8 u_pad_lnk_d_9 u_pad_lnk_d_10 u_pad_lnk_d_11
    u_pad_lnk_d_12 u_pad_lnk_d_13 u_pad_lnk_d_14 u_pad_lnk_d_15
  }
  west {
    u_pad_vdd_w0 u_pad_vss_w0 u_pad_scan_en u_pad_test_mode u_pad_clk
    u_pad_rst_n u_pad_spot u_pad_vss_w1 u_pad_vdd_w1
  }
  north {
    u_pad_vdd_n0 u_pad_vss_n0 u_pad_iovdd_n0 u_pad_ring_clk u_pad_ring_in
    u_pad_ring_out u_pad_iovss_n0 u_pad_vss_n1 u_pad_vdd_n1
  }
  east {
    u_pad_vss_e0 u_pad_vdd_e0 u_pad_iovss_e0 u_pad_res_d_0 u_pad_res_d_1
    u_pad_res_clk u_pad_res_d_2 u_pad_res_d_3 u_pad_res_frame u_pad_iovdd_e0
    u_pad_interlock
  }
}
