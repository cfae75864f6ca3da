// Hit phase against the RF reference, binning and energy window.
module phase_stage (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [31:0]      in_word,
  input  logic [3:0]       in_chan,
  output logic             in_ready,

  output logic             xing_valid,
  output logic [21:0]      xing_time,
  output logic [9:0]       xing_count,
  input  logic             busy,
  input  logic             phase_valid,
  input  logic [21:0]      t_rf,
  input  logic [23:0]      recip,

  input  logic [7:0][15:0] offset,
  input  logic [7:0][9:0]  e_lo,
  input  logic [7:0][9:0]  e_hi,
  input  logic             dp_en,
  input  logic             drain_req,
  output logic             pipe_empty,

  output logic             hit_valid,
  output logic [2:0]       hit_det,
  output logic [7:0]       hit_bin,
  output logic             gate_drop_pulse,
  output logic             phase_drop_pulse
);

  logic        is_rf;
  logic        is_marker;
  logic        take;

  logic        time_valid;
  logic [21:0] time_hit;        // hit time less the detector offset
  logic [9:0]  time_energy;
  logic [2:0]  time_det;

  logic        delta_valid;
  logic [21:0] delta;
  logic [2:0]  delta_det;
  logic        delta_window;

  logic        product_valid;
  logic [19:0] product_low;     // bits 31:12 of delta * recip[11:0]
  logic [19:0] product_high;    // bits 19:0 of delta * recip[23:12]
  logic [2:0]  product_det;
  logic        product_window;
  logic        product_phase;

  // STREAM INPUT
  // A crossing waits while the tracker is busy, so that every hit sees the
  // reciprocal of the period after the previous accepted crossing.
  assign is_rf     = in_chan[3];
  assign is_marker = (in_word[9:0] == 10'd0);
  assign in_ready  = !drain_req && !(busy && is_rf && !is_marker);
  assign take      = in_valid && in_ready;

  assign xing_valid = take && is_rf && !is_marker;
  assign xing_time  = in_word[31:10];
  assign xing_count = in_word[9:0];

  // PIPELINE VALID
  // A hit reads t_rf one cycle after it is taken and recip one cycle later.
  // The tracker updates both at the end of the cycle after it takes a
  // crossing, so the hit just before the crossing sees the old pair and the
  // hit just after it sees the new one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_valid    <= 1'b0;
      delta_valid   <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      time_valid    <= take && !is_rf && !is_marker && dp_en;
      delta_valid   <= time_valid;
      product_valid <= delta_valid;
    end
  end

  // OFFSET, PHASE REFERENCE AND WINDOW
  always_ff @(posedge clk) begin
    if (take) begin
      time_hit    <= in_word[31:10] - 22'($signed(offset[in_chan[2:0]]));
      time_energy <= in_word[9:0];
      time_det    <= in_chan[2:0];
    end
    if (time_valid) begin
      delta        <= time_hit - t_rf;
      delta_det    <= time_det;
      delta_window <= (time_energy >= e_lo[time_det]) && (time_energy <= e_hi[time_det]);
    end
  end

  // PHASE MULTIPLY
  // Only product bits up to 31 reach the bin, so recip is split in halves
  // and the upper half's product is kept to 20 bits.
  always_ff @(posedge clk) begin
    if (delta_valid) begin
      product_low    <= 20'(34'($signed(delta) * $signed({1'b0, recip[11:0]})) >> 12);
      product_high   <= 20'($signed(delta) * $signed({1'b0, recip[23:12]}));
      product_det    <= delta_det;
      product_window <= delta_window;
      product_phase  <= phase_valid;
    end
  end

  // HIT OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid        <= 1'b0;
      phase_drop_pulse <= 1'b0;
      gate_drop_pulse  <= 1'b0;
    end else begin
      hit_valid        <= product_valid && product_phase && product_window;
      phase_drop_pulse <= product_valid && !product_phase;
      gate_drop_pulse  <= product_valid && product_phase && !product_window;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      hit_det <= product_det;
      hit_bin <= 8'((product_low + product_high) >> 12);
    end
  end

  assign pipe_empty = !(time_valid || delta_valid || product_valid || hit_valid);

endmodule
