module ring_node (
  input  logic ring_clk,
  input  logic ring_rx,
  output logic ring_tx
);

  import pgtrv_ring_pkg::*;

  node_state   state;
  bit          synced;

  logic [47:0] out_frames[$];
  int          out_edges[$];

  localparam realtime DRIVE_DELAY = 30ns;

  initial begin
    state  = new();
    synced = 1;
  end

  // EXECUTION AND FORWARDING
  function automatic logic [47:0] handle(logic [47:0] f);
    logic [3:0]  hop;
    logic [1:0]  op;
    logic [9:0]  addr;
    logic [31:0] data;
    hop  = f[47:44];
    op   = f[43:42];
    addr = f[41:32];
    data = f[31:0];
    if (op[1]) begin
      return f;
    end
    if (hop == 4'd0) begin
      if (op == 2'd0) begin
        state.regs[addr] = data;
        state.writes++;
        return {4'd0, 2'd2, addr, data};
      end
      return {4'd0, 2'd2, addr, state.regs[addr]};
    end
    if (hop == 4'd15) begin
      if (op == 2'd0) begin
        state.regs[addr] = data;
        state.writes++;
      end
      return f;
    end
    return {hop - 4'd1, op, addr, data};
  endfunction

  initial begin : node
    logic [49:0] shift;
    int          count;
    bit          active;
    int          zeros;
    int          edge_number;
    logic [50:0] tx_bits;
    int          tx_left;
    logic [47:0] f;
    active      = 0;
    count       = 0;
    zeros       = 0;
    edge_number = 0;
    tx_left     = 0;
    tx_bits     = '0;
    shift       = '0;
    ring_tx     = 1'b0;
    forever begin
      @(posedge ring_clk);
      edge_number++;

      // receiver
      if (!synced) begin
        zeros = (ring_rx === 1'b1) ? 0 : zeros + 1;
        if (zeros >= 64)
          synced = 1;
      end else if (!active) begin
        if (ring_rx === 1'b1) begin
          active = 1;
          count  = 0;
        end
      end else begin
        shift = {shift[48:0], ring_rx};
        count++;
        if (count == 50) begin
          active = 0;
          if ((^shift[49:1]) !== 1'b0 || shift[0] !== 1'b0) begin
            state.frame_errors++;
            synced = 0;
            zeros  = 0;
          end else begin
            out_frames.push_back(handle(shift[49:2]));
            out_edges.push_back(edge_number + 4);
          end
        end
      end

      // transmitter, start bit on the fourth edge after the stop bit
      if (tx_left == 0 && out_edges.size() != 0 && out_edges[0] <= edge_number) begin
        f       = out_frames.pop_front();
        void'(out_edges.pop_front());
        tx_bits = {1'b1, f, ^f, 1'b0};
        tx_left = 51;
      end
      // an idle line is driven only when it must fall
      if (tx_left != 0) begin
        #(DRIVE_DELAY);
        ring_tx = tx_bits[50];
        tx_bits = {tx_bits[49:0], 1'b0};
        tx_left--;
      end else if (ring_tx !== 1'b0) begin
        #(DRIVE_DELAY);
        ring_tx = 1'b0;
      end
    end
  end

endmodule
