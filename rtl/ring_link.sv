// Register ring receiver, hop handling and store-and-forward transmitter.
module ring_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in,
  output logic        ring_out,
  output logic        req_toggle,
  output logic [42:0] req_frame,
  input  logic        ack_toggle,
  input  logic        ack_ok,
  input  logic [31:0] ack_data,
  output logic        err_toggle
);

  // RECEIVER STATE
  typedef enum logic [1:0] {
    RX_SYNC,
    RX_IDLE,
    RX_FRAME
  } rx_state_t;

  rx_state_t   rx_state;
  logic [5:0]  rx_count;       // zeros seen, or bits taken
  logic [47:0] rx_shift;
  logic        rx_parity;
  logic        frame_good;
  logic        frame_bad;
  logic        execute;

  // FORWARDING STATE
  logic [47:0] held_frame;
  logic        fwd_pending;
  logic [1:0]  fwd_delay;
  logic        ack_seen;
  logic        answered;
  logic        launch;
  logic [47:0] fwd_frame;

  // TRANSMITTER STATE
  logic        tx_active;
  logic [5:0]  tx_count;
  logic [47:0] tx_shift;
  logic        tx_parity;

  // FRAME CHECK
  assign frame_good = (rx_state == RX_FRAME) && (rx_count == 6'd49) && !rx_parity && !ring_in;
  assign frame_bad  = (rx_state == RX_FRAME) && (rx_count == 6'd49) && (rx_parity || ring_in);

  // Local requests and broadcast writes go to the register map.
  assign execute = !rx_shift[43] &&
                   ((rx_shift[47:44] == 4'd0) || ((rx_shift[47:44] == 4'd15) && !rx_shift[42]));

  // RECEIVER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_state  <= RX_SYNC;
      rx_count  <= 6'd0;
      rx_parity <= 1'b0;
    end else begin
      case (rx_state)
        RX_SYNC: begin
          if (ring_in) begin
            rx_count <= 6'd0;
          end else if (rx_count == 6'd63) begin
            rx_state <= RX_IDLE;
          end else begin
            rx_count <= rx_count + 6'd1;
          end
        end
        RX_IDLE: begin
          if (ring_in) begin
            rx_state  <= RX_FRAME;
            rx_count  <= 6'd0;
            rx_parity <= 1'b0;
          end
        end
        default: begin
          rx_parity <= rx_parity ^ ring_in;
          if (rx_count == 6'd49) begin
            rx_state <= frame_good ? RX_IDLE : RX_SYNC;
            rx_count <= 6'd0;
          end else begin
            rx_count <= rx_count + 6'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((rx_state == RX_FRAME) && (rx_count < 6'd48)) begin
      rx_shift <= {rx_shift[46:0], ring_in};
    end
  end

  // REQUEST HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      err_toggle <= 1'b0;
      held_frame <= 48'd0;
    end else begin
      if (frame_good) begin
        held_frame <= rx_shift;
      end
      if (frame_good && execute) begin
        req_toggle <= !req_toggle;
      end
      if (frame_bad) begin
        err_toggle <= !err_toggle;
      end
    end
  end

  assign req_frame = held_frame[42:0];

  sync_cell u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  // FORWARD DELAY
  // The outgoing start bit leaves on the fourth edge after the stop bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_pending <= 1'b0;
      fwd_delay   <= 2'd0;
    end else if (frame_good) begin
      fwd_pending <= 1'b1;
      fwd_delay   <= 2'd3;
    end else if (fwd_delay != 2'd0) begin
      fwd_delay <= fwd_delay - 2'd1;
    end else begin
      fwd_pending <= 1'b0;
    end
  end

  assign launch = fwd_pending && (fwd_delay == 2'd0);

  // OUTGOING FRAME
  // A request whose acknowledge has not come back in time is answered as refused.
  assign answered = ack_ok && (ack_seen == req_toggle);

  always_comb begin
    fwd_frame = held_frame;
    if (!held_frame[43]) begin
      if (held_frame[47:44] == 4'd0) begin
        fwd_frame[43:42] = answered ? 2'd2 : 2'd3;
        if (held_frame[42] && answered) begin
          fwd_frame[31:0] = ack_data;
        end
      end else if (held_frame[47:44] != 4'd15) begin
        fwd_frame[47:44] = held_frame[47:44] - 4'd1;
      end
    end
  end

  // TRANSMITTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_active <= 1'b0;
      tx_count  <= 6'd0;
      tx_parity <= 1'b0;
      ring_out  <= 1'b0;
    end else if (launch) begin
      tx_active <= 1'b1;
      tx_count  <= 6'd0;
      tx_parity <= 1'b0;
      ring_out  <= 1'b1;
    end else if (tx_active) begin
      tx_count <= tx_count + 6'd1;
      if (tx_count < 6'd48) begin
        tx_parity <= tx_parity ^ tx_shift[47];
        ring_out  <= tx_shift[47];
      end else if (tx_count == 6'd48) begin
        ring_out <= tx_parity;
      end else begin
        tx_active <= 1'b0;
        ring_out  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      tx_shift <= fwd_frame;
    end else if (tx_active) begin
      tx_shift <= {tx_shift[46:0], 1'b0};
    end
  end

endmodule
