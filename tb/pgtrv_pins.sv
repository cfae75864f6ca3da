interface pgtrv_pins;
  logic       clk;
  logic       ring_clk;
  logic       rst_n;
  logic       spot;
  logic       use_neighbours;
  logic       interlock;
  logic       res_clk;
  logic [3:0] res_d;
  logic       res_frame;
endinterface
