// Two-way time-ordered merge with a two-entry output buffer.
module merge_node #(
  parameter int CHAN_W = 1   // channel bits known below this node
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              left_valid,
  input  logic [31:0]       left_word,
  input  logic [CHAN_W-1:0] left_chan,
  input  logic              left_live,
  output logic              left_pop,

  input  logic              right_valid,
  input  logic [31:0]       right_word,
  input  logic [CHAN_W-1:0] right_chan,
  input  logic              right_live,
  output logic              right_pop,

  output logic              out_valid,
  output logic [31:0]       out_word,
  output logic [CHAN_W-1:0] out_chan,
  input  logic              out_pop
);

  logic              full;
  logic              left_first;
  logic              take_left;
  logic              take_right;
  logic              push;
  logic [31:0]       push_word;
  logic [CHAN_W-1:0] push_chan;
  logic [31:0]       word_0;
  logic [31:0]       word_1;
  logic [CHAN_W-1:0] chan_0;
  logic [CHAN_W-1:0] chan_1;

  // ORDER
  // Equal times go left, since every channel on the left is lower.
  // Exactly half a wrap apart also goes left.
  assign left_first = (22'(left_word[31:10] - right_word[31:10]) >= 22'h200000)
                   || (left_word[31:10] == right_word[31:10]);

  // CHOICE FROM REGISTERED STATE
  // An empty input is waited for unless no enabled channel feeds it.
  always_comb begin
    take_left  = 1'b0;
    take_right = 1'b0;
    if (!full) begin
      if (left_valid && right_valid) begin
        take_left  = left_first;
        take_right = !left_first;
      end else if (left_valid && !right_live) begin
        take_left = 1'b1;
      end else if (right_valid && !left_live) begin
        take_right = 1'b1;
      end
    end
  end

  assign push      = take_left || take_right;
  assign push_word = take_right ? right_word : left_word;
  assign push_chan = take_right ? right_chan : left_chan;
  assign left_pop  = take_left;
  assign right_pop = take_right;

  // OUTPUT BUFFER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      full      <= 1'b0;
    end else if (push && !out_pop) begin
      out_valid <= 1'b1;
      full      <= out_valid;
    end else if (out_pop && !push) begin
      out_valid <= full;
      full      <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop && full) begin
      word_0 <= word_1;
      chan_0 <= chan_1;
    end else if (push && (out_pop || !out_valid)) begin
      word_0 <= push_word;
      chan_0 <= push_chan;
    end
    if (push && out_valid && !out_pop) begin
      word_1 <= push_word;
      chan_1 <= push_chan;
    end
  end

  assign out_word = word_0;
  assign out_chan = chan_0;

endmodule
