// One fit lane: scaled reference, absolute difference, SAD and its minimum.
module fit_lane #(
  parameter int         FIT_LANES = 2,
  parameter logic [1:0] LANE      = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] ref_word,
  input  logic [23:0] total,
  input  logic [15:0] count,
  input  logic [1:0]  sample_sel,
  input  logic        acc_first,
  input  logic        sad_valid,
  input  logic [4:0]  sad_shift,
  input  logic [1:0]  sad_pass,
  output logic        done,
  output logic [31:0] sad_a,
  output logic [31:0] sad_b,
  output logic [31:0] sad_c,
  output logic [4:0]  min_shift,
  output logic [2:0]  detector
);

  logic [15:0] sample;
  logic [23:0] scale;
  logic [23:0] product_low;       // (total * sample[7:0]) >> 8
  logic [31:0] product_high;      // total * sample[15:8]
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] low_full;          // the low bytes drop out of the >> 16
  logic [31:0] product_sum;       // (total * sample) >> 8
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] expected;
  logic [23:0] difference;
  logic [31:0] sad;
  logic [31:0] sad_last;          // SAD of the previous shift
  logic        new_min;
  logic        take_next;

  // SCALED REFERENCE
  // The 24x16 product is split into two 24x8 halves and summed a cycle later.
  always_ff @(posedge clk) begin
    sample       <= ref_word[16 * sample_sel +: 16];
    scale        <= total;
    product_low  <= low_full[31:8];
    product_high <= {8'd0, scale} * {24'd0, sample[15:8]};
    expected     <= product_sum[31:8];
  end

  assign low_full    = {8'd0, scale} * {24'd0, sample[7:0]};
  assign product_sum = product_high + {8'd0, product_low};

  // ABSOLUTE DIFFERENCE AND SUM
  // 256 terms below 2^24 cannot overflow the 32-bit sum, so it needs no saturation.
  always_ff @(posedge clk) begin
    if ({8'd0, count} >= expected) begin
      difference <= {8'd0, count} - expected;
    end else begin
      difference <= expected - {8'd0, count};
    end

    if (acc_first) begin
      sad <= {8'd0, difference};
    end else begin
      sad <= sad + {8'd0, difference};
    end
  end

  // MINIMUM SEARCH
  // The first shift with the least SAD wins, and the SAD after it is kept
  // when it arrives.
  assign new_min = (sad_shift == 5'd0) || (sad < sad_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done      <= 1'b0;
      take_next <= 1'b0;
    end else begin
      done <= sad_valid && (sad_shift == 5'd31);
      if (sad_valid) begin
        take_next <= new_min;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sad_valid) begin
      sad_last <= sad;
      if (new_min) begin
        sad_a     <= sad_last;
        sad_b     <= sad;
        min_shift <= sad_shift;
      end else if (take_next) begin
        sad_c <= sad;
      end
      if (sad_shift == 5'd31) begin
        detector <= (FIT_LANES == 4) ? {LANE[1], sad_pass[0], LANE[0]} : {LANE[0], sad_pass};
      end
    end
  end

endmodule
