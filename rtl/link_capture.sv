// Frame capture into the leaf queues with the in-step test.
module link_capture
  import pgtrv_pkg::DET_QUEUE_DEPTH, pgtrv_pkg::RF_QUEUE_DEPTH;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [16:0][31:0] frame_word,
  input  logic              frame_toggle,
  input  logic [7:0]        chan_en,
  output logic [8:0]        head_valid,
  output logic [8:0][31:0]  head_word,
  input  logic [8:0]        head_pop,
  output logic [8:0]        drop_pulse,
  output logic              ovf_pulse,
  output logic              oos_pulse
);

  localparam logic [21:0] WINDOW = 22'd40960;   // 640 ns in timestamp counts

  logic        toggle_sync;
  logic        toggle_seen;
  logic        reading;
  logic [4:0]  read_lane;      // 16 is RF, read first
  logic [31:0] lane_word;
  logic        lane_valid;
  logic [4:0]  lane_index;
  logic [21:0] marker_time;    // 640 ns before the RF word of this frame
  logic        first_dropped;  // lane 0 of the current detector was out of step
  logic        lane_is_rf;
  logic [2:0]  lane_det;
  logic        in_step;
  logic [8:0][31:0] push_data;   // RF lane word, or the detector word or marker
  logic [8:0]  push_req;
  logic [8:0]  push;
  logic [8:0]  full;
  logic [7:0]  det_sel;

  // FRAME TOGGLE
  sync_cell u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_toggle),
    .q     (toggle_sync)
  );

  // LANE READ
  // The holding register stays stable for a whole frame, and all seventeen
  // words are read well within it, one a cycle, into lane_word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      reading     <= 1'b0;
      read_lane   <= 5'd16;
      lane_valid  <= 1'b0;
      lane_index  <= 5'd0;
    end else begin
      toggle_seen <= toggle_sync;
      if (toggle_sync != toggle_seen) begin
        reading   <= 1'b1;
        read_lane <= 5'd16;
      end else if (reading) begin
        reading   <= (read_lane != 5'd15);
        read_lane <= read_lane[4] ? 5'd0 : read_lane + 5'd1;
      end
      lane_valid <= reading;
      lane_index <= read_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      lane_word <= frame_word[read_lane];
    end
  end

  // IN-STEP TEST
  // A word is in step when it lies within 640 ns of the RF word, that is at
  // most twice the window after the marker time.
  assign lane_is_rf = lane_index[4];
  assign lane_det   = lane_index[3:1];
  assign in_step    = 22'(lane_word[31:10] - marker_time) <= 2 * WINDOW;

  always_ff @(posedge clk) begin
    if (lane_valid && lane_is_rf) begin
      marker_time <= lane_word[31:10] - WINDOW;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_dropped <= 1'b0;
    end else if (lane_valid && !lane_is_rf && !lane_index[0]) begin
      first_dropped <= !in_step;
    end
  end

  // QUEUE REQUESTS
  // The substitute marker goes in the slot of the second word.
  assign push_data[7:0] = {8{in_step ? lane_word : {marker_time, 10'd0}}};
  assign push_data[8]   = lane_word;

  always_comb begin
    for (int det = 0; det < 8; det++) begin
      det_sel[det]  = lane_valid && !lane_is_rf && (lane_det == 3'(det)) && chan_en[det];
      push_req[det] = det_sel[det] && (in_step || (lane_index[0] && first_dropped));
    end
    push_req[8] = lane_valid && lane_is_rf;
  end

  assign push = push_req & ~full;

  // DROP PULSES
  // A marker lost to a full queue flags the overflow but is not a link word,
  // so it adds nothing to the drop count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pulse <= 9'd0;
      ovf_pulse  <= 1'b0;
      oos_pulse  <= 1'b0;
    end else begin
      drop_pulse[7:0] <= det_sel & ({8{!in_step}} | full[7:0]);
      drop_pulse[8]   <= push_req[8] && full[8];
      ovf_pulse       <= |(push_req & full);
      oos_pulse       <= (|det_sel) && !in_step;
    end
  end

  // LEAF QUEUES
  for (genvar chan = 0; chan < 9; chan++) begin : g_queue
    localparam int DEPTH   = (chan < 8) ? DET_QUEUE_DEPTH : RF_QUEUE_DEPTH;
    localparam int PTR_W   = $clog2(DEPTH);
    localparam int COUNT_W = $clog2(DEPTH + 1);

    logic [31:0]        slot [DEPTH];
    logic [PTR_W-1:0]   write_ptr;
    logic [PTR_W-1:0]   read_ptr;
    logic [COUNT_W-1:0] count;
    logic               pop;

    assign pop              = head_pop[chan];
    assign full[chan]       = (count == COUNT_W'(DEPTH));
    assign head_valid[chan] = (count != '0);
    assign head_word[chan]  = slot[read_ptr];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        count     <= '0;
      end else begin
        if (push[chan]) begin
          write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
        end
        if (pop) begin
          read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
        end
        if (push[chan] && !pop) begin
          count <= count + 1'b1;
        end else if (pop && !push[chan]) begin
          count <= count - 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push[chan]) begin
        slot[write_ptr] <= push_data[chan];
      end
    end
  end

endmodule
