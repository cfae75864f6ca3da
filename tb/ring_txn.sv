package pgtrv_ring_pkg;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_RESP  = 2'd2;
  localparam logic [1:0] OP_ERROR = 2'd3;

  // CORRUPTION OF A SENT FRAME
  localparam int CORRUPT_NONE = 0;
  localparam int CORRUPT_FLIP = 1;
  localparam int CORRUPT_DROP = 2;
  localparam int CORRUPT_STOP = 3;

  // ONE RING REQUEST AND ITS RESPONSE
  class ring_txn;
    logic [3:0]  hop;
    logic [1:0]  op;
    logic [9:0]  addr;
    logic [31:0] data;

    bit          check;        // compare the response with expect_frame under expect_mask
    logic [47:0] expect_frame;
    logic [47:0] expect_mask;
    string       what;

    int          corrupt;
    int          corrupt_pos;
    bit          no_response;  // the frame is expected to vanish

    bit          sent;
    bit          tx_done;
    bit          done;
    logic [47:0] resp;
    realtime     t_first_bit;
    realtime     t_last_bit;
    realtime     t_resp_end;
    realtime     t_resp_start;      // edge that sampled the response start bit

    function new(logic [3:0] h, logic [1:0] o, logic [9:0] a, logic [31:0] d);
      hop          = h;
      op           = o;
      addr         = a;
      data         = d;
      check        = 0;
      expect_frame = 48'h0;
      expect_mask  = 48'h0;
      what         = "";
      corrupt      = CORRUPT_NONE;
      corrupt_pos  = 0;
      no_response  = 0;
      sent         = 0;
      tx_done      = 0;
      done         = 0;
      resp         = 48'h0;
    endfunction

    function logic [47:0] frame();
      return {hop, op, addr, data};
    endfunction

    // response of an executed request: hop 0, op 2 or 3, same address
    function void expect_response(bit ok, bit check_data, logic [31:0] value, logic [31:0] mask);
      check        = 1;
      expect_frame = {4'd0, ok ? OP_RESP : OP_ERROR, addr, value};
      expect_mask  = {4'hF, 2'b11, 10'h3FF, check_data ? mask : 32'h0};
    endfunction

    function logic [1:0] resp_op();
      return resp[43:42];
    endfunction

    function logic [31:0] resp_data();
      return resp[31:0];
    endfunction
  endclass

  // QUEUES AND STATE SHARED WITH THE HOST DRIVER
  class ring_port;
    ring_txn     send_queue[$];
    ring_txn     wait_queue[$];
    logic [47:0] loose_frames[$];   // received while matching is off
    int          gap_cycles;        // idle cycles between frames
    bit          in_order;          // match responses to requests in order
    bit          garbage;           // random line before the first reset
    bit          allow_loss;        // resets may cut frames: count, do not complain
    bit          rx_hold;           // return line not read before the first reset has acted
    int          mismatches;
    int          unexpected;
    int          rx_bad;
    string       last_error;

    function new();
      gap_cycles  = 0;
      in_order    = 1;
      garbage     = 0;
      allow_loss  = 0;
      mismatches  = 0;
      unexpected  = 0;
      rx_bad      = 0;
      last_error  = "";
    endfunction

    function void post(ring_txn t);
      send_queue.push_back(t);
    endfunction

    // forget requests whose responses a reset has lost
    function void forget();
      while (wait_queue.size() != 0) begin
        wait_queue[0].done = 1;
        void'(wait_queue.pop_front());
      end
    endfunction

    function bit busy();
      return (send_queue.size() != 0) || (wait_queue.size() != 0);
    endfunction
  endclass

  // REGISTERS OF A MODELLED NEIGHBOUR CHIP
  class node_state;
    logic [31:0] regs [1024];
    int          writes;
    int          frame_errors;

    function new();
      for (int i = 0; i < 1024; i++)
        regs[i] = 32'h0;
      writes       = 0;
      frame_errors = 0;
    endfunction
  endclass

endpackage
