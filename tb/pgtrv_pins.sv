interface pgtrv_pins;
  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        spot;
  logic        scan_en;
  logic        test_mode;
  logic        use_neighbours;
  logic        interlock;
  logic        res_clk;
  logic [3:0]  res_d;
  logic        res_frame;
  logic        link_from_env;   // link pins driven by the env instead of the link source
  logic [15:0] env_lnk_d;
  logic        env_lnk_frame;
  logic        env_lnk_rf;
  int          releases_timed;  // rst_n releases with the res_clk start checked
endinterface
