// Deserializer for the sixteen detector lanes and the RF lane.
module link_rx (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [15:0]       lnk_d,
  input  logic              lnk_frame,
  input  logic              lnk_rf,
  output logic [16:0][31:0] frame_word,
  output logic              frame_toggle
);

  logic [16:0][31:0] shift;
  logic              frame_seen;   // lnk_frame sampled with the bit in shift[][0]
  logic [5:0]        bit_count;    // frame bits in shift if the newest one continues the frame
  logic              complete;

  // SHIFT IN
  // The pads feed the shift registers directly, and the frame strobe is
  // registered beside them, so every input has a flip-flop behind it.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      shift[lane] <= {shift[lane][30:0], lnk_d[lane]};
    end
    shift[16] <= {shift[16][30:0], lnk_rf};
  end

  // FRAME ALIGNMENT
  // An early strobe restarts the count, which drops a short frame.
  assign complete = !frame_seen && (bit_count == 6'd32);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen   <= 1'b0;
      bit_count    <= 6'd0;
      frame_toggle <= 1'b0;
    end else begin
      frame_seen <= lnk_frame;
      if (frame_seen) begin
        bit_count <= 6'd2;
      end else if (bit_count != 6'd0 && bit_count != 6'd32) begin
        bit_count <= bit_count + 6'd1;
      end else begin
        bit_count <= 6'd0;
      end
      if (complete) begin
        frame_toggle <= !frame_toggle;
      end
    end
  end

  // HOLDING REGISTER
  always_ff @(posedge clk) begin
    if (complete) begin
      frame_word <= shift;
    end
  end

endmodule
