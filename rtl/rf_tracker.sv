// RF period tracker with glitch rejection and a sequential reciprocal.
module rf_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        xing_valid,
  input  logic [21:0] xing_time,
  input  logic [9:0]  xing_count,
  output logic        busy,
  output logic        locked,
  output logic        phase_valid,
  output logic [21:0] t_rf,
  output logic [23:0] recip,
  output logic [19:0] period,
  output logic        glitch_pulse
);

  logic        seen;           // t_prev holds a crossing
  logic [21:0] t_prev;
  logic        judging;        // a crossing is tested this cycle
  logic [21:0] interval;
  logic        count_ok;
  logic [1:0]  reject_count;

  logic [15:0] period_counts;
  logic [10:0] tolerance;
  logic [15:0] lower;
  logic [16:0] upper;
  logic        in_range;
  logic        accept;
  logic [19:0] correction;
  logic [19:0] filtered;

  logic        dividing;
  logic [4:0]  div_step;
  logic [19:0] remainder;
  logic [20:0] trial;
  logic        saturate;
  logic [23:0] quotient;
  logic        pending;

  // INTERVAL
  // t_prev follows every crossing word, so the interval is taken on arrival
  // and the test runs in the next cycle, when t_prev already holds this time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen    <= 1'b0;
      judging <= 1'b0;
    end else begin
      seen    <= seen || xing_valid;
      judging <= xing_valid && seen;
    end
  end

  always_ff @(posedge clk) begin
    if (xing_valid) begin
      t_prev   <= xing_time;
      interval <= xing_time - t_prev;
      count_ok <= (xing_count == 10'd64);
    end
  end

  // ACCEPTANCE
  // Locked, the interval may differ from F >> 4 by (F >> 4) >> 5.
  assign period_counts = period[19:4];
  assign tolerance     = period[19:9];
  assign lower         = period_counts - 16'(tolerance);
  assign upper         = 17'(period_counts) + 17'(tolerance);

  always_comb begin
    if (locked) begin
      in_range = (interval >= 22'(lower)) && (interval <= 22'(upper));
    end else begin
      in_range = (interval >= 22'd16384) && (interval <= 22'd65535);
    end
  end

  assign accept = judging && count_ok && in_range;

  // FILTER
  // The update wraps at 20 bits, which a steady RF never reaches.
  assign correction = 20'($signed({1'b0, interval[16:0], 4'd0} - {2'd0, period}) >>> 3);
  assign filtered   = locked ? period + correction : {interval[15:0], 4'd0};

  // LOCK AND PHASE REFERENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked       <= 1'b0;
      reject_count <= 2'd0;
      period       <= 20'd0;
      phase_valid  <= 1'b0;
      recip        <= 24'd0;
      glitch_pulse <= 1'b0;
    end else begin
      glitch_pulse <= judging && !accept;
      if (accept) begin
        locked       <= 1'b1;
        reject_count <= 2'd0;
        period       <= filtered;
        if (pending) begin
          phase_valid <= 1'b1;
          recip       <= quotient;
        end
      end else if (judging && locked) begin
        reject_count <= reject_count + 2'd1;
        if (reject_count == 2'd3) begin
          locked      <= 1'b0;
          phase_valid <= 1'b0;
        end
      end
    end
  end

  // t_prev holds the time of the crossing under test.
  always_ff @(posedge clk) begin
    if (accept) begin
      t_rf <= t_prev;
    end
  end

  // RECIPROCAL
  // Restoring division of 2^42 by the period, one quotient bit a cycle. A
  // period of 2^18 or less saturates, so quotient bits are forced to one.
  assign trial    = {remainder, 1'b0} - {1'b0, period};
  assign saturate = (period <= 20'h40000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      div_step <= 5'd0;
      pending  <= 1'b0;
    end else if (accept) begin
      dividing <= 1'b1;
      div_step <= 5'd23;
      pending  <= 1'b0;
    end else if (dividing) begin
      dividing <= (div_step != 5'd0);
      div_step <= div_step - 5'd1;
      pending  <= (div_step == 5'd0);
    end else if (judging && locked && reject_count == 2'd3) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      remainder <= 20'h40000;
    end else if (dividing) begin
      remainder <= trial[20] ? {remainder[18:0], 1'b0} : trial[19:0];
      quotient  <= {quotient[22:0], saturate || !trial[20]};
    end
  end

  assign busy = judging || dividing;

endmodule
