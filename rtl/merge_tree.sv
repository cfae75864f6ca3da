// Time-ordered merge of the eight detector queues and the RF queue.
module merge_tree (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [8:0]       head_valid,
  input  logic [8:0][31:0] head_word,
  input  logic [8:0]       chan_live,
  output logic [8:0]       head_pop,
  output logic             out_valid,
  output logic [31:0]      out_word,
  output logic [3:0]       out_chan,
  input  logic             out_ready
);

  logic             running;
  logic [8:0]       leaf_valid;

  logic [3:0]       pair_valid;
  logic [3:0][31:0] pair_word;
  logic [3:0]       pair_chan;
  logic [3:0]       pair_live;
  logic [3:0]       pair_pop;

  logic [1:0]       quad_valid;
  logic [1:0][31:0] quad_word;
  logic [1:0][1:0]  quad_chan;
  logic [1:0]       quad_live;
  logic [1:0]       quad_pop;

  logic             det_valid;
  logic [31:0]      det_word;
  logic [2:0]       det_chan;
  logic             det_pop;

  // RUN AFTER RESET
  // The leaves are hidden until the first edge after reset, so that no queue
  // word is popped while the node buffers cannot take it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign leaf_valid = head_valid & {9{running}};

  // DETECTOR PAIRS
  // Each level adds one channel bit, the right input being the higher channel.
  for (genvar k = 0; k < 4; k++) begin : g_pair
    merge_node #(
      .CHAN_W (1)
    ) u_node (
      .clk         (clk),
      .rst_n       (rst_n),
      .left_valid  (leaf_valid[2*k]),
      .left_word   (head_word[2*k]),
      .left_chan   (1'b0),
      .left_live   (chan_live[2*k]),
      .left_pop    (head_pop[2*k]),
      .right_valid (leaf_valid[2*k+1]),
      .right_word  (head_word[2*k+1]),
      .right_chan  (1'b1),
      .right_live  (chan_live[2*k+1]),
      .right_pop   (head_pop[2*k+1]),
      .out_valid   (pair_valid[k]),
      .out_word    (pair_word[k]),
      .out_chan    (pair_chan[k]),
      .out_pop     (pair_pop[k])
    );
    assign pair_live[k] = chan_live[2*k] || chan_live[2*k+1];
  end

  // DETECTOR QUADS
  for (genvar k = 0; k < 2; k++) begin : g_quad
    merge_node #(
      .CHAN_W (2)
    ) u_node (
      .clk         (clk),
      .rst_n       (rst_n),
      .left_valid  (pair_valid[2*k]),
      .left_word   (pair_word[2*k]),
      .left_chan   ({1'b0, pair_chan[2*k]}),
      .left_live   (pair_live[2*k]),
      .left_pop    (pair_pop[2*k]),
      .right_valid (pair_valid[2*k+1]),
      .right_word  (pair_word[2*k+1]),
      .right_chan  ({1'b1, pair_chan[2*k+1]}),
      .right_live  (pair_live[2*k+1]),
      .right_pop   (pair_pop[2*k+1]),
      .out_valid   (quad_valid[k]),
      .out_word    (quad_word[k]),
      .out_chan    (quad_chan[k]),
      .out_pop     (quad_pop[k])
    );
    assign quad_live[k] = pair_live[2*k] || pair_live[2*k+1];
  end

  // ALL DETECTORS
  merge_node #(
    .CHAN_W (3)
  ) u_det_node (
    .clk         (clk),
    .rst_n       (rst_n),
    .left_valid  (quad_valid[0]),
    .left_word   (quad_word[0]),
    .left_chan   ({1'b0, quad_chan[0]}),
    .left_live   (quad_live[0]),
    .left_pop    (quad_pop[0]),
    .right_valid (quad_valid[1]),
    .right_word  (quad_word[1]),
    .right_chan  ({1'b1, quad_chan[1]}),
    .right_live  (quad_live[1]),
    .right_pop   (quad_pop[1]),
    .out_valid   (det_valid),
    .out_word    (det_word),
    .out_chan    (det_chan),
    .out_pop     (det_pop)
  );

  // ROOT WITH RF
  merge_node #(
    .CHAN_W (4)
  ) u_root_node (
    .clk         (clk),
    .rst_n       (rst_n),
    .left_valid  (det_valid),
    .left_word   (det_word),
    .left_chan   ({1'b0, det_chan}),
    .left_live   (quad_live[0] || quad_live[1]),
    .left_pop    (det_pop),
    .right_valid (leaf_valid[8]),
    .right_word  (head_word[8]),
    .right_chan  (4'd8),
    .right_live  (chan_live[8]),
    .right_pop   (head_pop[8]),
    .out_valid   (out_valid),
    .out_word    (out_word),
    .out_chan    (out_chan),
    .out_pop     (out_valid && out_ready)
  );

endmodule
