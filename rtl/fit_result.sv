// Parabola vertex per detector on a shared divider, result word and trip decision.
module fit_result #(
  parameter int FIT_LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [FIT_LANES-1:0]       lane_done,
  input  logic [FIT_LANES-1:0][31:0] lane_sad_a,
  input  logic [FIT_LANES-1:0][31:0] lane_sad_b,
  input  logic [FIT_LANES-1:0][31:0] lane_sad_c,
  input  logic [FIT_LANES-1:0][4:0]  lane_min_shift,
  input  logic [FIT_LANES-1:0][2:0]  lane_detector,
  input  logic [7:0][23:0] spot_total,
  input  logic [23:0]      min_count,
  input  logic [7:0]       tol,
  input  logic [3:0]       nmin,
  input  logic             tx_start,
  input  logic             tx_done,
  output logic             result_load,
  output logic [63:0]      result_word,
  output logic [15:0]      result_flags,
  output logic             trip,
  output logic             result_done
);

  // A lane keeps its hand-over for 256 cycles, until the SAD of the first
  // shift of its next detector, and the lanes' jobs have read theirs within 40
  // cycles, so the lanes need no copy here.

  localparam int LANE_BITS = $clog2(FIT_LANES);

  localparam logic [3:0] STEP_IDLE  = 4'd0;
  localparam logic [3:0] STEP_LEFT  = 4'd1;   // A - B
  localparam logic [3:0] STEP_RIGHT = 4'd2;   // C - B
  localparam logic [3:0] STEP_CURVE = 4'd3;   // d = (A - B) + (C - B)
  localparam logic [3:0] STEP_SLOPE = 4'd4;   // e = A - C
  localparam logic [3:0] STEP_ROUND = 4'd5;   // 8 |e| + d
  localparam logic [3:0] STEP_DIV4  = 4'd6;
  localparam logic [3:0] STEP_DIV2  = 4'd7;
  localparam logic [3:0] STEP_DIV1  = 4'd8;
  localparam logic [3:0] STEP_WRITE = 4'd9;

  logic [FIT_LANES-1:0] waiting;
  logic [LANE_BITS-1:0] lane_next;
  logic [LANE_BITS-1:0] lane;
  logic [3:0]        step;
  logic [2:0]        jobs;          // detectors written for this result
  logic              load_next;
  logic              dividing;
  logic [31:0]       lane_outer;    // A or C of the lane
  logic [37:0]       operand_a;
  logic [37:0]       operand_b;
  logic              negate;
  logic [37:0]       sum;
  logic [33:0]       first;         // A - B, then e
  logic [36:0]       second;        // C - B, then the remainder
  logic [36:0]       divisor;       // d, then 2d shifted for each quotient bit
  logic              slope_neg;
  logic [2:0]        quotient;
  logic [4:0]        minimum;
  logic [2:0]        detector;
  logic              total_ok;
  logic              edge_min;
  logic [7:0]        delta;
  logic [7:0]        shift;
  logic [7:0]        magnitude;
  logic              valid;
  logic              exceed;
  logic [7:0][7:0]   work_byte;
  logic [7:0]        work_valid;
  logic [7:0]        work_exceed;
  logic [3:0]        exceed_count;

  // LANE SELECTION
  always_comb begin
    lane_next = '0;
    for (int j = FIT_LANES - 1; j >= 0; j--) begin
      if (waiting[j]) begin
        lane_next = LANE_BITS'(j);
      end
    end
  end

  // JOB SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting     <= '0;
      lane        <= '0;
      step        <= STEP_IDLE;
      jobs        <= 3'd0;
      load_next   <= 1'b0;
      result_load <= 1'b0;
    end else begin
      if (step == STEP_IDLE && (|waiting)) begin
        waiting <= (waiting & ~(FIT_LANES'(1) << lane_next)) | lane_done;
        lane    <= lane_next;
        step    <= STEP_LEFT;
      end else begin
        waiting <= waiting | lane_done;
        if (step == STEP_WRITE) begin
          step <= STEP_IDLE;
          jobs <= jobs + 3'd1;
        end else if (step != STEP_IDLE) begin
          step <= step + 4'd1;
        end
      end

      load_next   <= (step == STEP_WRITE) && (jobs == 3'd7);
      result_load <= load_next;
    end
  end

  // SHARED ADDER
  // delta8 = sign(n) floor((2|n| + d) / 2d) with n = 4(A - C) lies in -4..4,
  // so three restoring steps on 8|e| + d give the quotient.
  assign dividing   = (step == STEP_DIV4) || (step == STEP_DIV2) || (step == STEP_DIV1);
  assign slope_neg  = first[33];
  assign lane_outer = (step == STEP_RIGHT) ? lane_sad_c[lane] : lane_sad_a[lane];

  always_comb begin
    case (step)
      STEP_CURVE,
      STEP_SLOPE: operand_a = {{4{first[33]}}, first};
      STEP_ROUND: operand_a = {divisor[36], divisor};
      STEP_DIV4,
      STEP_DIV2,
      STEP_DIV1:  operand_a = {second[36], second};
      default:    operand_a = {6'd0, lane_outer};
    endcase

    case (step)
      STEP_CURVE,
      STEP_SLOPE: operand_b = {second[36], second};
      STEP_ROUND: operand_b = {first[33], first, 3'd0};
      STEP_DIV4,
      STEP_DIV2,
      STEP_DIV1:  operand_b = {divisor[36], divisor};
      default:    operand_b = {6'd0, lane_sad_b[lane]};
    endcase

    case (step)
      STEP_CURVE: negate = 1'b0;
      STEP_ROUND: negate = slope_neg;
      default:    negate = 1'b1;
    endcase
  end

  assign sum = operand_a + (operand_b ^ {38{negate}}) + {37'd0, negate};

  always_ff @(posedge clk) begin
    case (step)
      STEP_LEFT: begin
        first    <= sum[33:0];
        minimum  <= lane_min_shift[lane];
        detector <= lane_detector[lane];
      end
      STEP_RIGHT: begin
        second <= sum[36:0];
      end
      STEP_CURVE: begin
        divisor  <= sum[36:0];
        total_ok <= spot_total[detector] >= min_count;
        edge_min <= (minimum == 5'd0) || (minimum == 5'd31);
      end
      STEP_SLOPE: begin
        first <= sum[33:0];
      end
      STEP_ROUND: begin
        second   <= sum[36:0];
        divisor  <= {divisor[33:0], 3'd0};
        quotient <= 3'd0;
      end
      default: begin
      end
    endcase

    if (dividing) begin
      if (!sum[37]) begin
        second <= sum[36:0];
      end
      quotient <= {quotient[1:0], !sum[37]};
      divisor  <= {1'b0, divisor[36:1]};
    end
  end

  // RESULT BYTE
  // shift = 8 (16 - m) - delta8 lies in -116..124 for 1 <= m <= 30.
  assign delta     = slope_neg ? -{5'd0, quotient} : {5'd0, quotient};
  assign shift     = 8'd128 - {minimum, 3'd0} - delta;
  assign magnitude = shift[7] ? -shift : shift;
  assign valid     = total_ok && !edge_min;
  assign exceed    = total_ok && (edge_min || (magnitude > tol));

  always_ff @(posedge clk) begin
    if (step == STEP_WRITE) begin
      work_byte[detector]   <= valid ? shift : 8'h80;
      work_valid[detector]  <= valid;
      work_exceed[detector] <= exceed;
    end
  end

  // RESULT AND TRIP
  // The result stays stable between loads for the transmitter and the ring.
  always_comb begin
    exceed_count = 4'd0;
    for (int d = 0; d < 8; d++) begin
      exceed_count = exceed_count + {3'd0, result_flags[8 + d]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_word  <= 64'd0;
      result_flags <= 16'd0;
      trip         <= 1'b0;
      result_done  <= 1'b0;
    end else begin
      if (load_next) begin
        result_word  <= work_byte;
        result_flags <= {work_exceed, work_valid};
      end
      trip        <= tx_start && (exceed_count >= nmin);
      result_done <= tx_done;
    end
  end

endmodule
