module ring_host (
  input  logic ring_clk,
  output logic ring_tx,
  input  logic ring_rx
);

  import pgtrv_ring_pkg::*;

  ring_port port;

  localparam realtime DRIVE_DELAY = 30ns;

  initial begin
    ring_tx = 1'b0;
    port    = new();
  end

  // TRANSMIT
  initial begin : transmit
    ring_txn     t;
    logic [50:0] bits;
    int          length;
    int          idle;
    logic [47:0] f;
    idle = 1000;
    forever begin
      @(posedge ring_clk);
      if (port.garbage) begin
        #(DRIVE_DELAY);
        ring_tx = 1'($urandom);
        idle    = 0;
      end else if (port.send_queue.size() == 0 || idle < port.gap_cycles) begin
        // an idle line is driven only when it must fall
        if (ring_tx !== 1'b0) begin
          #(DRIVE_DELAY);
          ring_tx = 1'b0;
        end
        idle++;
      end else begin
        t      = port.send_queue.pop_front();
        f      = t.frame();
        bits   = {1'b1, f, ^f, 1'b0};
        length = 51;
        case (t.corrupt)
          CORRUPT_FLIP: bits[50 - t.corrupt_pos] = ~bits[50 - t.corrupt_pos];
          CORRUPT_STOP: bits[0] = 1'b1;
          CORRUPT_DROP: begin
            for (int i = 50 - t.corrupt_pos; i > 0; i--)
              bits[i] = bits[i - 1];
            length = 50;
          end
          default: ;
        endcase
        if (!t.no_response && port.in_order)
          port.wait_queue.push_back(t);
        t.sent = 1;
        for (int i = 0; i < length; i++) begin
          if (i > 0)
            @(posedge ring_clk);
          #(DRIVE_DELAY);
          ring_tx = bits[50 - i];
          if (i == 0)
            t.t_first_bit = $realtime;
        end
        t.t_last_bit = $realtime;
        t.tx_done    = 1;
        idle = 0;
      end
    end
  end

  // RECEIVE
  initial begin : receive
    logic [49:0] shift;
    int          count;
    bit          active;
    logic [47:0] f;
    ring_txn     t;
    realtime     start_time;
    active = 0;
    count  = 0;
    shift  = '0;
    forever begin
      @(posedge ring_clk);
      if (port.rx_hold) begin
        active = 0;
      end else if (!active) begin
        if (ring_rx === 1'b1) begin
          active     = 1;
          count      = 0;
          start_time = $realtime;
        end
      end else begin
        shift = {shift[48:0], ring_rx};
        count++;
        if (count == 50) begin
          active = 0;
          f      = shift[49:2];
          if ((^shift[49:1]) !== 1'b0 || shift[0] !== 1'b0) begin
            port.last_error = $sformatf("bad frame on ring return %012h parity %b stop %b", f, shift[1], shift[0]);
            if (!port.allow_loss) begin
              port.rx_bad++;
              $display("CHECK FAILED t=%0t ring: %s", $realtime, port.last_error);
            end
          end else if (!port.in_order) begin
            port.loose_frames.push_back(f);
          end else if (port.wait_queue.size() == 0) begin
            port.last_error = $sformatf("unexpected frame %012h on ring return", f);
            if (!port.allow_loss) begin
              port.unexpected++;
              $display("CHECK FAILED t=%0t ring: %s", $realtime, port.last_error);
            end
          end else begin
            t              = port.wait_queue.pop_front();
            t.resp         = f;
            t.t_resp_end   = $realtime;
            t.t_resp_start = start_time;
            t.done         = 1;
            if (t.check && ((f ^ t.expect_frame) & t.expect_mask) != 48'h0) begin
              port.mismatches++;
              port.last_error = $sformatf("%s: request %012h answered %012h, expected %012h under mask %012h",
                                          t.what, t.frame(), f, t.expect_frame, t.expect_mask);
              $display("CHECK FAILED t=%0t ring: %s", $realtime, port.last_error);
            end
          end
        end
      end
    end
  end

endmodule
