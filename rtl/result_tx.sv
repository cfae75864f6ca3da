// Result port transmitter with its forwarded half-rate clock.
module result_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_div_n,
  input  logic        test_mode,
  input  logic        result_load,
  input  logic [63:0] result_word,
  input  logic        bist_run,
  output logic        res_clk,
  output logic [3:0]  res_d,
  output logic        res_frame,
  output logic        tx_start,
  output logic        tx_done
);

  logic        beat_div;       // half-rate clock of the beat registers
  logic        beat_seen;
  logic        beat_clk;
  logic        pending;
  logic        requested;
  logic        beat_on;        // the next beat edge sends a nibble
  logic        beat_first;     // and it is the first one
  logic [3:0]  beats_left;
  logic [59:0] word_shift;

  // CLOCK DIVIDER
  // The dividers keep their own reset so that res_clk runs through a datapath
  // reset. The port copy starts one beat after the beat clock, so that the
  // receiver never samples a beat register that has not been clocked since
  // reset, which a simulation from a random state would otherwise show.
  always_ff @(posedge clk or negedge rst_div_n) begin
    if (!rst_div_n) begin
      beat_div  <= 1'b0;
      beat_seen <= 1'b0;
      res_clk   <= 1'b0;
    end else begin
      beat_div  <= !beat_div;
      beat_seen <= beat_seen || !beat_div;
      res_clk   <= !beat_div && beat_seen;
    end
  end

  clock_mux u_beat_clk_mux (
    .func_clk  (beat_div),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (beat_clk)
  );

  // BEAT SCHEDULE
  // The schedule for each beat edge is set on the clk edge before it, where
  // beat_div falls, and holds across the beat edge. The beat registers then
  // never read a value that changes on their own edge, which a zero-delay
  // simulation would take after the change.
  assign requested = pending || result_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending    <= 1'b0;
      beat_on    <= 1'b0;
      beat_first <= 1'b0;
      beats_left <= 4'd0;
      tx_start   <= 1'b0;
      tx_done    <= 1'b0;
    end else begin
      pending <= requested;
      if (beat_div) begin
        if (!beat_on) begin
          if (requested && !bist_run) begin
            pending    <= 1'b0;
            beat_on    <= 1'b1;
            beat_first <= 1'b1;
            beats_left <= 4'd15;
          end
        end else begin
          beat_first <= 1'b0;
          if (beats_left == 4'd0) begin
            beat_on <= 1'b0;
          end else begin
            beats_left <= beats_left - 4'd1;
          end
        end
      end
      tx_start <= beat_on && beat_first && !beat_div;
      tx_done  <= res_frame && !beat_on && !beat_div;
    end
  end

  // BEATS
  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_frame <= 1'b0;
      res_d     <= 4'd0;
    end else begin
      res_frame <= beat_on;
      if (!beat_on) begin
        res_d <= 4'd0;
      end else if (beat_first) begin
        res_d <= result_word[63:60];
      end else begin
        res_d <= word_shift[59:56];
      end
    end
  end

  always_ff @(posedge beat_clk) begin
    if (beat_first) begin
      word_shift <= result_word[59:0];
    end else begin
      word_shift <= {word_shift[55:0], 4'd0};
    end
  end

endmodule
