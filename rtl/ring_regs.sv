// Register map, memory windows, soft resets and BIST control behind the ring.
module ring_regs
  import pgtrv_pkg::*;
#(
  parameter int FIT_LANES = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // ring handshake
  input  logic              req_toggle,
  input  logic [42:0]       req_frame,
  output logic              ack_toggle,
  output logic              ack_ok,
  output logic [31:0]       ack_data,
  input  logic              err_toggle,

  // configuration
  output logic              dp_en,
  output logic              hold,
  output logic [7:0]        chan_en,
  output logic [7:0][15:0]  offset,
  output logic [7:0][9:0]   e_lo,
  output logic [7:0][9:0]   e_hi,
  output logic [23:0]       min_count,
  output logic [7:0]        tol,
  output logic [3:0]        nmin,

  // soft resets
  output logic              link_soft,
  output logic              dp_soft,

  // interlock
  input  logic              trip,
  output logic              interlock,

  // datapath status
  input  logic              init_busy,
  input  logic              swap_pending,
  input  logic              fit_busy,
  input  logic              result_busy,
  input  logic              clearing,
  input  logic              held,
  input  logic              rf_locked,
  input  logic              phase_valid,

  // datapath events
  input  logic [8:0]        drop_pulse,
  input  logic              ovf_pulse,
  input  logic              oos_pulse,
  input  logic              late_pulse,
  input  logic              overrun_pulse,
  input  logic              glitch_pulse,
  input  logic              init_drop_pulse,
  input  logic              gate_drop_pulse,
  input  logic              phase_drop_pulse,
  input  logic              hit_pulse,
  input  logic              spot_pulse,

  // datapath values
  input  logic [19:0]       rf_period,
  input  logic [23:0]       rf_recip,
  input  logic [7:0][23:0]  spot_total,
  input  logic [63:0]       result_word,
  input  logic [15:0]       result_flags,

  // BIST
  output logic              bist_start,
  input  logic              bist_run,
  input  logic              bist_done,
  input  logic [7:0]        bist_fail,
  input  logic [7:0][10:0]  bist_fail_addr,
  input  logic [15:0]       bist_cycles,

  // reference window
  output logic [3:0]        ref_men,
  output logic              ref_wen,
  output logic              ref_ren,
  output logic [8:0]        ref_addr,
  output logic [63:0]       ref_din,
  output logic [63:0]       ref_bm,
  input  logic [3:0][63:0]  ref_rdata,

  // histogram window
  output logic              hist_rd_req,
  output logic [9:0]        hist_rd_addr,
  input  logic              hist_rd_ack,
  input  logic              hist_rd_ok,
  input  logic [31:0]       hist_rd_data
);

  // REQUEST FIELDS
  logic        is_write;
  logic [9:0]  addr;
  logic [31:0] wdata;
  logic        key_ok;

  assign is_write = !req_frame[42];
  assign addr     = req_frame[41:32];
  assign wdata    = req_frame[31:0];
  assign key_ok   = (wdata[31:16] == WRITE_KEY);

  // REGISTERS
  logic        ref_valid;
  logic        armed;
  logic [10:0] flags;
  logic [11:0] ref_word;
  logic [9:0]  hist_word;

  logic [8:0][15:0] drop_count;
  logic [15:0] gate_drop_count;
  logic [15:0] phase_drop_count;
  logic [15:0] init_drop_count;
  logic [31:0] hit_count;
  logic [15:0] glitch_count;
  logic [15:0] spot_count;

  logic [5:0]  link_timer;
  logic [4:0]  dp_timer;
  logic        dp_busy;
  logic        link_soft_q;
  logic        dp_soft_q;

  // HANDSHAKE STATE
  typedef enum logic [1:0] {
    ST_IDLE,
    ST_REF_WAIT,
    ST_REF_TAKE,
    ST_HIST
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        req_seen;
  logic        exec;
  logic        err_sync;
  logic        err_seen;

  sync_cell u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  sync_cell u_err_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (err_toggle),
    .q     (err_sync)
  );

  assign exec = (state == ST_IDLE) && (req_sync != req_seen);

  // ADDRESS DECODE AND READ DATA
  logic        mapped;
  logic        writable;
  logic [31:0] read_data;
  logic        sel_ctrl;
  logic        sel_chan_en;
  logic        sel_flags;
  logic        sel_ref_state;
  logic        sel_arm;
  logic        sel_soft_reset;
  logic        sel_bist_ctrl;
  logic        sel_min_count;
  logic        sel_ilk_cfg;
  logic        sel_offset;
  logic        sel_ewin;
  logic        sel_ref_addr;
  logic        sel_ref_data;
  logic        sel_hist_addr;
  logic        sel_hist_data;

  assign sel_ctrl       = (addr == ADDR_CTRL);
  assign sel_chan_en    = (addr == ADDR_CHAN_EN);
  assign sel_flags      = (addr == ADDR_FLAGS);
  assign sel_ref_state  = (addr == ADDR_REF_STATE);
  assign sel_arm        = (addr == ADDR_ARM);
  assign sel_soft_reset = (addr == ADDR_SOFT_RESET);
  assign sel_bist_ctrl  = (addr == ADDR_BIST_CTRL);
  assign sel_min_count  = (addr == ADDR_MIN_COUNT);
  assign sel_ilk_cfg    = (addr == ADDR_ILK_CFG);
  assign sel_offset     = (addr[9:3] == ADDR_OFFSET[9:3]);
  assign sel_ewin       = (addr[9:3] == ADDR_EWIN[9:3]);
  assign sel_ref_addr   = (addr == ADDR_REF_ADDR);
  assign sel_ref_data   = (addr == ADDR_REF_DATA);
  assign sel_hist_addr  = (addr == ADDR_HIST_ADDR);
  assign sel_hist_data  = (addr == ADDR_HIST_DATA);

  always_comb begin
    mapped    = 1'b1;
    writable  = 1'b0;
    read_data = 32'd0;
    casez (addr)
      ADDR_ID: read_data = {ID_CODE, ID_VERSION, 8'(FIT_LANES)};
      ADDR_CTRL: begin
        writable       = 1'b1;
        read_data[1:0] = {hold, dp_en};
      end
      ADDR_CHAN_EN: begin
        writable       = 1'b1;
        read_data[7:0] = chan_en;
      end
      ADDR_STATUS: read_data[13:0] = {phase_valid, rf_locked, interlock, armed, ref_valid, |bist_fail,
                                  bist_done, bist_run, held, clearing, result_busy, fit_busy,
                                  swap_pending, init_busy};
      ADDR_FLAGS: begin
        writable        = 1'b1;
        read_data[10:0] = flags;
      end
      ADDR_REF_STATE: begin
        writable     = 1'b1;
        read_data[0] = ref_valid;
      end
      ADDR_ARM: begin
        writable     = 1'b1;
        read_data[0] = armed;
      end
      ADDR_SOFT_RESET: writable = 1'b1;
      ADDR_BIST_CTRL: writable = 1'b1;
      ADDR_MIN_COUNT: begin
        writable        = 1'b1;
        read_data[23:0] = min_count;
      end
      ADDR_ILK_CFG: begin
        writable        = 1'b1;
        read_data[11:0] = {nmin, tol};
      end
      {ADDR_DROP[9:3], 3'b???}: read_data[15:0] = drop_count[addr[2:0]];
      ADDR_DROP + 10'd8: read_data[15:0] = drop_count[8];
      ADDR_GATE_DROP: read_data[15:0] = gate_drop_count;
      ADDR_PHASE_DROP: read_data[15:0] = phase_drop_count;
      ADDR_INIT_DROP_CNT: read_data[15:0] = init_drop_count;
      ADDR_HIT_COUNT: read_data = hit_count;
      ADDR_GLITCH_CNT: read_data[15:0] = glitch_count;
      ADDR_SPOT_COUNT: read_data[15:0] = spot_count;
      {ADDR_OFFSET[9:3], 3'b???}: begin
        writable        = 1'b1;
        read_data[15:0] = offset[addr[2:0]];
      end
      {ADDR_EWIN[9:3], 3'b???}: begin
        writable         = 1'b1;
        read_data[25:16] = e_hi[addr[2:0]];
        read_data[9:0]   = e_lo[addr[2:0]];
      end
      ADDR_RF_PERIOD: read_data[19:0] = rf_period;
      ADDR_RF_RECIP: read_data[23:0] = rf_recip;
      {ADDR_SPOT_TOTAL[9:3], 3'b???}: read_data[23:0] = spot_total[addr[2:0]];
      ADDR_RESULT_LO: read_data = result_word[31:0];
      ADDR_RESULT_HI: read_data = result_word[63:32];
      ADDR_RESULT_FLAGS: read_data[15:0] = result_flags;
      ADDR_REF_ADDR: begin
        writable        = 1'b1;
        read_data[11:0] = ref_word;
      end
      ADDR_REF_DATA: writable = 1'b1;
      ADDR_HIST_ADDR: begin
        writable       = 1'b1;
        read_data[9:0] = hist_word;
      end
      ADDR_HIST_DATA: ;
      ADDR_BIST_RESULT: read_data[9:0] = {bist_run, bist_done, bist_fail};
      ADDR_BIST_CYCLES: read_data[15:0] = bist_cycles;
      {ADDR_BIST_FAIL[9:3], 3'b???}: read_data[10:0] = bist_fail_addr[addr[2:0]];
      default: mapped = 1'b0;
    endcase
  end

  // REFUSAL CHECKS
  logic dp_activity;
  logic keyed;
  logic key_error;
  logic ref_conflict;
  logic refuse;
  logic arm_write;
  logic soft_write;
  logic bist_write;
  logic ref_access;
  logic hist_access;

  // Any of these keeps BIST from starting, since BIST overwrites both buffers.
  assign dp_activity = dp_en || bist_run || swap_pending || fit_busy || result_busy ||
                       clearing || init_busy || held || dp_busy;

  assign keyed        = is_write && (sel_arm || sel_soft_reset || sel_bist_ctrl);
  assign key_error    = keyed && !key_ok;
  assign ref_conflict = sel_ref_data && fit_busy && !bist_run;

  always_comb begin
    refuse = 1'b0;
    if (!mapped || (is_write && !writable)) begin
      refuse = 1'b1;
    end
    if (key_error) begin
      refuse = 1'b1;
    end
    if (is_write && sel_arm && wdata[0] && (!ref_valid || bist_run)) begin
      refuse = 1'b1;
    end
    if (is_write && sel_bist_ctrl && wdata[0] && dp_activity) begin
      refuse = 1'b1;
    end
    if (is_write && sel_ctrl && wdata[0] && bist_run) begin
      refuse = 1'b1;
    end
    if (sel_ref_data && (bist_run || fit_busy)) begin
      refuse = 1'b1;
    end
    if (!is_write && sel_hist_data && (bist_run || dp_busy)) begin
      refuse = 1'b1;
    end
  end

  assign arm_write   = exec && is_write && sel_arm && !refuse;
  assign soft_write  = exec && is_write && sel_soft_reset && !refuse;
  assign bist_write  = exec && is_write && sel_bist_ctrl && !refuse && wdata[0];
  assign ref_access  = exec && sel_ref_data && !refuse;
  assign hist_access = exec && !is_write && sel_hist_data && !refuse;

  // REFERENCE WINDOW
  // The macro is {det[2], det[0]}, the row {det[1], k[9:2]} and the half k[1].
  logic [1:0]  ref_macro;
  logic [31:0] ref_read_word;

  assign ref_macro = {ref_word[11], ref_word[9]};
  assign ref_addr  = {ref_word[10], ref_word[8:1]};
  assign ref_din   = {wdata, wdata};
  assign ref_bm    = ref_word[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign ref_wen   = is_write;
  assign ref_ren   = !is_write;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      ref_men[m] = ref_access && (ref_macro == 2'(m));
    end
  end

  assign ref_read_word = ref_word[0] ? ref_rdata[ref_macro][63:32] : ref_rdata[ref_macro][31:0];

  assign hist_rd_addr = hist_word;

  // HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= ST_IDLE;
      req_seen    <= 1'b0;
      err_seen    <= 1'b0;
      ack_toggle  <= 1'b0;
      ack_ok      <= 1'b0;
      ack_data    <= 32'd0;
      hist_rd_req <= 1'b0;
    end else begin
      err_seen    <= err_sync;
      hist_rd_req <= hist_access;
      case (state)
        ST_IDLE: begin
          if (exec) begin
            req_seen <= req_sync;
            if (ref_access && !is_write) begin
              state <= ST_REF_WAIT;
            end else if (hist_access) begin
              state <= ST_HIST;
            end else begin
              ack_toggle <= !ack_toggle;
              ack_ok     <= !refuse;
              ack_data   <= read_data;
            end
          end
        end
        ST_REF_WAIT: begin
          state <= ST_REF_TAKE;
        end
        ST_REF_TAKE: begin
          state      <= ST_IDLE;
          ack_toggle <= !ack_toggle;
          ack_ok     <= 1'b1;
          ack_data   <= ref_read_word;
        end
        default: begin
          if (hist_rd_ack) begin
            state      <= ST_IDLE;
            ack_toggle <= !ack_toggle;
            ack_ok     <= hist_rd_ok;
            ack_data   <= hist_rd_data;
          end
        end
      endcase
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_en     <= 1'b0;
      hold      <= 1'b0;
      chan_en   <= CHAN_EN_RESET;
      min_count <= MIN_COUNT_RESET;
      tol       <= TOL_RESET;
      nmin      <= NMIN_RESET;
      for (int d = 0; d < 8; d++) begin
        offset[d] <= 16'd0;
        e_lo[d]   <= EWIN_LO_RESET;
        e_hi[d]   <= EWIN_HI_RESET;
      end
    end else if (exec && is_write && !refuse) begin
      if (sel_ctrl) begin
        dp_en <= wdata[0];
        hold  <= wdata[1];
      end
      if (sel_chan_en) begin
        chan_en <= wdata[7:0];
      end
      if (sel_min_count) begin
        min_count <= wdata[23:0];
      end
      if (sel_ilk_cfg) begin
        tol  <= wdata[7:0];
        nmin <= wdata[11:8];
      end
      if (sel_offset) begin
        offset[addr[2:0]] <= wdata[15:0];
      end
      if (sel_ewin) begin
        e_lo[addr[2:0]] <= wdata[9:0];
        e_hi[addr[2:0]] <= wdata[25:16];
      end
    end
  end

  // WINDOW ADDRESSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_word  <= 12'd0;
      hist_word <= 10'd0;
    end else begin
      if (exec && is_write && !refuse && sel_ref_addr) begin
        ref_word <= wdata[11:0];
      end else if ((ref_access && is_write) || (state == ST_REF_TAKE)) begin
        ref_word <= ref_word + 12'd1;
      end
      if (exec && is_write && !refuse && sel_hist_addr) begin
        hist_word <= wdata[9:0];
      end else if ((state == ST_HIST) && hist_rd_ack && hist_rd_ok) begin
        hist_word <= hist_word + 10'd1;
      end
    end
  end

  // FLAGS
  logic [10:0] flag_set;
  logic [10:0] flag_clear;
  logic        hist_refused;

  assign hist_refused = (state == ST_HIST) && hist_rd_ack && !hist_rd_ok;

  always_comb begin
    flag_set                      = 11'd0;
    flag_set[FLAG_LINK_OVF]       = ovf_pulse;
    flag_set[FLAG_OUT_OF_STEP]    = oos_pulse;
    flag_set[FLAG_LATE_SWAP]      = late_pulse;
    flag_set[FLAG_OVERRUN]        = overrun_pulse;
    flag_set[FLAG_RING_FRAME_ERR] = err_sync != err_seen;
    flag_set[FLAG_REF_CONFLICT]   = exec && ref_conflict;
    flag_set[FLAG_HIST_CONFLICT]  = hist_refused;
    flag_set[FLAG_KEY_ERR]        = exec && key_error;
    flag_set[FLAG_REFUSED]        = (exec && refuse) || hist_refused;
    flag_set[FLAG_RF_GLITCH]      = glitch_pulse;
    flag_set[FLAG_INIT_DROP]      = init_drop_pulse;
  end

  assign flag_clear = (exec && is_write && !refuse && sel_flags) ? wdata[10:0] : 11'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= 11'd0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
    end
  end

  // ARMING AND REFERENCE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed      <= 1'b0;
      ref_valid  <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      bist_start <= bist_write;
      if (trip || bist_write || (soft_write && wdata[1]) || (arm_write && !wdata[0])) begin
        armed <= 1'b0;
      end else if (arm_write) begin
        armed <= 1'b1;
      end
      if (bist_write) begin
        ref_valid <= 1'b0;
      end else if (exec && is_write && !refuse && sel_ref_state) begin
        ref_valid <= wdata[0];
      end
    end
  end

  assign interlock = !armed || bist_run;

  // SOFT RESETS
  // The generators are masked in test mode so that every flip-flop reset
  // follows rst_n alone while patterns are shifted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_soft_q <= 1'b0;
      link_timer  <= 6'd0;
    end else if (soft_write && wdata[0]) begin
      link_soft_q <= 1'b1;
      link_timer  <= 6'(LINK_SOFT_CYCLES - 1);
    end else if (link_soft_q) begin
      link_timer <= link_timer - 6'd1;
      if (link_timer == 6'd0) begin
        link_soft_q <= 1'b0;
      end
    end
  end

  // The timer runs two cycles past dp_soft, until the synchronized datapath
  // reset has been released, so that no histogram read is sent into reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_soft_q <= 1'b0;
      dp_timer  <= 5'd0;
    end else if (soft_write && wdata[1]) begin
      dp_soft_q <= 1'b1;
      dp_timer  <= 5'(DP_SOFT_CYCLES + 1);
    end else if (dp_timer != 5'd0) begin
      dp_timer <= dp_timer - 5'd1;
      if (dp_timer == 5'd2) begin
        dp_soft_q <= 1'b0;
      end
    end
  end

  assign dp_busy   = dp_timer != 5'd0;
  assign link_soft = link_soft_q && !test_mode;
  assign dp_soft   = dp_soft_q && !test_mode;

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count       <= '0;
      gate_drop_count  <= 16'd0;
      phase_drop_count <= 16'd0;
      init_drop_count  <= 16'd0;
      hit_count        <= 32'd0;
      glitch_count     <= 16'd0;
      spot_count       <= 16'd0;
    end else begin
      for (int c = 0; c < 9; c++) begin
        if (drop_pulse[c] && (drop_count[c] != 16'hFFFF)) begin
          drop_count[c] <= drop_count[c] + 16'd1;
        end
      end
      if (gate_drop_pulse && (gate_drop_count != 16'hFFFF)) begin
        gate_drop_count <= gate_drop_count + 16'd1;
      end
      if (phase_drop_pulse && (phase_drop_count != 16'hFFFF)) begin
        phase_drop_count <= phase_drop_count + 16'd1;
      end
      if (init_drop_pulse && (init_drop_count != 16'hFFFF)) begin
        init_drop_count <= init_drop_count + 16'd1;
      end
      if (hit_pulse) begin
        hit_count <= hit_count + 32'd1;
      end
      if (glitch_pulse) begin
        glitch_count <= glitch_count + 16'd1;
      end
      if (spot_pulse) begin
        spot_count <= spot_count + 16'd1;
      end
    end
  end

endmodule
