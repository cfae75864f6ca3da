// Core of pgtrv: link, merger, phase, histograms, fit, result port, ring and BIST.
module pgtrv_core #(
  parameter int FIT_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lnk_clk,
  input  logic [15:0] lnk_d,
  input  logic        lnk_frame,
  input  logic        lnk_rf,
  input  logic        spot,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        ring_clk,
  input  logic        ring_in,
  output logic        ring_out,
  output logic        res_clk,
  output logic [3:0]  res_d,
  output logic        res_frame,
  output logic        interlock
);

  // CLOCKS
  logic lnk_clk_m;
  logic ring_clk_m;
  logic gclk_fit;
  logic gclk_bist;

  clock_mux u_lnk_clk_mux (
    .func_clk  (lnk_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (lnk_clk_m)
  );

  clock_mux u_ring_clk_mux (
    .func_clk  (ring_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (ring_clk_m)
  );

  // RESETS
  logic link_soft;
  logic dp_soft;
  logic rst_clk_n;
  logic rst_ring_n;
  logic rst_lnk_n;
  logic rst_cap_n;
  logic rst_merge_n;
  logic rst_dp_n;
  logic link_reset_n;
  logic merge_reset_n;
  logic dp_reset_n;

  assign link_reset_n  = rst_n && !link_soft;
  assign merge_reset_n = rst_n && !link_soft && !dp_soft;
  assign dp_reset_n    = rst_n && !dp_soft;

  reset_sync u_rst_clk_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_clk_n)
  );

  reset_sync u_rst_ring_sync (
    .clk       (ring_clk_m),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_n)
  );

  reset_sync u_rst_lnk_sync (
    .clk       (lnk_clk_m),
    .rst_n     (link_reset_n),
    .test_mode (test_mode),
    .rst_out_n (rst_lnk_n)
  );

  reset_sync u_rst_cap_sync (
    .clk       (clk),
    .rst_n     (link_reset_n),
    .test_mode (test_mode),
    .rst_out_n (rst_cap_n)
  );

  reset_sync u_rst_merge_sync (
    .clk       (clk),
    .rst_n     (merge_reset_n),
    .test_mode (test_mode),
    .rst_out_n (rst_merge_n)
  );

  reset_sync u_rst_dp_sync (
    .clk       (clk),
    .rst_n     (dp_reset_n),
    .test_mode (test_mode),
    .rst_out_n (rst_dp_n)
  );

  // CONFIGURATION
  logic             dp_en;
  logic             hold;
  logic [7:0]       chan_en;
  logic [7:0][15:0] offset;
  logic [7:0][9:0]  e_lo;
  logic [7:0][9:0]  e_hi;
  logic [23:0]      min_count;
  logic [7:0]       tol;
  logic [3:0]       nmin;

  // LINK
  logic [16:0][31:0] frame_word;
  logic              frame_toggle;
  logic [8:0]        head_valid;
  logic [8:0][31:0]  head_word;
  logic [8:0]        head_pop;
  logic [8:0]        drop_pulse;
  logic              ovf_pulse;
  logic              oos_pulse;

  link_rx u_link_rx (
    .clk          (lnk_clk_m),
    .rst_n        (rst_lnk_n),
    .lnk_d        (lnk_d),
    .lnk_frame    (lnk_frame),
    .lnk_rf       (lnk_rf),
    .frame_word   (frame_word),
    .frame_toggle (frame_toggle)
  );

  link_capture u_link_capture (
    .clk          (clk),
    .rst_n        (rst_cap_n),
    .frame_word   (frame_word),
    .frame_toggle (frame_toggle),
    .chan_en      (chan_en),
    .head_valid   (head_valid),
    .head_word    (head_word),
    .head_pop     (head_pop),
    .drop_pulse   (drop_pulse),
    .ovf_pulse    (ovf_pulse),
    .oos_pulse    (oos_pulse)
  );

  // MERGER
  logic        stream_valid;
  logic [31:0] stream_word;
  logic [3:0]  stream_chan;
  logic        stream_ready;

  merge_tree u_merge_tree (
    .clk        (clk),
    .rst_n      (rst_merge_n),
    .head_valid (head_valid),
    .head_word  (head_word),
    .chan_live  ({1'b1, chan_en}),
    .head_pop   (head_pop),
    .out_valid  (stream_valid),
    .out_word   (stream_word),
    .out_chan   (stream_chan),
    .out_ready  (stream_ready)
  );

  // RF TRACKER AND PHASE
  logic        xing_valid;
  logic [21:0] xing_time;
  logic [9:0]  xing_count;
  logic        rf_busy;
  logic        rf_locked;
  logic        phase_valid;
  logic [21:0] t_rf;
  logic [23:0] recip;
  logic [19:0] period;
  logic        glitch_pulse;
  logic        drain_req;
  logic        pipe_empty;
  logic        hit_valid;
  logic [2:0]  hit_det;
  logic [7:0]  hit_bin;
  logic        gate_drop_pulse;
  logic        phase_drop_pulse;

  rf_tracker u_rf_tracker (
    .clk          (clk),
    .rst_n        (rst_dp_n),
    .xing_valid   (xing_valid),
    .xing_time    (xing_time),
    .xing_count   (xing_count),
    .busy         (rf_busy),
    .locked       (rf_locked),
    .phase_valid  (phase_valid),
    .t_rf         (t_rf),
    .recip        (recip),
    .period       (period),
    .glitch_pulse (glitch_pulse)
  );

  phase_stage u_phase_stage (
    .clk              (clk),
    .rst_n            (rst_dp_n),
    .in_valid         (stream_valid),
    .in_word          (stream_word),
    .in_chan          (stream_chan),
    .in_ready         (stream_ready),
    .xing_valid       (xing_valid),
    .xing_time        (xing_time),
    .xing_count       (xing_count),
    .busy             (rf_busy),
    .phase_valid      (phase_valid),
    .t_rf             (t_rf),
    .recip            (recip),
    .offset           (offset),
    .e_lo             (e_lo),
    .e_hi             (e_hi),
    .dp_en            (dp_en),
    .drain_req        (drain_req),
    .pipe_empty       (pipe_empty),
    .hit_valid        (hit_valid),
    .hit_det          (hit_det),
    .hit_bin          (hit_bin),
    .gate_drop_pulse  (gate_drop_pulse),
    .phase_drop_pulse (phase_drop_pulse)
  );

  // HISTOGRAMS
  logic             bist_run;
  logic             init_busy;
  logic             swap_pending;
  logic             clearing;
  logic             held;
  logic             fit_start;
  logic             result_busy;
  logic             fit_done;
  logic             result_done;
  logic             late_pulse;
  logic             overrun_pulse;
  logic             init_drop_pulse;
  logic             hit_pulse;
  logic             spot_pulse;
  logic [7:0][23:0] spot_total;
  logic             fit_rd_en;
  logic [8:0]       fit_rd_addr;
  logic [31:0]      fit_a_word;
  logic [31:0]      fit_b_word;
  logic             hist_rd_req;
  logic [9:0]       hist_rd_addr;
  logic             hist_rd_ack;
  logic             hist_rd_ok;
  logic [31:0]      hist_rd_data;
  logic [3:0]       hm_a_men;
  logic [3:0]       hm_a_wen;
  logic [3:0]       hm_a_ren;
  logic [3:0][8:0]  hm_a_addr;
  logic [3:0][31:0] hm_a_din;
  logic [3:0][31:0] hm_a_bm;
  logic [3:0]       hm_b_men;
  logic [3:0]       hm_b_wen;
  logic [3:0]       hm_b_ren;
  logic [3:0][8:0]  hm_b_addr;
  logic [3:0][31:0] hm_b_din;
  logic [3:0][31:0] hm_b_bm;
  logic [3:0][31:0] hm_a_rdata;
  logic [3:0][31:0] hm_b_rdata;

  hist_bank u_hist_bank (
    .clk             (clk),
    .rst_n           (rst_dp_n),
    .spot            (spot),
    .dp_en           (dp_en),
    .bist_run        (bist_run),
    .hold            (hold),
    .hit_valid       (hit_valid),
    .hit_det         (hit_det),
    .hit_bin         (hit_bin),
    .drain_req       (drain_req),
    .pipe_empty      (pipe_empty),
    .init_busy       (init_busy),
    .swap_pending    (swap_pending),
    .clearing        (clearing),
    .held            (held),
    .fit_start       (fit_start),
    .result_busy     (result_busy),
    .fit_done        (fit_done),
    .result_done     (result_done),
    .late_pulse      (late_pulse),
    .overrun_pulse   (overrun_pulse),
    .init_drop_pulse (init_drop_pulse),
    .hit_pulse       (hit_pulse),
    .spot_pulse      (spot_pulse),
    .spot_total      (spot_total),
    .fit_rd_en       (fit_rd_en),
    .fit_rd_addr     (fit_rd_addr),
    .fit_a_word      (fit_a_word),
    .fit_b_word      (fit_b_word),
    .hist_rd_req     (hist_rd_req),
    .hist_rd_addr    (hist_rd_addr),
    .hist_rd_ack     (hist_rd_ack),
    .hist_rd_ok      (hist_rd_ok),
    .hist_rd_data    (hist_rd_data),
    .hm_a_men        (hm_a_men),
    .hm_a_wen        (hm_a_wen),
    .hm_a_ren        (hm_a_ren),
    .hm_a_addr       (hm_a_addr),
    .hm_a_din        (hm_a_din),
    .hm_a_bm         (hm_a_bm),
    .hm_b_men        (hm_b_men),
    .hm_b_wen        (hm_b_wen),
    .hm_b_ren        (hm_b_ren),
    .hm_b_addr       (hm_b_addr),
    .hm_b_din        (hm_b_din),
    .hm_b_bm         (hm_b_bm),
    .hm_a_rdata      (hm_a_rdata),
    .hm_b_rdata      (hm_b_rdata)
  );

  // FIT
  logic                          fit_busy;
  logic [3:0]                    ref_rd_en;
  logic [8:0]                    ref_row;
  logic [FIT_LANES-1:0][23:0]    lane_total;
  logic [1:0]                    lane_sample;
  logic                          lane_ref_odd;
  logic                          lane_count_odd;
  logic                          lane_first;
  logic                          lane_sad_valid;
  logic [4:0]                    lane_shift;
  logic [1:0]                    lane_pass;
  logic [FIT_LANES-1:0]          lane_done;
  logic [FIT_LANES-1:0][31:0]    lane_sad_a;
  logic [FIT_LANES-1:0][31:0]    lane_sad_b;
  logic [FIT_LANES-1:0][31:0]    lane_sad_c;
  logic [FIT_LANES-1:0][4:0]     lane_min_shift;
  logic [FIT_LANES-1:0][2:0]     lane_detector;
  logic [3:0][63:0]              ref_rdata;
  logic                          fit_clock_en;

  // The fit clock opens with fit_start, one cycle before the sequencer's first
  // edge. Both gates also open while their domain is in reset, so that the gated
  // registers are cleared on clock edges where the reset itself brings no edge,
  // as in a simulation that starts from a random state.
  assign fit_clock_en = fit_start || fit_busy || !rst_dp_n;

  clock_gate u_fit_clock_gate (
    .clk     (clk),
    .en      (fit_clock_en),
    .scan_en (scan_en),
    .gclk    (gclk_fit)
  );

  fit_seq #(
    .FIT_LANES (FIT_LANES)
  ) u_fit_seq (
    .clk            (gclk_fit),
    .rst_n          (rst_dp_n),
    .fit_start      (fit_start),
    .fit_busy       (fit_busy),
    .fit_done       (fit_done),
    .fit_rd_en      (fit_rd_en),
    .fit_rd_addr    (fit_rd_addr),
    .ref_rd_en      (ref_rd_en),
    .ref_row        (ref_row),
    .spot_total     (spot_total),
    .lane_total     (lane_total),
    .lane_sample    (lane_sample),
    .lane_ref_odd   (lane_ref_odd),
    .lane_count_odd (lane_count_odd),
    .lane_first     (lane_first),
    .lane_sad_valid (lane_sad_valid),
    .lane_shift     (lane_shift),
    .lane_pass      (lane_pass)
  );

  // Four lanes: lane j reads reference macro j and the count half j[0] of the
  // a (j[1] = 0) or b macro of the frozen buffer. Two lanes: lane L reads the
  // reference macro and count half of the pass's detector from its own pair.
  for (genvar j = 0; j < FIT_LANES; j++) begin : g_lane
    logic [31:0] count_word;
    logic [15:0] count;
    logic [63:0] ref_word;

    if (FIT_LANES == 4) begin : g_four
      assign count_word = j[1] ? fit_b_word : fit_a_word;
      assign count      = count_word[16 * j[0] +: 16];
      assign ref_word   = ref_rdata[j];
    end else begin : g_two
      assign count_word = j[0] ? fit_b_word : fit_a_word;
      assign count      = lane_count_odd ? count_word[31:16] : count_word[15:0];
      assign ref_word   = lane_ref_odd ? ref_rdata[2 * j + 1] : ref_rdata[2 * j];
    end

    fit_lane #(
      .FIT_LANES (FIT_LANES),
      .LANE      (2'(j))
    ) u_fit_lane (
      .clk        (gclk_fit),
      .rst_n      (rst_dp_n),
      .ref_word   (ref_word),
      .total      (lane_total[j]),
      .count      (count),
      .sample_sel (lane_sample),
      .acc_first  (lane_first),
      .sad_valid  (lane_sad_valid),
      .sad_shift  (lane_shift),
      .sad_pass   (lane_pass),
      .done       (lane_done[j]),
      .sad_a      (lane_sad_a[j]),
      .sad_b      (lane_sad_b[j]),
      .sad_c      (lane_sad_c[j]),
      .min_shift  (lane_min_shift[j]),
      .detector   (lane_detector[j])
    );
  end

  // RESULT
  logic        result_load;
  logic [63:0] result_word;
  logic [15:0] result_flags;
  logic        trip;
  logic        tx_start;
  logic        tx_done;

  fit_result #(
    .FIT_LANES (FIT_LANES)
  ) u_fit_result (
    .clk            (clk),
    .rst_n          (rst_dp_n),
    .lane_done      (lane_done),
    .lane_sad_a     (lane_sad_a),
    .lane_sad_b     (lane_sad_b),
    .lane_sad_c     (lane_sad_c),
    .lane_min_shift (lane_min_shift),
    .lane_detector  (lane_detector),
    .spot_total     (spot_total),
    .min_count      (min_count),
    .tol            (tol),
    .nmin           (nmin),
    .tx_start       (tx_start),
    .tx_done        (tx_done),
    .result_load    (result_load),
    .result_word    (result_word),
    .result_flags   (result_flags),
    .trip           (trip),
    .result_done    (result_done)
  );

  result_tx u_result_tx (
    .clk         (clk),
    .rst_n       (rst_dp_n),
    .rst_div_n   (rst_clk_n),
    .test_mode   (test_mode),
    .result_load (result_load),
    .result_word (result_word),
    .bist_run    (bist_run),
    .res_clk     (res_clk),
    .res_d       (res_d),
    .res_frame   (res_frame),
    .tx_start    (tx_start),
    .tx_done     (tx_done)
  );

  // RING
  logic        req_toggle;
  logic [42:0] req_frame;
  logic        ack_toggle;
  logic        ack_ok;
  logic [31:0] ack_data;
  logic        err_toggle;
  logic        bist_start;
  logic        bist_done;
  logic [7:0]  bist_fail;
  logic [7:0][10:0] bist_fail_addr;
  logic [15:0] bist_cycles;
  logic [3:0]  ring_ref_men;
  logic        ring_ref_wen;
  logic        ring_ref_ren;
  logic [8:0]  ring_ref_addr;
  logic [63:0] ring_ref_din;
  logic [63:0] ring_ref_bm;

  ring_link u_ring_link (
    .clk        (ring_clk_m),
    .rst_n      (rst_ring_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .req_toggle (req_toggle),
    .req_frame  (req_frame),
    .ack_toggle (ack_toggle),
    .ack_ok     (ack_ok),
    .ack_data   (ack_data),
    .err_toggle (err_toggle)
  );

  ring_regs #(
    .FIT_LANES (FIT_LANES)
  ) u_ring_regs (
    .clk              (clk),
    .rst_n            (rst_clk_n),
    .test_mode        (test_mode),
    .req_toggle       (req_toggle),
    .req_frame        (req_frame),
    .ack_toggle       (ack_toggle),
    .ack_ok           (ack_ok),
    .ack_data         (ack_data),
    .err_toggle       (err_toggle),
    .dp_en            (dp_en),
    .hold             (hold),
    .chan_en          (chan_en),
    .offset           (offset),
    .e_lo             (e_lo),
    .e_hi             (e_hi),
    .min_count        (min_count),
    .tol              (tol),
    .nmin             (nmin),
    .link_soft        (link_soft),
    .dp_soft          (dp_soft),
    .trip             (trip),
    .interlock        (interlock),
    .init_busy        (init_busy),
    .swap_pending     (swap_pending),
    .fit_busy         (fit_busy),
    .result_busy      (result_busy),
    .clearing         (clearing),
    .held             (held),
    .rf_locked        (rf_locked),
    .phase_valid      (phase_valid),
    .drop_pulse       (drop_pulse),
    .ovf_pulse        (ovf_pulse),
    .oos_pulse        (oos_pulse),
    .late_pulse       (late_pulse),
    .overrun_pulse    (overrun_pulse),
    .glitch_pulse     (glitch_pulse),
    .init_drop_pulse  (init_drop_pulse),
    .gate_drop_pulse  (gate_drop_pulse),
    .phase_drop_pulse (phase_drop_pulse),
    .hit_pulse        (hit_pulse),
    .spot_pulse       (spot_pulse),
    .rf_period        (period),
    .rf_recip         (recip),
    .spot_total       (spot_total),
    .result_word      (result_word),
    .result_flags     (result_flags),
    .bist_start       (bist_start),
    .bist_run         (bist_run),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_fail_addr   (bist_fail_addr),
    .bist_cycles      (bist_cycles),
    .ref_men          (ring_ref_men),
    .ref_wen          (ring_ref_wen),
    .ref_ren          (ring_ref_ren),
    .ref_addr         (ring_ref_addr),
    .ref_din          (ring_ref_din),
    .ref_bm           (ring_ref_bm),
    .ref_rdata        (ref_rdata),
    .hist_rd_req      (hist_rd_req),
    .hist_rd_addr     (hist_rd_addr),
    .hist_rd_ack      (hist_rd_ack),
    .hist_rd_ok       (hist_rd_ok),
    .hist_rd_data     (hist_rd_data)
  );

  // BIST
  logic        bist_clock_en;
  logic        bist_en;
  logic [8:0]  bist_addr;
  logic        bist_wen;
  logic        bist_ren;
  logic [31:0] bist_hist_din;
  logic [63:0] bist_ref_din;
  logic        bist_hist_a_men;
  logic        bist_hist_b_men;
  logic        bist_ref_men;

  assign bist_clock_en = bist_start || bist_run || !rst_clk_n;

  clock_gate u_bist_clock_gate (
    .clk     (clk),
    .en      (bist_clock_en),
    .scan_en (scan_en),
    .gclk    (gclk_bist)
  );

  mbist u_mbist (
    .clk             (gclk_bist),
    .rst_n           (rst_clk_n),
    .start           (bist_start),
    .run             (bist_run),
    .done            (bist_done),
    .fail            (bist_fail),
    .fail_addr       (bist_fail_addr),
    .cycles          (bist_cycles),
    .bist_en         (bist_en),
    .bist_addr       (bist_addr),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_hist_din   (bist_hist_din),
    .bist_ref_din    (bist_ref_din),
    .bist_hist_a_men (bist_hist_a_men),
    .bist_hist_b_men (bist_hist_b_men),
    .bist_ref_men    (bist_ref_men),
    .hist_a_rdata    (hm_a_rdata),
    .hist_b_rdata    (hm_b_rdata),
    .ref_rdata       (ref_rdata)
  );

  // REFERENCE PORT SELECT
  // The fit owns the reference macros while it runs, and the register map
  // refuses window accesses then, so only the controls and row are switched.
  logic [3:0] ref_men;
  logic       ref_wen;
  logic       ref_ren;
  logic [8:0] ref_addr;

  assign ref_men  = fit_busy ? ref_rd_en : ring_ref_men;
  assign ref_wen  = ring_ref_wen && !fit_busy;
  assign ref_ren  = ring_ref_ren || fit_busy;
  assign ref_addr = fit_busy ? ref_row : ring_ref_addr;

  // MEMORIES
  // Histogram macro h is u_hist_k_a (h = 2k) or u_hist_k_b (h = 2k + 1).
  sram_hist u_hist_0_a (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .scan_en     (scan_en),
    .a_men       (hm_a_men[0]),
    .a_wen       (hm_a_wen[0]),
    .a_ren       (hm_a_ren[0]),
    .a_addr      (hm_a_addr[0]),
    .a_din       (hm_a_din[0]),
    .a_bm        (hm_a_bm[0]),
    .b_men       (hm_b_men[0]),
    .b_wen       (hm_b_wen[0]),
    .b_ren       (hm_b_ren[0]),
    .b_addr      (hm_b_addr[0]),
    .b_din       (hm_b_din[0]),
    .b_bm        (hm_b_bm[0]),
    .bist_en     (bist_en),
    .a_bist_men  (bist_hist_a_men),
    .a_bist_wen  (bist_wen),
    .a_bist_ren  (bist_ren),
    .a_bist_addr (bist_addr),
    .a_bist_din  (bist_hist_din),
    .a_bist_bm   ({32{1'b1}}),
    .b_bist_men  (bist_hist_b_men),
    .b_bist_wen  (bist_wen),
    .b_bist_ren  (bist_ren),
    .b_bist_addr (bist_addr),
    .b_bist_din  (bist_hist_din),
    .b_bist_bm   ({32{1'b1}}),
    .a_rdata     (hm_a_rdata[0]),
    .b_rdata     (hm_b_rdata[0])
  );

  sram_hist u_hist_0_b (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .scan_en     (scan_en),
    .a_men       (hm_a_men[1]),
    .a_wen       (hm_a_wen[1]),
    .a_ren       (hm_a_ren[1]),
    .a_addr      (hm_a_addr[1]),
    .a_din       (hm_a_din[1]),
    .a_bm        (hm_a_bm[1]),
    .b_men       (hm_b_men[1]),
    .b_wen       (hm_b_wen[1]),
    .b_ren       (hm_b_ren[1]),
    .b_addr      (hm_b_addr[1]),
    .b_din       (hm_b_din[1]),
    .b_bm        (hm_b_bm[1]),
    .bist_en     (bist_en),
    .a_bist_men  (bist_hist_a_men),
    .a_bist_wen  (bist_wen),
    .a_bist_ren  (bist_ren),
    .a_bist_addr (bist_addr),
    .a_bist_din  (bist_hist_din),
    .a_bist_bm   ({32{1'b1}}),
    .b_bist_men  (bist_hist_b_men),
    .b_bist_wen  (bist_wen),
    .b_bist_ren  (bist_ren),
    .b_bist_addr (bist_addr),
    .b_bist_din  (bist_hist_din),
    .b_bist_bm   ({32{1'b1}}),
    .a_rdata     (hm_a_rdata[1]),
    .b_rdata     (hm_b_rdata[1])
  );

  sram_hist u_hist_1_a (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .scan_en     (scan_en),
    .a_men       (hm_a_men[2]),
    .a_wen       (hm_a_wen[2]),
    .a_ren       (hm_a_ren[2]),
    .a_addr      (hm_a_addr[2]),
    .a_din       (hm_a_din[2]),
    .a_bm        (hm_a_bm[2]),
    .b_men       (hm_b_men[2]),
    .b_wen       (hm_b_wen[2]),
    .b_ren       (hm_b_ren[2]),
    .b_addr      (hm_b_addr[2]),
    .b_din       (hm_b_din[2]),
    .b_bm        (hm_b_bm[2]),
    .bist_en     (bist_en),
    .a_bist_men  (bist_hist_a_men),
    .a_bist_wen  (bist_wen),
    .a_bist_ren  (bist_ren),
    .a_bist_addr (bist_addr),
    .a_bist_din  (bist_hist_din),
    .a_bist_bm   ({32{1'b1}}),
    .b_bist_men  (bist_hist_b_men),
    .b_bist_wen  (bist_wen),
    .b_bist_ren  (bist_ren),
    .b_bist_addr (bist_addr),
    .b_bist_din  (bist_hist_din),
    .b_bist_bm   ({32{1'b1}}),
    .a_rdata     (hm_a_rdata[2]),
    .b_rdata     (hm_b_rdata[2])
  );

  sram_hist u_hist_1_b (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .scan_en     (scan_en),
    .a_men       (hm_a_men[3]),
    .a_wen       (hm_a_wen[3]),
    .a_ren       (hm_a_ren[3]),
    .a_addr      (hm_a_addr[3]),
    .a_din       (hm_a_din[3]),
    .a_bm        (hm_a_bm[3]),
    .b_men       (hm_b_men[3]),
    .b_wen       (hm_b_wen[3]),
    .b_ren       (hm_b_ren[3]),
    .b_addr      (hm_b_addr[3]),
    .b_din       (hm_b_din[3]),
    .b_bm        (hm_b_bm[3]),
    .bist_en     (bist_en),
    .a_bist_men  (bist_hist_a_men),
    .a_bist_wen  (bist_wen),
    .a_bist_ren  (bist_ren),
    .a_bist_addr (bist_addr),
    .a_bist_din  (bist_hist_din),
    .a_bist_bm   ({32{1'b1}}),
    .b_bist_men  (bist_hist_b_men),
    .b_bist_wen  (bist_wen),
    .b_bist_ren  (bist_ren),
    .b_bist_addr (bist_addr),
    .b_bist_din  (bist_hist_din),
    .b_bist_bm   ({32{1'b1}}),
    .a_rdata     (hm_a_rdata[3]),
    .b_rdata     (hm_b_rdata[3])
  );

  sram_ref u_ref_0 (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .scan_en   (scan_en),
    .men       (ref_men[0]),
    .wen       (ref_wen),
    .ren       (ref_ren),
    .addr      (ref_addr),
    .din       (ring_ref_din),
    .bm        (ring_ref_bm),
    .bist_en   (bist_en),
    .bist_men  (bist_ref_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_ref_din),
    .bist_bm   ({64{1'b1}}),
    .rdata     (ref_rdata[0])
  );

  sram_ref u_ref_1 (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .scan_en   (scan_en),
    .men       (ref_men[1]),
    .wen       (ref_wen),
    .ren       (ref_ren),
    .addr      (ref_addr),
    .din       (ring_ref_din),
    .bm        (ring_ref_bm),
    .bist_en   (bist_en),
    .bist_men  (bist_ref_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_ref_din),
    .bist_bm   ({64{1'b1}}),
    .rdata     (ref_rdata[1])
  );

  sram_ref u_ref_2 (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .scan_en   (scan_en),
    .men       (ref_men[2]),
    .wen       (ref_wen),
    .ren       (ref_ren),
    .addr      (ref_addr),
    .din       (ring_ref_din),
    .bm        (ring_ref_bm),
    .bist_en   (bist_en),
    .bist_men  (bist_ref_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_ref_din),
    .bist_bm   ({64{1'b1}}),
    .rdata     (ref_rdata[2])
  );

  sram_ref u_ref_3 (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .scan_en   (scan_en),
    .men       (ref_men[3]),
    .wen       (ref_wen),
    .ren       (ref_ren),
    .addr      (ref_addr),
    .din       (ring_ref_din),
    .bm        (ring_ref_bm),
    .bist_en   (bist_en),
    .bist_men  (bist_ref_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_ref_din),
    .bist_bm   ({64{1'b1}}),
    .rdata     (ref_rdata[3])
  );

endmodule
