// Lockstep fit sequencer: memory addresses and lane control for two or four lanes.
module fit_seq #(
  parameter int FIT_LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fit_start,
  output logic             fit_busy,
  output logic             fit_done,
  output logic             fit_rd_en,
  output logic [8:0]       fit_rd_addr,
  output logic [3:0]       ref_rd_en,
  output logic [8:0]       ref_row,
  input  logic [7:0][23:0] spot_total,
  output logic [FIT_LANES-1:0][23:0] lane_total,
  output logic [1:0]       lane_sample,
  output logic             lane_ref_odd,
  output logic             lane_count_odd,
  output logic             lane_first,
  output logic             lane_sad_valid,
  output logic [4:0]       lane_shift,
  output logic [1:0]       lane_pass
);

  // Four lanes make two passes over the macros, two lanes four.
  localparam logic [1:0] PASS_LAST = 2'(8 / FIT_LANES - 1);

  // An item of the loop q, s, b reads the reference macros in cycle K. Its row
  // reaches the lanes in K+2. The count word is read in K+3 to meet the scaled
  // reference in K+5, the term enters the sum in K+6, and a finished SAD is
  // seen in K+7.

  logic       issue;
  logic [1:0] pass;           // q
  logic [4:0] shift;          // s
  logic [7:0] bin;            // b
  logic       item_last;

  logic [6:0] valid;          // bit i: an item issued i + 1 cycles ago
  logic [1:0] pass_1;
  logic [1:0] pass_2;
  logic [1:0] pass_3;
  logic [1:0] pass_4;
  logic [1:0] pass_5;
  logic [1:0] pass_6;
  logic [1:0] pass_7;
  logic [4:0] shift_1;
  logic [4:0] shift_2;
  logic [4:0] shift_3;
  logic [4:0] shift_4;
  logic [4:0] shift_5;
  logic [4:0] shift_6;
  logic [4:0] shift_7;
  logic [7:0] bin_1;
  logic [7:0] bin_2;
  logic [7:0] bin_3;
  logic [2:0] bin_first;      // b == 0 at K+4 .. K+6
  logic [3:0] bin_last;       // b == 255 at K+4 .. K+7

  // LOOP COUNTERS
  assign item_last = (pass == PASS_LAST) && (shift == 5'd31) && (bin == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue    <= 1'b0;
      pass     <= 2'd0;
      shift    <= 5'd0;
      bin      <= 8'd0;
      fit_busy <= 1'b0;
      fit_done <= 1'b0;
    end else begin
      if (fit_start) begin
        issue <= 1'b1;
        pass  <= 2'd0;
        shift <= 5'd0;
        bin   <= 8'd0;
      end else if (issue) begin
        bin <= bin + 8'd1;
        if (bin == 8'd255) begin
          shift <= shift + 5'd1;
          if (shift == 5'd31) begin
            pass <= pass + 2'd1;
          end
        end
        if (item_last) begin
          issue <= 1'b0;
        end
      end

      // The gated clock runs while fit_busy is high, so fit_done and the lane
      // pulses of the same cycle still see the edge that clears them.
      fit_done <= valid[6] && bin_last[3] && (shift_7 == 5'd31) && (pass_7 == PASS_LAST);
      if (fit_start) begin
        fit_busy <= 1'b1;
      end else if (fit_done) begin
        fit_busy <= 1'b0;
      end
    end
  end

  // REFERENCE READ
  // Row (b + s[4:2] - 4) mod 256 holds quarter-bin samples 4b + s - 16 mod 1024.
  // With two lanes, pass q reads detector 4 L + q from macro {L, q[0]}, and the
  // other macro of each pair stays off.
  logic pass_row;

  if (FIT_LANES == 4) begin : g_ref_four
    assign ref_rd_en = {4{issue}};
    assign pass_row  = pass[0];
  end else begin : g_ref_two
    assign ref_rd_en = {issue && pass[0], issue && !pass[0], issue && pass[0], issue && !pass[0]};
    assign pass_row  = pass[1];
  end

  assign ref_row = {pass_row, bin + {{5{!shift[4]}}, !shift[4], shift[3:2]}};

  // DELAY LINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 7'd0;
    end else begin
      valid <= {valid[5:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    pass_1    <= pass;
    pass_2    <= pass_1;
    pass_3    <= pass_2;
    pass_4    <= pass_3;
    pass_5    <= pass_4;
    pass_6    <= pass_5;
    pass_7    <= pass_6;
    shift_1   <= shift;
    shift_2   <= shift_1;
    shift_3   <= shift_2;
    shift_4   <= shift_3;
    shift_5   <= shift_4;
    shift_6   <= shift_5;
    shift_7   <= shift_6;
    bin_1     <= bin;
    bin_2     <= bin_1;
    bin_3     <= bin_2;
    bin_first <= {bin_first[1:0], bin_3 == 8'd0};
    bin_last  <= {bin_last[2:0], bin_3 == 8'd255};
  end

  // COUNT READ
  assign fit_rd_en = valid[2];

  // LANE CONTROL
  // Four lanes: lane j fits detector {j[1], q, j[0]} from reference macro j and
  // count half j[0]. Two lanes: lane L fits detector {L, q} from reference
  // macro {L, q[0]} and count half q[0] of word {q[1], b}.
  if (FIT_LANES == 4) begin : g_lane_four
    assign fit_rd_addr = {pass_3[0], bin_3};

    for (genvar j = 0; j < 4; j++) begin : g_total
      assign lane_total[j] = pass_2[0] ? spot_total[(j / 2) * 4 + 2 + (j % 2)] : spot_total[(j / 2) * 4 + (j % 2)];
    end
  end else begin : g_lane_two
    assign fit_rd_addr = {pass_3[1], bin_3};

    for (genvar j = 0; j < 2; j++) begin : g_total
      assign lane_total[j] = spot_total[j * 4 + 32'(pass_2)];
    end
  end

  assign lane_sample    = shift_2[1:0];
  assign lane_ref_odd   = pass_2[0];
  assign lane_count_odd = pass_5[0];
  assign lane_first     = bin_first[2];
  assign lane_sad_valid = valid[6] && bin_last[3];
  assign lane_shift     = shift_7;
  assign lane_pass      = pass_7;

endmodule
