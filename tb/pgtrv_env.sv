package pgtrv_env_pkg;

  import pgtrv_model_pkg::*;
  import pgtrv_traffic_pkg::*;
  import pgtrv_ring_pkg::*;

  class pgtrv_env;

    localparam logic [31:0] KEY = 32'h5AC3_0000;

    // REGISTER ADDRESSES
    localparam logic [9:0] A_ID          = 10'h000;
    localparam logic [9:0] A_CTRL        = 10'h001;
    localparam logic [9:0] A_CHAN_EN     = 10'h002;
    localparam logic [9:0] A_STATUS      = 10'h003;
    localparam logic [9:0] A_FLAGS       = 10'h004;
    localparam logic [9:0] A_REF_STATE   = 10'h005;
    localparam logic [9:0] A_ARM         = 10'h006;
    localparam logic [9:0] A_SOFT_RESET  = 10'h007;
    localparam logic [9:0] A_BIST_CTRL   = 10'h008;
    localparam logic [9:0] A_MIN_COUNT   = 10'h009;
    localparam logic [9:0] A_ILK_CFG     = 10'h00A;
    localparam logic [9:0] A_DROP        = 10'h010;
    localparam logic [9:0] A_GATE_DROP   = 10'h019;
    localparam logic [9:0] A_PHASE_DROP  = 10'h01A;
    localparam logic [9:0] A_INIT_DROP   = 10'h01B;
    localparam logic [9:0] A_HIT_COUNT   = 10'h01C;
    localparam logic [9:0] A_GLITCH_CNT  = 10'h01D;
    localparam logic [9:0] A_SPOT_COUNT  = 10'h01E;
    localparam logic [9:0] A_OFFSET      = 10'h020;
    localparam logic [9:0] A_EWIN        = 10'h028;
    localparam logic [9:0] A_RF_PERIOD   = 10'h030;
    localparam logic [9:0] A_RF_RECIP    = 10'h031;
    localparam logic [9:0] A_SPOT_TOTAL  = 10'h038;
    localparam logic [9:0] A_RESULT_LO   = 10'h040;
    localparam logic [9:0] A_RESULT_HI   = 10'h041;
    localparam logic [9:0] A_RESULT_FLAGS = 10'h042;
    localparam logic [9:0] A_REF_ADDR    = 10'h050;
    localparam logic [9:0] A_REF_DATA    = 10'h051;
    localparam logic [9:0] A_HIST_ADDR   = 10'h052;
    localparam logic [9:0] A_HIST_DATA   = 10'h053;
    localparam logic [9:0] A_BIST_RESULT = 10'h060;
    localparam logic [9:0] A_BIST_CYCLES = 10'h061;
    localparam logic [9:0] A_BIST_FAIL   = 10'h068;

    // STATUS AND FLAG BITS
    localparam int S_INIT = 0, S_BIST_RUN = 6, S_ARMED = 10, S_INTERLOCK = 11;
    localparam int F_LINK_OVF = 0, F_OUT_OF_STEP = 1, F_LATE_SWAP = 2, F_OVERRUN = 3, F_RING_FRAME_ERR = 4;
    localparam int F_REF_CONFLICT = 5, F_HIST_CONFLICT = 6, F_KEY_ERR = 7, F_REFUSED = 8, F_RF_GLITCH = 9;
    localparam int F_INIT_DROP = 10;


    virtual pgtrv_pins vif;
    pgtrv_model  model;
    link_traffic traffic;
    ring_port    port;
    node_state   before_state;
    node_state   after_state;
    string       test_name;
    int unsigned seed;
    real         period_ns;
    int          errors;
    int          dut_hop;
    bit          judge;              // outputs are judged once the first reset has acted
    bit          armed_expect;
    bit          bist_running;
    bit          results_forbidden;
    int          fit_lanes;
    int          deadline_cycles;    // result deadline after the spot edge, 65,536 / FIT_LANES + 600
    int          worst_result_cycles;
    int          bist_cycles_figure;
    logic [31:0] shadow [1024];
    bit          shadow_valid [1024];
    int unsigned frozen_hist [8][256];
    int unsigned frozen_total [8];
    int          results_expected;
    int          results_checked;

    realtime     last_strobe;

    function new(virtual pgtrv_pins pins, ring_port ring, node_state upstream, node_state downstream, real clk_period);
      vif          = pins;
      port         = ring;
      before_state = upstream;
      after_state  = downstream;
      period_ns    = clk_period;
      model        = new();
      traffic      = new(model);
    endfunction



    // RUN ONE TEST
    task run(string name, int unsigned run_seed);
      errors              = 0;
      judge               = 0;
      pin_check_off       = 0;
      interlock_rose      = 0;
      interlock_fell      = 0;
      last_first_beat     = 0;
      last_last_beat      = 0;
      frame_rose          = 0;
      frame_fell          = 0;
      cut_allowed         = 0;
      cut_beats           = -1;
      last_result         = null;
      last_result_read    = 0;
      armed_expect        = 0;
      bist_running        = 0;
      results_forbidden   = 0;
      worst_result_cycles = 0;
      bist_cycles_figure  = 0;
      results_expected    = 0;
      results_checked     = 0;
      dut_hop             = 0;
      last_strobe         = 0;
      test_name           = name;
      seed                = run_seed;
      for (int i = 0; i < 1024; i++) begin
        shadow[i]       = 32'h0;
        shadow_valid[i] = 0;
      end
      traffic.stamp0 = longint'($urandom % 4194304) + 4194304;
      traffic.rf_x0  = real'(traffic.stamp0) + real'($urandom % 20000);
      note($sformatf("test %s seed %0d clk %f ns", test_name, seed, period_ns));

      case (test_name)
        "workload":    run_workload();
        "bist":        run_bist_test();
        "histogram":   run_histogram();
        "channels":    run_channels();
        "ring":        run_ring();
        "background":  run_background();
        "dense":       run_dense();
        "interlock":   run_interlock();
        "resets":      run_resets();
        "reset_sweep": run_reset_sweep();
        default:       fail({"unknown test ", test_name});
      endcase

      if (results_checked != results_expected)
        fail($sformatf("%0d results expected, %0d checked", results_expected, results_checked));
      if (seen_word.size() != 0)
        fail($sformatf("%0d result frames that no spot accounts for", seen_word.size()));
      if (vif.releases_timed == 0)
        fail("no release of rst_n was timed against res_clk");
      errors += port.mismatches + port.unexpected + port.rx_bad;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d checks failed", errors);
    endtask

    // POLLED WAITS ON BENCH OBJECTS
    task wait_sent(ring_txn t);
      while (!t.sent)
        @(posedge vif.ring_clk);
    endtask

    task wait_tx_done(ring_txn t);
      while (!t.tx_done)
        @(posedge vif.ring_clk);
    endtask

    task wait_slot();
      int unsigned s;
      s = traffic.slots;
      while (traffic.slots == s)
        #(1ns);
    endtask

    // CHECK REPORTING
    function void fail(string message);
      errors++;
      $display("CHECK FAILED t=%0t %s: %s", $realtime, test_name, message);
    endfunction

    function void note(string message);
      $display("[%0t] %s", $realtime, message);
    endfunction

    task wait_ns(real ns);
      #(ns * 1ns);
    endtask

    function int cycles_between(realtime a, realtime b);
      return int'($ceil((b - a) / (period_ns * 1ns)));
    endfunction

    function longint stamp_now();
      return traffic.stamp_at($realtime / 1ns);
    endfunction

    // RING ACCESS
    function ring_txn make_txn(logic [1:0] op, logic [9:0] a, logic [31:0] d);
      ring_txn t;
      t = new(4'(dut_hop), op, a, d);
      return t;
    endfunction

    task wait_txn(ring_txn t);
      int waited;
      waited = 0;
      while (!t.done) begin
        @(posedge vif.ring_clk);
        if (t.sent)
          waited++;
        if (waited > 60 * (4 + 2 * int'(vif.use_neighbours)) + 400) begin
          fail($sformatf("no ring response to %s (frame %012h)", t.what, t.frame()));
          return;
        end
      end
    endtask

    function ring_txn post_write(logic [9:0] a, logic [31:0] d, bit ok, string what);
      ring_txn t;
      t      = make_txn(OP_WRITE, a, d);
      t.what = what;
      t.expect_response(ok, 1, d, 32'hFFFF_FFFF);
      port.post(t);
      return t;
    endfunction

    function ring_txn post_read(logic [9:0] a, bit ok, string what);
      ring_txn t;
      t      = make_txn(OP_READ, a, 32'h0);
      t.what = what;
      t.expect_response(ok, !ok, 32'h0, 32'hFFFF_FFFF);
      port.post(t);
      return t;
    endfunction

    task drain_ring();
      int waited;
      waited = 0;
      while (port.busy()) begin
        @(posedge vif.ring_clk);
        waited++;
        if (waited > 100000) begin
          fail("ring never drained");
          return;
        end
      end
    endtask

    task reg_write(logic [9:0] a, logic [31:0] d, bit ok = 1, string what = "write");
      ring_txn t;
      t = post_write(a, d, ok, $sformatf("%s [%03h]=%08h", what, a, d));
      wait_txn(t);
      if (t.done && ok && t.resp_op() == OP_RESP) begin
        shadow[a]       = d;
        shadow_valid[a] = 1;
      end
    endtask

    task reg_read(logic [9:0] a, output logic [31:0] d, input bit ok = 1, input string what = "read");
      ring_txn t;
      t = post_read(a, ok, $sformatf("%s [%03h]", what, a));
      wait_txn(t);
      d = t.resp_data();
    endtask

    task reg_check(logic [9:0] a, logic [31:0] value, logic [31:0] mask, string what);
      logic [31:0] d;
      reg_read(a, d, 1, what);
      if (((d ^ value) & mask) != 0)
        fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, a, d, value, mask));
    endtask

    // ACCESS RESULT ONLY
    task reg_access(logic [1:0] op, logic [9:0] a, logic [31:0] d, bit ok, string what,
                              output logic [31:0] data);
      ring_txn t;
      if (op == OP_WRITE)
        t = post_write(a, d, ok, what);
      else
        t = post_read(a, ok, what);
      wait_txn(t);
      data = t.resp_data();
    endtask

    // reads sent back to back and checked once all have returned
    typedef struct {
      logic [9:0]  address;
      logic [31:0] value;
      logic [31:0] mask;
      string       what;
    } reg_expect_t;

    task reg_check_list(reg_expect_t rows[$]);
      ring_txn t [$];
      foreach (rows[i])
        t.push_back(post_read(rows[i].address, 1, rows[i].what));
      foreach (rows[i]) begin
        wait_txn(t[i]);
        if (((t[i].resp_data() ^ rows[i].value) & rows[i].mask) != 0)
          fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", rows[i].what,
                         rows[i].address, t[i].resp_data(), rows[i].value, rows[i].mask));
      end
    endtask

    task status_check(logic [31:0] value, logic [31:0] mask, string what);
      reg_check(A_STATUS, value, mask, {"STATUS ", what});
    endtask

    task flags_check(logic [31:0] must_set, logic [31:0] must_clear, string what);
      logic [31:0] f;
      reg_read(A_FLAGS, f, 1, "FLAGS");
      if ((f & must_set) != must_set)
        fail($sformatf("%s: FLAGS %08h lacks %08h", what, f, must_set));
      if ((f & must_clear & ~must_set) != 0)
        fail($sformatf("%s: FLAGS %08h has unexpected %08h", what, f, f & must_clear & ~must_set));
    endtask

    task flags_clear_all();
      reg_write(A_FLAGS, 32'h0000_07FF, 1, "clear FLAGS");
    endtask

    // INTERLOCK PIN
    function void check_interlock(string what);
      logic expect_pin;
      expect_pin = !armed_expect || bist_running;
      if (judge && vif.interlock !== expect_pin)
        fail($sformatf("%s: vif.interlock pin %b, expected %b (armed %b, BIST %b)", what, vif.interlock,
                       expect_pin, armed_expect, bist_running));
    endfunction

    // MODEL CONFIGURATION FROM A WRITE
    function void model_apply(logic [9:0] a, logic [31:0] d);
      model.process_until(stamp_now());
      if (a == A_CTRL)
        model.dp_en = d[0];
      else if (a == A_CHAN_EN)
        model.chan_en = d[7:0];
      else if (a == A_MIN_COUNT)
        model.min_count = d[23:0];
      else if (a == A_ILK_CFG) begin
        model.tol  = d[7:0];
        model.nmin = d[11:8];
      end else if (a >= A_OFFSET && a < A_OFFSET + 8)
        model.offset[a - A_OFFSET] = d[15:0];
      else if (a >= A_EWIN && a < A_EWIN + 8) begin
        model.ewin_lo[a - A_EWIN] = d[9:0];
        model.ewin_hi[a - A_EWIN] = d[25:16];
      end
    endfunction

    task config_write(logic [9:0] a, logic [31:0] d, string what = "config");
      reg_write(a, d, 1, what);
      model_apply(a, d);
    endtask


    // RESULT PORT
    logic [63:0] seen_word [$];
    realtime     seen_first [$];
    realtime     seen_last [$];
    logic        seen_pin_after [$];
    spot_result  expect_result [$];
    realtime     expect_strobe [$];
    realtime     expect_go [$];
    bit          expect_measure [$];
    string       expect_label [$];

    spot_result  last_result;
    string       last_result_label;
    bit          last_result_read;

    realtime     interlock_rose;       // last rising edge of the interlock pin
    realtime     interlock_fell;
    bit          pin_check_off;
    realtime     last_first_beat;
    realtime     last_last_beat;

    realtime     frame_rose;           // last edges of the res_frame pin
    realtime     frame_fell;
    bit          cut_allowed;          // a result frame may end early
    int          cut_beats;
    logic [63:0] cut_nibbles;

    function void result_arrived(logic [63:0] word, realtime first, realtime last, logic pin);
      seen_word.push_back(word);
      seen_first.push_back(first);
      seen_last.push_back(last);
      seen_pin_after.push_back(pin);
      match_results();
    endfunction

    function void result_cut(logic [63:0] nibbles, int beats);
      cut_beats   = beats;
      cut_nibbles = nibbles;
    endfunction

    function string bytes_text(logic [63:0] w);
      string s;
      s = "";
      for (int d = 7; d >= 0; d--)
        s = {s, $sformatf("%02h ", w[8 * d +: 8])};
      return s;
    endfunction

    function bit bytes_match(logic [63:0] seen, logic [63:0] expected, logic [7:0] ignore);
      for (int d = 0; d < 8; d++)
        if (!ignore[d] && seen[8 * d +: 8] !== expected[8 * d +: 8])
          return 0;
      return 1;
    endfunction

    function void match_results();
      spot_result r;
      realtime    ts;
      realtime    go;
      int         cycles;
      bit         at_arrival;
      while (expect_result.size() != 0 && seen_word.size() != 0) begin
        r          = expect_result.pop_front();
        ts         = expect_strobe.pop_front();
        go         = expect_go.pop_front();
        at_arrival = (seen_last[0] == $realtime) || ($realtime - seen_last[0] < 40ns);
        results_checked++;
        if (!bytes_match(seen_word[0], r.word, r.ignore)) begin
          fail($sformatf("%s: result %s, expected %s", expect_label[0], bytes_text(seen_word[0]),
                         bytes_text(r.word)));
          for (int d = 0; d < 8; d++)
            $display("    detector %0d total %0d minimum at %0d sad %0d %0d %0d", d, r.total[d],
                     r.min_shift[d], r.sad[d][(r.min_shift[d] > 0) ? r.min_shift[d] - 1 : 0],
                     r.sad[d][r.min_shift[d]], r.sad[d][(r.min_shift[d] < 31) ? r.min_shift[d] + 1 : 31]);
        end
        if (seen_first[0] < go)
          fail($sformatf("%s: first beat at %0t, before the swap could take place at %0t", expect_label[0],
                         seen_first[0], go));
        if (cycles_between(go, seen_last[0]) > deadline_cycles)
          fail($sformatf("%s: last beat %0d cycles after the swap could go, deadline %0d", expect_label[0],
                         cycles_between(go, seen_last[0]), deadline_cycles));
        if (expect_measure[0]) begin
          cycles = cycles_between(ts, seen_last[0]);
          if (cycles > worst_result_cycles)
            worst_result_cycles = cycles;
          note($sformatf("%s: result %s after %0d cycles", expect_label[0], bytes_text(seen_word[0]), cycles));
        end else if (go > ts) begin
          note($sformatf("%s: result %s, last beat %0d cycles after the swap could take place", expect_label[0],
                         bytes_text(seen_word[0]), cycles_between(go, seen_last[0])));
        end else begin
          note($sformatf("%s: result %s", expect_label[0], bytes_text(seen_word[0])));
        end
        last_first_beat   = seen_first[0];
        last_last_beat    = seen_last[0];
        last_result       = r;
        last_result_label = expect_label[0];
        last_result_read  = 0;
        if (r.trip && armed_expect && at_arrival && !pin_check_off &&
            (interlock_rose < seen_first[0] - 40ns || interlock_rose > seen_first[0] + 80ns))
          fail($sformatf("%s: interlock rose at %0t, the result's first beat at %0t", expect_label[0],
                         interlock_rose, seen_first[0]));
        if (r.trip)
          armed_expect = 0;
        if (at_arrival && !pin_check_off && seen_pin_after[0] !== (!armed_expect || bist_running))
          fail($sformatf("%s: vif.interlock %b after the result, expected %b (trip %b)", expect_label[0],
                         seen_pin_after[0], !armed_expect, r.trip));
        void'(seen_word.pop_front());
        void'(seen_first.pop_front());
        void'(seen_last.pop_front());
        void'(seen_pin_after.pop_front());
        void'(expect_measure.pop_front());
        void'(expect_label.pop_front());
      end
    endfunction

    // go is when the swap may take place, later than the strobe for a swap that waits
    function void push_expect(spot_result r, realtime ts, realtime go, bit measure, string label);
      expect_result.push_back(r);
      expect_strobe.push_back(ts);
      expect_go.push_back(go);
      expect_measure.push_back(measure);
      expect_label.push_back(label);
      results_expected++;
      match_results();
    endfunction

    // a result cut short is expected no longer
    function void drop_last_expect();
      void'(expect_result.pop_back());
      void'(expect_strobe.pop_back());
      void'(expect_go.pop_back());
      void'(expect_measure.pop_back());
      void'(expect_label.pop_back());
      results_expected--;
    endfunction

    // The result registers hold the last result once every expected one has left.
    // The wait ends at the latest deadline, plus the res_clk beat that ends a frame.
    task wait_results();
      realtime limit;
      limit = $realtime;
      foreach (expect_go[i])
        if (expect_go[i] + (deadline_cycles + 4) * period_ns * 1ns > limit)
          limit = expect_go[i] + (deadline_cycles + 4) * period_ns * 1ns;
      while ((expect_result.size() != 0) && $realtime < limit)
        wait_ns((limit - $realtime < 1us) ? (limit - $realtime) / 1ns : 1000.0);
      if (expect_result.size() != 0)
        fail($sformatf("%0d expected results never arrived", expect_result.size()));
      else if (last_result != null && !last_result_read) begin
        last_result_read = 1;
        check_result_registers(last_result, last_result_label);
      end
    endtask

    // SPOT STROBE

    // a strobe this long after the previous one never waits for its result and clear
    task wait_deadline();
      wait_until(last_strobe + deadline_cycles * period_ns * 1ns);
    endtask

    task strobe();
      vif.spot = 1'b1;
      last_strobe = $realtime;
      wait_ns(60.0);
      vif.spot = 1'b0;
    endtask

    // Reads the frozen totals, splits the model's hits at the swap and queues the result.
    task take_spot(realtime ts, bit measure, string label, bit relaxed = 0, logic [7:0] ignore = 8'h00,
                   realtime go = 0);
      ring_txn     t [8];
      int unsigned totals [8];
      longint      last_old;
      longint      first_new;
      longint      s_strobe;
      bit          ok;
      spot_result  r;
      for (int d = 0; d < 8; d++)
        t[d] = post_read(A_SPOT_TOTAL + 10'(d), 1, $sformatf("SPOT_TOTAL[%0d]", d));
      for (int d = 0; d < 8; d++) begin
        wait_txn(t[d]);
        totals[d] = t[d].resp_data() & 32'h00FF_FFFF;
      end
      s_strobe = traffic.stamp_at(ts / 1ns);
      model.process_until(relaxed ? stamp_now() - 64 * 3000 : s_strobe + 64 * 3000);
      ok = model.take_spot(1, totals, 0, ignore, frozen_hist, frozen_total, last_old, first_new);
      if (!ok) begin
        fail($sformatf("%s: no split of the merged hits gives the SPOT_TOTAL values", label));
        for (int d = 0; d < 8; d++)
          $display("    detector %0d SPOT_TOTAL %0d", d, totals[d]);
        ok = model.take_spot(0, totals, s_strobe, ignore, frozen_hist, frozen_total, last_old, first_new);
      end else if (!relaxed) begin
        if (last_old > s_strobe + 64 * 400)
          fail($sformatf("%s: a hit stamped %0d ns after the strobe counted in the old spot", label,
                         (last_old - s_strobe) / 64));
        if (first_new >= 0 && first_new < s_strobe - 64 * 2500)
          fail($sformatf("%s: a hit stamped %0d ns before the strobe counted in the new spot", label,
                         (s_strobe - first_new) / 64));
      end
      if ($test$plusargs("verbose"))
        for (int d = 0; d < 8; d++)
          $display("    %s detector %0d SPOT_TOTAL %0d model %0d", label, d, totals[d], frozen_total[d]);
      r = model.fit(frozen_hist, frozen_total);
      r.spot_index = model.spots;
      r.ignore     = ignore;
      push_expect(r, ts, (go > ts) ? go : ts, measure, label);
    endtask

    // RANDOM START AND CHIP RESET
    task power_up();
      judge              = 0;
      port.rx_hold       = 1;
      vif.rst_n              = 1'b1;
      vif.spot               = 1'b0;
      traffic.garbage       = 1;
      port.garbage       = 1;
      for (int i = 0; i < 40; i++) begin
        wait_ns(50.0 + real'($urandom % 50));
        vif.spot = 1'($urandom);
      end
      vif.spot  = 1'b0;
      chip_reset(1000.0, 1);
      port.rx_hold = 0;
      judge = 1;
    endtask

    // rst_n low for the given time with every clock running
    task chip_reset(real low_ns, bit garbage_during);
      vif.rst_n = 1'b0;
      if (!garbage_during) begin
        traffic.garbage = 0;
        port.garbage = 0;
      end
      wait_ns(low_ns);
      traffic.garbage = 0;
      port.garbage = 0;
      // released between clk edges, so that the start of res_clk is always timed
      @(negedge vif.clk);
      vif.rst_n        = 1'b1;
      armed_expect = 0;
      bist_running = 0;
      for (int i = 0; i < 1024; i++)
        shadow_valid[i] = 0;
      // the receiver needs 64 zeros after its reset ends
      repeat (70) @(posedge vif.ring_clk);
    endtask

    // IDENTITY AND RESET VALUES
    task check_identity();
      logic [31:0] id;
      int          lanes_built;
      reg_read(A_ID, id, 1, "ID");
      if (id[31:16] != 16'h5047 || id[15:8] != 8'h01)
        fail($sformatf("ID reads %08h", id));
      fit_lanes = id[7:0];
      if (fit_lanes != 4 && fit_lanes != 2)
        fail($sformatf("ID gives %0d fit lanes; the fit schedule covers 2 and 4", fit_lanes));
      if ($value$plusargs("fit_lanes=%d", lanes_built) && fit_lanes != lanes_built)
        fail($sformatf("ID gives %0d fit lanes, the chip was built with %0d", fit_lanes, lanes_built));
      deadline_cycles = 65536 / ((fit_lanes > 0) ? fit_lanes : 1) + 600;
    endtask

    // BIST
    task run_bist(bit measure, string label);
      ring_txn     start;
      ring_txn     poll [$];
      ring_txn     t;
      logic [31:0] r;
      realtime     t_start;
      realtime     t_end;
      bit          finished;
      int          polls;
      reg_expect_t rows [$];

      drain_ring();
      start = post_write(A_BIST_CTRL, KEY | 32'h1, 1, "BIST start");
      wait_sent(start);
      t_start = start.t_first_bit;
      finished = 0;
      polls    = 0;
      // keep two polls in flight so that the line never idles
      poll.push_back(post_read(A_BIST_RESULT, 1, "BIST_RESULT poll"));
      poll.push_back(post_read(A_BIST_RESULT, 1, "BIST_RESULT poll"));
      wait_txn(start);
      bist_running = 1;
      armed_expect = 0;
      model.log.delete();
      while (!finished) begin
        t = poll.pop_front();
        wait_txn(t);
        polls++;
        if (!t.done || polls > 400) begin
          fail("BIST never reported done");
          bist_running = 0;
          return;
        end
        r = t.resp_data();
        if (r[8]) begin
          finished = 1;
          t_end    = t.t_resp_end;
        end else begin
          if (!r[9] && polls > 2)
            fail($sformatf("BIST_RESULT %08h: neither running nor done", r));
          if (vif.interlock !== 1'b1)
            fail("vif.interlock low while BIST runs");
          poll.push_back(post_read(A_BIST_RESULT, 1, "BIST_RESULT poll"));
        end
      end
      drain_ring();
      bist_running = 0;
      if (r[7:0] != 8'h00)
        fail($sformatf("%s: BIST reports failing macros %02h", label, r[7:0]));
      if (r[9])
        fail($sformatf("%s: BIST_RESULT %08h still running after done", label, r));
      if (measure) begin
        bist_cycles_figure = cycles_between(t_start, t_end);
        note($sformatf("%s: BIST done %0d cycles after the start frame", label, bist_cycles_figure));
      end
      // 2 x 10 x 512 operations and two cycles of compare pipeline
      rows.push_back('{A_BIST_CYCLES, 32'd10242, 32'h0000_FFFF, "BIST_CYCLES"});
      for (int m = 0; m < 8; m++)
        rows.push_back('{A_BIST_FAIL + 10'(m), 32'h0, 32'h0000_07FF, $sformatf("BIST_FAIL[%0d]", m)});
      rows.push_back('{A_STATUS, 32'h0000_0080, 32'h0000_03C0, "STATUS after BIST"});
      reg_check_list(rows);
      for (int d = 0; d < 8; d++)
        for (int k = 0; k < 1024; k++)
          model.ref_mem[d][k] = 16'h0;
    endtask

    // REFERENCE SHAPES
    // Peak with a steep rise and a slower falloff, non-zero on [first, last].
    function void make_peak(output logic [15:0] samples[1024], input real centre, input real rise,
                            input real fall, input real background, output int first, output int last);
      real g [1024];
      real sum;
      real x;
      for (int k = 0; k < 1024; k++) begin
        x = real'(k) - centre;
        if (x < 0.0)
          g[k] = $exp(-0.5 * (x / rise) * (x / rise));
        else
          g[k] = $exp(-0.5 * (x / fall) * (x / fall));
        if (g[k] < 0.004)
          g[k] = 0.0;
      end
      sum = 0.0;
      for (int b = 0; b < 256; b++)
        sum += g[4 * b];
      first = 1024;
      last  = -1;
      for (int k = 0; k < 1024; k++) begin
        samples[k] = 16'(longint'($floor(65536.0 * (background / 256.0 + (1.0 - background) * g[k] / sum) + 0.5)));
        if (samples[k] != 0) begin
          if (k < first)
            first = k;
          last = k;
        end
      end
      first = first & ~1;
      last  = last | 1;
    endfunction

    // writes the words of [first, last] of a detector; the rest stays zero from BIST
    task load_reference(int det, logic [15:0] samples[1024], int first, int last);
      ring_txn t;
      int      address;
      address = (det << 9) | (first >> 1);
      t = post_write(A_REF_ADDR, 32'(address), 1, "REF_ADDR");
      for (int k = first; k <= last; k += 2) begin
        t = post_write(A_REF_DATA, {samples[k + 1], samples[k]}, 1, $sformatf("REF_DATA det %0d k %0d", det, k));
        model.ref_write(32'((det << 9) | (k >> 1)), {samples[k + 1], samples[k]});
      end
      traffic.set_shape(det, samples);
    endtask

    task load_peaks(real rise, real fall, bit drain = 1);
      logic [15:0] samples [1024];
      int          first;
      int          last;
      for (int d = 0; d < 8; d++) begin
        make_peak(samples, 200.0 + 90.0 * d + real'($urandom % 16), rise, fall, 0.0, first, last);
        load_reference(d, samples, first, last);
      end
      if (drain)
        drain_ring();
    endtask

    // TRAFFIC CONTROL
    task start_link();
      traffic.t0_ns       = $realtime / 1ns - 320.0;
      traffic.frame_index = 0;
      traffic.running     = 1;
    endtask

    task hits_on(real rate);
      for (int d = 0; d < 8; d++) begin
        traffic.det_on[d] = 1;
        traffic.rate[d]   = rate;
      end
    endtask

    task hits_off();
      for (int d = 0; d < 8; d++)
        traffic.det_on[d] = 0;
    endtask

    // common setup of window, offsets and thresholds
    task configure(bit random_delays);
      ring_txn t;
      for (int d = 0; d < 8; d++) begin
        traffic.delay[d] = random_delays ? int'($urandom % 3000) : 0;
        t = post_write(A_OFFSET + 10'(d), 32'(traffic.delay[d]), 1, "OFFSET");
        t = post_write(A_EWIN + 10'(d), {6'd0, 10'd990, 6'd0, 10'd30}, 1, "EWIN");
      end
      drain_ring();
      for (int d = 0; d < 8; d++) begin
        model_apply(A_OFFSET + 10'(d), 32'(traffic.delay[d]));
        model_apply(A_EWIN + 10'(d), {6'd0, 10'd990, 6'd0, 10'd30});
        shadow[A_OFFSET + d] = 32'(traffic.delay[d]);
        shadow_valid[A_OFFSET + d] = 1;
        shadow[A_EWIN + d] = {6'd0, 10'd990, 6'd0, 10'd30};
        shadow_valid[A_EWIN + d] = 1;
      end
    endtask

    // lock the tracker on RF words before any hit is sent
    task lock_rf();
      wait_ns(3500.0);
      model.process_until(stamp_now() - 64 * 1500);
      if (!model.tracker.active_valid)
        fail("model tracker has no phase after 3.5 us of RF");
      status_check(32'h0000_3000, 32'h0000_3000, "RF locked with a valid phase");
    endtask

    task arm(bit ok, string what);
      reg_write(A_ARM, KEY | 32'h1, ok, what);
      if (ok)
        armed_expect = 1;
      wait_ns(200.0);
      check_interlock(what);
    endtask

    // standard start: random state, reset, identity, BIST, configuration, references, RF lock
    task standard_start(bit with_bist, real rise, real fall, bit random_delays);
      power_up();
      check_identity();
      status_check(32'h0000_0800, 32'h0000_3FFF, "after reset");
      check_interlock("after reset");
      if (with_bist)
        run_bist(0, "BIST");
      configure(random_delays);
      if (rise > 0.0)
        load_peaks(rise, fall);
      start_link();
      lock_rf();
    endtask

    // COUNTER ACCOUNTING
    // The link stays silent while the counters are read, so that they stand still.
    task check_counters(bit exact, string what);
      logic [31:0] v;
      bit          was_silent;
      int unsigned spare;
      was_silent     = traffic.silent;
      traffic.silent = 1;
      wait_ns(2000.0);
      model.process_until(stamp_now() - 64 * 20000);
      model.process_issuable();
      spare = model.both_drop + model.poison_hits;
      reg_read(A_HIT_COUNT, v, 1, "HIT_COUNT");
      if (v < model.hit_count || v > model.hit_count + model.uncertain_hits)
        fail($sformatf("%s: HIT_COUNT %0d, model %0d (+%0d uncertain)", what, v, model.hit_count,
                       model.uncertain_hits));
      // the uncertain hits are behind us, so the count is exact from here on
      model.hit_count      = v;
      model.uncertain_hits = 0;
      reg_read(A_GATE_DROP, v, 1, "GATE_DROP");
      if (exact && (v < model.gate_drop || v > model.gate_drop + spare))
        fail($sformatf("%s: GATE_DROP %0d, model %0d (+%0d uncertain)", what, v, model.gate_drop, spare));
      reg_read(A_PHASE_DROP, v, 1, "PHASE_DROP");
      if (exact && (v < model.phase_drop || v > model.phase_drop + spare))
        fail($sformatf("%s: PHASE_DROP %0d, model %0d (+%0d uncertain)", what, v, model.phase_drop, spare));
      for (int c = 0; c < 9; c++) begin
        reg_read(A_DROP + 10'(c), v, 1, $sformatf("DROP[%0d]", c));
        if (v != model.drop[c])
          fail($sformatf("%s: DROP[%0d] %0d, model %0d", what, c, v, model.drop[c]));
      end
      reg_read(A_FLAGS, v, 1, "FLAGS");
      if (v[F_LINK_OVF])
        fail($sformatf("%s: a leaf queue overflowed (FLAGS %08h)", what, v));
      traffic.silent = was_silent;
    endtask

    // fit of every hit the model holds for the running spot, which it leaves in place
    function spot_result preview_fit();
      int unsigned hist [8][256];
      int unsigned total [8];
      for (int d = 0; d < 8; d++) begin
        total[d] = 0;
        for (int b = 0; b < 256; b++)
          hist[d][b] = 0;
      end
      foreach (model.log[i]) begin
        hist[model.log[i].det][model.log[i].bin] = sat_inc(hist[model.log[i].det][model.log[i].bin], COUNT_MAX);
        total[model.log[i].det] = sat_inc(total[model.log[i].det], TOTAL_MAX);
      end
      return model.fit(hist, total);
    endfunction

    // delta8 of a valid detector from its result byte and raw minimum
    function int vertex_offset(spot_result r, int det);
      return 8 * (16 - r.min_shift[det]) - int'($signed(r.word[8 * det +: 8]));
    endfunction

    // lets the model catch up with everything the chip has issued by now
    task settle_model();
      wait_ns(3000.0);
      model.process_until(stamp_now() - 64 * 2000);
    endtask

    // every hit sent is histogrammed or counted as dropped
    task check_accounting(string what);
      logic [31:0] hits;
      logic [31:0] gate;
      logic [31:0] phase;
      logic [31:0] init;
      longint      sent;
      longint      counted;
      hits_off();
      settle_model();
      reg_read(A_HIT_COUNT, hits, 1, "HIT_COUNT");
      reg_read(A_GATE_DROP, gate, 1, "GATE_DROP");
      reg_read(A_PHASE_DROP, phase, 1, "PHASE_DROP");
      reg_read(A_INIT_DROP, init, 1, "INIT_DROP_CNT");
      sent    = traffic.hits_sent;
      counted = longint'(hits) + gate + phase + init + model.disabled_hits + model.dropped_hits +
                model.unqueued_hits;
      note($sformatf("%s: %0d hits sent: %0d histogrammed, %0d outside the window, %0d without phase, %0d in a clear, %0d with the datapath off, %0d out of step, %0d on disabled channels",
                     what, sent, hits, gate, phase, init, model.disabled_hits, model.dropped_hits,
                     model.unqueued_hits));
      if (counted < sent || counted > sent + model.both_drop)
        fail($sformatf("%s: %0d hits sent but %0d accounted for", what, sent, counted));
      if (hits != model.hit_count)
        fail($sformatf("%s: HIT_COUNT %0d, model %0d", what, hits, model.hit_count));
    endtask


    // UNCERTAIN WINDOWS
    // Around a reset or a configuration change the fate of a hit depends on cycle timing.
    // Hits sent then carry energy 1023 (outside every window), and RF reports no
    // crossing where words may be lost, so the model stays exact afterwards.
    task quiet_begin(bit rf_too);
      traffic.poison = 1;
      if (rf_too)
        traffic.rf_quiet = 1;
      wait_ns(1600.0);
      model.process_until(stamp_now() - 64 * 200);
    endtask

    task quiet_end(real hold_ns);
      wait_ns(hold_ns);
      traffic.rf_quiet = 0;
      traffic.poison   = 0;
    endtask

    task wait_until(realtime t);
      if (t > $realtime)
        #(t - $realtime);
    endtask

    task set_shifts(real spread);
      for (int d = 0; d < 8; d++)
        traffic.shift_q[d] = (urand() * 2.0 - 1.0) * spread;
    endtask

    task datapath_on(logic [31:0] ctrl);
      config_write(A_CTRL, ctrl, "CTRL");
    endtask

    task check_spacing_cover(int least);
      for (int h = 0; h < 2; h++)
        for (int g = 1; g <= 4; g++) begin
          note($sformatf("hits to one word %0d cycles apart, %s half: %0d", g, h ? "same" : "other",
                         model.spacing[h][g]));
          if (model.spacing[h][g] < least)
            fail($sformatf("only %0d hits to one word %0d apart in the %s half", model.spacing[h][g], g,
                           h ? "same" : "other"));
        end
    endtask

    // reads every non-zero word of the frozen histogram through HIST_DATA
    task check_frozen_words(string what, bit ok, int first = 0, int last = 1023);
      ring_txn     t [$];
      int          address [$];
      logic [31:0] expected;
      int          a;
      int          next_address;
      next_address = -1;
      for (a = first; a <= last; a++) begin
        if (model.hist_word(frozen_hist, a) == 0)
          continue;
        if (a != next_address)
          void'(post_write(A_HIST_ADDR, 32'(a), 1, "HIST_ADDR"));
        t.push_back(post_read(A_HIST_DATA, ok, $sformatf("%s HIST_DATA %03h", what, a)));
        address.push_back(a);
        next_address = (a + 1) % 1024;
      end
      foreach (t[i]) begin
        wait_txn(t[i]);
        if (!ok)
          continue;
        expected = model.hist_word(frozen_hist, address[i]);
        if (t[i].resp_data() !== expected)
          fail($sformatf("%s: HIST_DATA %03h reads %08h, expected %08h", what, address[i], t[i].resp_data(),
                         expected));
      end
      note($sformatf("%s: %0d non-zero histogram words read", what, t.size()));
    endtask

    task check_result_registers(spot_result r, string what);
      logic [63:0] byte_mask;
      reg_expect_t rows [$];
      for (int d = 0; d < 8; d++)
        byte_mask[8 * d +: 8] = r.ignore[d] ? 8'h00 : 8'hFF;
      rows.push_back('{A_RESULT_LO, r.word[31:0], byte_mask[31:0], {what, " RESULT_LO"}});
      rows.push_back('{A_RESULT_HI, r.word[63:32], byte_mask[63:32], {what, " RESULT_HI"}});
      rows.push_back('{A_RESULT_FLAGS, {16'h0, r.flags}, {16'h0, ~r.ignore, ~r.ignore}, {what, " RESULT_FLAGS"}});
      reg_check_list(rows);
    endtask

    // RF_PERIOD and RF_RECIP against the model when the period is constant
    task check_tracker_registers(string what);
      model.process_until(stamp_now() - 64 * 1000);
      reg_check(A_RF_PERIOD, model.tracker.period, 32'h000F_FFFF, {what, " RF_PERIOD"});
      reg_check(A_RF_RECIP, model.tracker.recip_active, 32'h00FF_FFFF, {what, " RF_RECIP"});
    endtask

    // WRITES DURING A FIT
    task timed_config_write(logic [9:0] a, logic [31:0] d, string what, output realtime acts);
      ring_txn t;
      t = post_write(a, d, 1, what);
      wait_txn(t);
      shadow[a]       = d;
      shadow_valid[a] = 1;
      model_apply(a, d);
      acts = t.t_first_bit - 30ns + 5100ns;
    endtask

    // A write acts about five microseconds after it is posted. Detectors 0, 1, 4 and 5
    // are formed in the first half of the fit with either lane count, and 2, 3, 6
    // and 7 in the last quarter.
    task min_count_in_fit(spot_result r, realtime swap, logic [31:0] value, string label);
      int      fit_cycles;
      int      cycle;
      realtime acts;
      fit_cycles = 65536 / fit_lanes;
      wait_until(swap + (fit_cycles * 5 / 8) * period_ns * 1ns - 5200ns);
      timed_config_write(A_MIN_COUNT, value, $sformatf("MIN_COUNT %0d in the fit", value), acts);
      cycle = cycles_between(swap, acts);
      if (cycle < fit_cycles / 2 + 200 || cycle > fit_cycles * 3 / 4 - 200)
        fail($sformatf("%s: MIN_COUNT written %0d cycles into the fit, outside the pairs 1/5 and 2/6", label, cycle));
      for (int d = 0; d < 8; d++)
        if (d % 4 >= 2)
          model.judge(r, d, value, model.tol);
      model.count_trip(r, model.nmin);
      note($sformatf("%s: MIN_COUNT %0d from %0d cycles into the fit", label, value, cycle));
    endtask

    // WORKLOAD
    // All lanes at full rate. Spot 1 is strobed during the fit of spot 0 and waits,
    // and spot 2 comes as early after that wait as the result deadline
    // (65,536 / FIT_LANES + 600 cycles from the swap) allows. MIN_COUNT changes in
    // the middle of the first two fits, between the detector pairs 1/5 and 2/6.
    task run_workload();
      realtime     first;
      realtime     go;
      realtime     swap;
      real         interval;
      int          spots;
      logic [31:0] v;
      spot_result  r;
      spots             = 3;
      traffic.rf_jitter = 2;
      standard_start(1, 0.0, 0.0, 1);
      $display("FIGURE fit_lanes %0d", fit_lanes);
      config_write(A_ILK_CFG, 32'h0000_0250, "ILK_CFG NMIN 2 TOL 80");
      datapath_on(32'h1);
      set_shifts(5.0);

      // The first spot's hits arrive while the references load (about 1.1 ms), and
      // REF_STATE waits for the last reference word.
      load_peaks(5.0, 11.0, 0);
      hits_on(1.0);
      interval = real'(deadline_cycles) * period_ns;
      first    = $realtime + interval * 1ns;
      reg_write(A_REF_STATE, 32'h1, 1, "REF_STATE");
      arm(1, "arm");
      if (first < $realtime)
        first = $realtime;

      // spot 0, with a MIN_COUNT above every spot total for its detectors 2, 3, 6 and 7
      wait_until(first);
      strobe();
      take_spot(last_strobe, 1, "spot 0");
      r = expect_result[expect_result.size() - 1];
      status_check(32'h0000_000C, 32'h0000_001E, "spot 0 fit");
      set_shifts(5.0);
      check_interlock("spot 0");
      reg_read(A_FLAGS, v, 1, "FLAGS");
      if (v[F_LATE_SWAP] || v[F_OVERRUN] || v[F_LINK_OVF] || v[F_OUT_OF_STEP])
        fail($sformatf("FLAGS %08h during the workload", v));
      min_count_in_fit(r, last_strobe, 32'd65536, "spot 0");

      // spot 1 during the fit, so its swap waits for the result and the clear
      wait_until(last_strobe + (65536 / fit_lanes * 7 / 8) * period_ns * 1ns);
      strobe();
      status_check(32'h0000_000E, 32'h0000_001E, "spot 1 waits in the fit");
      // one crossing word with a count of 63 in the last spot
      traffic.rf_bad_count = 1;
      check_interlock("spot 1");
      flags_check(32'h1 << F_LATE_SWAP, (32'h1 << F_OVERRUN) | (32'h1 << F_LINK_OVF) | (32'h1 << F_OUT_OF_STEP),
                  "strobe during the fit");
      reg_write(A_FLAGS, 32'h1 << F_LATE_SWAP, 1, "clear LATE_SWAP");
      wait_results();
      // The last beat leaves two cycles before the receiver takes it, and the clear
      // of 256 cycles follows, so the swap comes no earlier than this.
      go = last_last_beat + 254 * period_ns * 1ns;
      wait_until(go + 3us);
      take_spot(last_strobe, 0, "spot 1, strobed during the fit of spot 0", 1, 8'h00, go);
      r = expect_result[expect_result.size() - 1];
      set_shifts(5.0);
      min_count_in_fit(r, go, 32'h100, "spot 1");

      // spot 2 just after the deadline counted from the swap of spot 1
      swap = go + 24 * period_ns * 1ns;
      wait_until(swap + deadline_cycles * period_ns * 1ns);
      strobe();
      take_spot(last_strobe, 1, "spot 2, a deadline after the delayed swap");
      status_check(32'h0000_000C, 32'h0000_001E, "spot 2 fit");
      check_interlock("spot 2");
      reg_read(A_FLAGS, v, 1, "FLAGS");
      if (v[F_LATE_SWAP] || v[F_OVERRUN] || v[F_LINK_OVF] || v[F_OUT_OF_STEP])
        fail($sformatf("FLAGS %08h after a strobe a deadline after the swap", v));
      check_accounting("workload");
      check_counters(1, "workload");
      reg_check(A_SPOT_COUNT, spots, 32'h0000_FFFF, "SPOT_COUNT");
      settle_model();
      reg_check(A_GLITCH_CNT, model.tracker.glitches, 32'h0000_FFFF, "GLITCH_CNT");
      flags_check(32'h1 << F_RF_GLITCH, 32'h0000_00FF, "workload");
      wait_results();
      $display("FIGURE result_cycles %0d", worst_result_cycles);
      if (worst_result_cycles > deadline_cycles)
        fail($sformatf("result after %0d cycles, deadline %0d", worst_result_cycles, deadline_cycles));
    endtask

    // BIST AND ITS EXCLUSION OF THE DATAPATH (R7)
    task run_bist_test();
      ring_txn     t [$];
      ring_txn     start;
      ring_txn     poll;
      logic [31:0] v;
      logic [31:0] s;
      bit          finished;
      int          polls;
      results_forbidden = 1;
      power_up();
      check_identity();
      run_bist(1, "BIST");
      $display("FIGURE bist_cycles %0d", bist_cycles_figure);

      // memories read back zero
      reg_write(A_HIST_ADDR, 32'h0000_03FE, 1, "HIST_ADDR");
      for (int i = 0; i < 4; i++)
        reg_check(A_HIST_DATA, 32'h0, 32'hFFFF_FFFF, "HIST_DATA after BIST");
      reg_check(A_HIST_ADDR, 32'h0000_0002, 32'h0000_03FF, "HIST_ADDR wraps");
      reg_write(A_REF_ADDR, 32'h0000_0FFF, 1, "REF_ADDR");
      for (int i = 0; i < 3; i++)
        reg_check(A_REF_DATA, 32'h0, 32'hFFFF_FFFF, "REF_DATA after BIST");
      reg_check(A_REF_ADDR, 32'h0000_0002, 32'h0000_0FFF, "REF_ADDR wraps");

      // a loaded reference is marked valid and armed before the second run
      reg_write(A_REF_ADDR, 32'h0000_0100, 1, "REF_ADDR");
      reg_write(A_REF_DATA, 32'h1234_5678, 1, "REF_DATA");
      reg_write(A_REF_STATE, 32'h1, 1, "REF_STATE");
      arm(1, "arm before BIST");

      // second run with every forbidden request while it runs
      flags_clear_all();
      start = post_write(A_BIST_CTRL, KEY | 32'h1, 1, "BIST start");
      t.push_back(post_write(A_CTRL, 32'h1, 0, "CTRL.DP_EN during BIST"));
      t.push_back(post_write(A_REF_DATA, 32'hABCD_0001, 0, "REF_DATA write during BIST"));
      t.push_back(post_read(A_REF_DATA, 0, "REF_DATA read during BIST"));
      t.push_back(post_read(A_HIST_DATA, 0, "HIST_DATA read during BIST"));
      t.push_back(post_write(A_ARM, KEY | 32'h1, 0, "ARM during BIST"));
      t.push_back(post_write(A_BIST_CTRL, KEY | 32'h1, 0, "BIST start during BIST"));
      wait_txn(start);
      bist_running = 1;
      armed_expect = 0;
      wait_ns(500.0);
      check_interlock("BIST start");
      strobe();
      foreach (t[i]) begin
        wait_txn(t[i]);
        check_interlock(t[i].what);
      end
      reg_read(A_STATUS, s, 1, "STATUS during BIST");
      if (!s[S_BIST_RUN] || s[S_ARMED] || !s[S_INTERLOCK])
        fail($sformatf("STATUS %08h during BIST", s));
      finished = 0;
      polls    = 0;
      while (!finished && polls < 100) begin
        reg_read(A_BIST_RESULT, v, 1, "BIST_RESULT");
        polls++;
        finished = v[8];
        if (!finished)
          check_interlock("BIST running");
      end
      bist_running = 0;
      if (!finished)
        fail("second BIST never finished");
      if (v[7:0] != 0)
        fail($sformatf("second BIST reports failing macros %02h", v[7:0]));
      wait_ns(200.0);
      check_interlock("after BIST");

      // nothing of the refused requests took effect
      reg_check(A_CTRL, 32'h0, 32'h0000_0003, "CTRL after BIST");
      reg_check(A_SPOT_COUNT, 32'h0, 32'h0000_FFFF, "SPOT_COUNT after a strobe during BIST");
      status_check(32'h0000_0080, 32'h0000_07C0, "after the second BIST");
      flags_check((32'h1 << F_REFUSED), 32'h0000_001F, "refusals during BIST");
      reg_write(A_REF_ADDR, 32'h0000_0100, 1, "REF_ADDR");
      reg_check(A_REF_DATA, 32'h0, 32'hFFFF_FFFF, "reference cleared by BIST");

      // arming needs the references marked loaded again
      arm(0, "arm after BIST with REF_VALID low");
      reg_write(A_REF_STATE, 32'h1, 1, "REF_STATE");
      arm(1, "arm after REF_STATE");
      reg_check(A_ARM, 32'h1, 32'h1, "ARM reads ARMED");
      config_write(A_CTRL, 32'h1, "CTRL.DP_EN");
      reg_write(A_BIST_CTRL, KEY | 32'h1, 0, "BIST start with the datapath enabled");
      reg_write(A_BIST_CTRL, 32'h0000_0001, 0, "BIST start without key");
      flags_check((32'h1 << F_KEY_ERR) | (32'h1 << F_REFUSED), 32'h0, "key error");
      check_interlock("end");
    endtask

    // HISTOGRAM READ-MODIFY-WRITE AND THE FROZEN BUFFER (R1, R3 hold, windows)
    task run_histogram();
      realtime     t1;
      realtime     t_release;
      realtime     t_predict;
      int          latency;
      logic [31:0] v;
      ring_txn     t;
      traffic.rf_period = 603.78125;
      traffic.rf_jitter = 0;
      standard_start(1, 4.0, 6.0, 0);
      reg_write(A_REF_STATE, 32'h1, 1, "REF_STATE");

      // hits with the datapath off are discarded without a count, also outside the window
      traffic.e_lo = 1;
      traffic.e_hi = 1023;
      hits_on(1.0);
      wait_ns(20000.0);
      hits_off();
      settle_model();
      traffic.e_lo = 20;
      traffic.e_hi = 1010;
      reg_check(A_HIT_COUNT, 32'h0, 32'hFFFF_FFFF, "HIT_COUNT with the datapath off");
      reg_check(A_GATE_DROP, 32'h0, 32'hFFFF, "GATE_DROP with the datapath off");
      reg_check(A_PHASE_DROP, 32'h0, 32'hFFFF, "PHASE_DROP with the datapath off");
      datapath_on(32'h3);
      traffic.cluster = 1;
      hits_on(1.0);
      wait_ns(60000.0);
      hits_off();
      wait_ns(2000.0);

      // spot 1 held: read the frozen words during the fit and after the result
      strobe();
      t1 = last_strobe;
      take_spot(t1, 1, "held spot");
      status_check(32'h0000_000C, 32'h0000_001F, "during the fit");
      check_spacing_cover(3);
      t = post_read(A_REF_DATA, 0, "REF_DATA read during the fit");
      t = post_write(A_REF_DATA, 32'h0, 0, "REF_DATA write during the fit");
      drain_ring();
      check_frozen_words("during the fit", 1);
      flags_check((32'h1 << F_REF_CONFLICT) | (32'h1 << F_REFUSED), 32'h0000_005F, "REF_DATA during the fit");
      traffic.cluster = 0;
      hits_on(1.0);
      wait_results();
      latency = worst_result_cycles;
      status_check(32'h0000_0020, 32'h0000_003F, "held");
      check_frozen_words("held", 1);

      // Strobes while held wait and merge, even a deadline or more after the swap of
      // the held spot, which swapped within 20 cycles of its strobe.
      flags_clear_all();
      strobe();
      if (cycles_between(t1 + 20 * period_ns * 1ns, last_strobe) < deadline_cycles)
        fail($sformatf("strobe under HOLD only %0d cycles after the held swap", cycles_between(t1, last_strobe)));
      note($sformatf("strobe under HOLD %0d cycles after the held swap", cycles_between(t1, last_strobe)));
      t1 = last_strobe;
      wait_ns(3000.0);
      strobe();
      wait_ns(3000.0);
      status_check(32'h0000_0022, 32'h0000_0022, "swap waits for the hold");
      flags_check((32'h1 << F_LATE_SWAP) | (32'h1 << F_OVERRUN), 32'h0000_0077, "late and merged strobes");
      config_write(A_CTRL, 32'h1, "release HOLD");
      t_release = $realtime;
      wait_ns(3000.0);
      // the held buffer is cleared in 256 cycles before the waiting swap goes ahead
      take_spot(t1, 0, "late spot", 1, 8'h00, t_release + 256 * period_ns * 1ns);
      wait_results();

      // a HIST_DATA read inside the clear that follows a result is refused
      wait_ns(20000.0);
      strobe();
      t1 = last_strobe;
      take_spot(t1, 1, "spot before the clear");
      drain_ring();
      t_predict = t1 + (latency + 120) * period_ns * 1ns;
      wait_until(t_predict - 5400ns);
      t = post_read(A_HIST_DATA, 0, "HIST_DATA inside the clear");
      wait_txn(t);
      wait_results();
      flags_check(32'h1 << F_HIST_CONFLICT, 32'h0, "HIST_DATA during the clear");
      t = post_read(A_HIST_DATA, 1, "HIST_DATA of the cleared buffer");
      t.expect_response(1, 1, 32'h0, 32'hFFFF_FFFF);
      wait_txn(t);
      check_counters(1, "histogram");
      check_tracker_registers("constant RF period");
      check_accounting("histogram");
    endtask

    // CHANNELS: LAGGING, STUCK AND DISABLED (R4), SKEWS AT THE WINDOW EDGE
    task pause_link(real ns);
      hits_off();
      wait_ns(2000.0);
      traffic.silent = 1;
      wait_ns(ns);
    endtask

    task resume_link();
      traffic.silent = 0;
      wait_ns(4000.0);
    endtask

    task run_channels();
      logic [31:0] v;
      standard_start(1, 5.0, 10.0, 0);
      reg_write(A_REF_STATE, 32'h1, 1, "REF_STATE");

      // R4: detector 3 2 us behind, lane 1 of detector 5 stuck at zero, detector 6 disabled
      pause_link(2000.0);
      traffic.skew[3]       = -128000;
      traffic.stuck_lane[5] = 1;
      config_write(A_CHAN_EN, 32'h0000_00BF, "CHAN_EN without 6");
      resume_link();
      datapath_on(32'h1);
      hits_on(1.0);
      traffic.cut_next = 17;
      wait_ns(140000.0);
      strobe();
      take_spot(last_strobe, 0, "lagging, stuck and disabled channels");
      check_counters(1, "R4");
      flags_check(32'h1 << F_OUT_OF_STEP, 32'h1 << F_LINK_OVF, "R4");

      // The next two phases start while the fit runs, and the previous result is
      // waited for just ahead of their strobes.
      // RF at 320k+100 ns, detector 0 at 320k and 320k+160, its partner at 320k-530 and 320k-490
      pause_link(4000.0);
      traffic.skew[3]       = 0;
      traffic.stuck_lane[5] = -1;
      config_write(A_CHAN_EN, 32'h0000_00FF, "CHAN_EN all");
      traffic.rf_fixed        = 1;
      traffic.rf_fixed_rel    = 6400;
      traffic.fixed[0]        = 1;
      traffic.fixed_rel[0][0] = 0;
      traffic.fixed_rel[0][1] = 10240;
      traffic.fixed[1]        = 1;
      traffic.fixed_rel[1][0] = -33920;
      traffic.fixed_rel[1][1] = -31360;
      resume_link();
      flags_clear_all();
      hits_on(1.0);
      wait_ns(140000.0);
      wait_deadline();
      wait_results();
      strobe();
      take_spot(last_strobe, 0, "partner 630 ns behind RF");
      check_counters(1, "partner 630 ns behind RF");
      flags_check(32'h0, (32'h1 << F_LINK_OVF) | (32'h1 << F_OUT_OF_STEP), "partner 630 ns behind RF");

      // detector 2 600 ns ahead of RF in every frame, its partner 3 600 ns behind
      pause_link(4000.0);
      traffic.rf_fixed_rel    = 0;
      traffic.fixed[0]        = 0;
      traffic.fixed[1]        = 0;
      traffic.fixed[2]        = 1;
      traffic.fixed_rel[2][0] = 37760;
      traffic.fixed_rel[2][1] = 38400;
      traffic.fixed[3]        = 1;
      traffic.fixed_rel[3][0] = -39040;
      traffic.fixed_rel[3][1] = -38400;
      resume_link();
      flags_clear_all();
      hits_on(1.0);
      wait_ns(140000.0);
      wait_deadline();
      wait_results();
      strobe();
      hits_off();     // the next spot holds only the next phase's hits
      take_spot(last_strobe, 0, "partners 600 ns either side of RF");
      // RF words leave the merger close together here, and many wait for the divider
      check_tracker_registers("partners 600 ns either side of RF");
      check_counters(1, "partners 600 ns either side of RF");
      flags_check(32'h0, (32'h1 << F_LINK_OVF) | (32'h1 << F_OUT_OF_STEP), "partners 600 ns either side of RF");
      // HOLD set during a fit would hold that fit's buffer
      wait_results();

      // Every detector 300 ns behind an RF lane with 8 counts of jitter, so that an RF
      // word issued ahead of older hits moves their bins by up to 7. A longer lag would
      // take words out of step against crossings late in the frame. First the upper quad
      // is disabled and one pair of the held histogram is read back, then one channel of
      // each pair is enabled.
      pause_link(4000.0);
      traffic.fixed[2]  = 0;
      traffic.fixed[3]  = 0;
      traffic.rf_fixed  = 0;
      traffic.rf_jitter = 8;
      for (int d = 0; d < 8; d++)
        traffic.skew[d] = -19200;
      config_write(A_CHAN_EN, 32'h0000_000F, "CHAN_EN lower quad");
      datapath_on(32'h3);
      resume_link();
      hits_on(1.0);
      wait_ns(60000.0);
      strobe();
      take_spot(last_strobe, 0, "upper quad disabled, detectors 300 ns behind RF");
      wait_results();
      check_frozen_words("upper quad disabled, detectors 0 and 1", 1, 0, 255);
      config_write(A_CTRL, 32'h1, "release HOLD");

      pause_link(4000.0);
      config_write(A_CHAN_EN, 32'h0000_0055, "CHAN_EN one of each pair");
      resume_link();
      hits_on(1.0);
      wait_ns(60000.0);
      strobe();
      take_spot(last_strobe, 0, "one channel of each pair, detectors 300 ns behind RF");
      check_counters(1, "disabled channels behind RF");
      flags_check(32'h0, (32'h1 << F_LINK_OVF) | (32'h1 << F_OUT_OF_STEP), "disabled channels behind RF");
      wait_results();

      // RF alone: after a datapath reset the tracker must lock on RF words that no
      // detector holds back
      pause_link(2000.0);
      config_write(A_CHAN_EN, 32'h0000_0000, "CHAN_EN none");
      traffic.rf_quiet = 1;
      resume_link();
      reg_write(A_SOFT_RESET, KEY | 32'h2, 1, "datapath reset with RF alone");
      model.process_until(stamp_now());
      model.dp_reset();
      traffic.rf_quiet = 0;
      wait_ns(8000.0);
      status_check(32'h0000_3000, 32'h0000_3000, "RF alone: locked with a valid phase");
      traffic.rf_quiet = 1;
      wait_ns(2000.0);
      check_tracker_registers("RF alone");
      traffic.rf_quiet = 0;
      check_accounting("channels");
    endtask

    // RING: HOPS AND NEIGHBOURS (R9), FRAMING SLIPS IN MID-LOAD (R6), REFUSALS
    typedef struct {
      logic [9:0]  address;
      logic [31:0] reset_value;
      logic [31:0] mask;
    } reg_reset_t;

    task check_reset_values();
      reg_reset_t table_rows [$];
      ring_txn    t [$];
      table_rows.push_back('{A_CTRL, 32'h0, 32'h3});
      table_rows.push_back('{A_CHAN_EN, 32'hFF, 32'hFF});
      table_rows.push_back('{A_FLAGS, 32'h0, 32'h7FF});
      table_rows.push_back('{A_REF_STATE, 32'h0, 32'h1});
      table_rows.push_back('{A_ARM, 32'h0, 32'h1});
      table_rows.push_back('{A_SOFT_RESET, 32'h0, 32'hFFFF_FFFF});
      table_rows.push_back('{A_BIST_CTRL, 32'h0, 32'hFFFF_FFFF});
      table_rows.push_back('{A_MIN_COUNT, 32'h100, 32'hFF_FFFF});
      table_rows.push_back('{A_ILK_CFG, 32'h110, 32'hFFF});
      for (int c = 0; c < 9; c++)
        table_rows.push_back('{A_DROP + 10'(c), 32'h0, 32'hFFFF});
      table_rows.push_back('{A_GATE_DROP, 32'h0, 32'hFFFF});
      table_rows.push_back('{A_PHASE_DROP, 32'h0, 32'hFFFF});
      table_rows.push_back('{A_INIT_DROP, 32'h0, 32'hFFFF});
      table_rows.push_back('{A_HIT_COUNT, 32'h0, 32'hFFFF_FFFF});
      table_rows.push_back('{A_GLITCH_CNT, 32'h0, 32'hFFFF});
      table_rows.push_back('{A_SPOT_COUNT, 32'h0, 32'hFFFF});
      for (int d = 0; d < 8; d++) begin
        table_rows.push_back('{A_OFFSET + 10'(d), 32'h0, 32'hFFFF});
        table_rows.push_back('{A_EWIN + 10'(d), 32'h03FF_0001, 32'h03FF_03FF});
        table_rows.push_back('{A_SPOT_TOTAL + 10'(d), 32'h0, 32'hFF_FFFF});
      end
      table_rows.push_back('{A_RF_PERIOD, 32'h0, 32'hF_FFFF});
      table_rows.push_back('{A_RF_RECIP, 32'h0, 32'hFF_FFFF});
      table_rows.push_back('{A_RESULT_LO, 32'h0, 32'hFFFF_FFFF});
      table_rows.push_back('{A_RESULT_HI, 32'h0, 32'hFFFF_FFFF});
      table_rows.push_back('{A_RESULT_FLAGS, 32'h0, 32'hFFFF});
      table_rows.push_back('{A_REF_ADDR, 32'h0, 32'hFFF});
      table_rows.push_back('{A_HIST_ADDR, 32'h0, 32'h3FF});
      table_rows.push_back('{A_BIST_RESULT, 32'h0, 32'h3FF});
      table_rows.push_back('{A_BIST_CYCLES, 32'h0, 32'hFFFF});
      for (int m = 0; m < 8; m++)
        table_rows.push_back('{A_BIST_FAIL + 10'(m), 32'h0, 32'h7FF});
      foreach (table_rows[i])
        t.push_back(post_read(table_rows[i].address, 1, $sformatf("reset value %03h", table_rows[i].address)));
      foreach (t[i]) begin
        wait_txn(t[i]);
        if (((t[i].resp_data() ^ table_rows[i].reset_value) & table_rows[i].mask) != 0)
          fail($sformatf("register %03h reads %08h after reset, expected %08h", table_rows[i].address,
                         t[i].resp_data(), table_rows[i].reset_value));
      end
    endtask

    // every writable field holds what was written, and nothing else changed
    task check_shadow(string what);
      ring_txn t [$];
      int      address [$];
      for (int a = 0; a < 1024; a++) begin
        if (!shadow_valid[a] || a == A_FLAGS || a == A_REF_DATA || a == A_ARM || a == A_SOFT_RESET ||
            a == A_BIST_CTRL || a == A_REF_ADDR || a == A_HIST_ADDR)
          continue;
        t.push_back(post_read(10'(a), 1, $sformatf("%s %03h", what, a)));
        address.push_back(a);
      end
      foreach (t[i]) begin
        wait_txn(t[i]);
        if (t[i].resp_data() !== shadow[address[i]])
          fail($sformatf("%s: register %03h reads %08h, last written %08h", what, address[i], t[i].resp_data(),
                         shadow[address[i]]));
      end
    endtask

    task ring_raw(logic [3:0] hop, logic [1:0] op, logic [9:0] a, logic [31:0] d,
                            logic [47:0] expect_frame, string what, output ring_txn t);
      t = new(hop, op, a, d);
      t.what         = what;
      t.check        = 1;
      t.expect_frame = expect_frame;
      t.expect_mask  = 48'hFFFF_FFFF_FFFF;
      port.post(t);
      wait_txn(t);
    endtask

    // one reference load with a corrupted frame in it
    task corrupted_load(int kind, int bad_index, int position, int count, logic [11:0] first_address);
      logic [31:0] data [$];
      ring_txn     t;
      int          answered;
      logic [47:0] f;
      for (int i = 0; i < count; i++)
        data.push_back($urandom);
      reg_write(A_REF_ADDR, 32'(first_address), 1, "REF_ADDR");
      drain_ring();
      port.in_order = 0;
      port.loose_frames.delete();
      for (int i = 0; i < count; i++) begin
        t = make_txn(OP_WRITE, A_REF_DATA, data[i]);
        if (i == bad_index) begin
          t.corrupt     = kind;
          t.corrupt_pos = position;
        end
        port.post(t);
      end
      while (port.send_queue.size() != 0)
        @(posedge vif.ring_clk);
      repeat (200) @(posedge vif.ring_clk);
      port.in_order = 1;

      // responses only for the frames before the bad one, in order
      answered = port.loose_frames.size();
      if (answered != bad_index)
        fail($sformatf("load with corruption %0d at frame %0d: %0d responses", kind, bad_index, answered));
      foreach (port.loose_frames[i]) begin
        f = port.loose_frames[i];
        if (i >= count || f !== {4'd0, OP_RESP, A_REF_DATA, data[i]})
          fail($sformatf("load response %0d is %012h", i, f));
      end
      flags_check(32'h1 << F_RING_FRAME_ERR, 32'h0, "after the corrupted frame");
      flags_clear_all();
      reg_check(A_REF_ADDR, 32'(first_address) + 32'(bad_index), 32'hFFF, "REF_ADDR after the slip");

      // the host repeats the lost frames
      for (int i = bad_index; i < count; i++)
        void'(post_write(A_REF_DATA, data[i], 1, "REF_DATA again"));
      drain_ring();
      for (int i = 0; i < count; i++)
        model.ref_write(32'(first_address) + 32'(i), data[i]);

      // every word as intended
      reg_write(A_REF_ADDR, 32'(first_address), 1, "REF_ADDR");
      begin
        ring_txn r [$];
        for (int i = 0; i < count; i++)
          r.push_back(post_read(A_REF_DATA, 1, "REF_DATA read back"));
        foreach (r[i]) begin
          wait_txn(r[i]);
          if (r[i].resp_data() !== data[i])
            fail($sformatf("reference word %03h reads %08h, loaded %08h", first_address + 12'(i),
                           r[i].resp_data(), data[i]));
        end
      end
    endtask

    task run_ring();
      ring_txn     t;
      logic [31:0] v;
      realtime     sampled;
      int          latency;
      power_up();
      check_identity();
      check_reset_values();

      // field widths
      config_write(A_MIN_COUNT, 32'hFFFF_FFFF, "MIN_COUNT all ones");
      reg_check(A_MIN_COUNT, 32'h00FF_FFFF, 32'h00FF_FFFF, "MIN_COUNT width");
      config_write(A_ILK_CFG, 32'hFFFF_FFFF, "ILK_CFG all ones");
      reg_check(A_ILK_CFG, 32'h0000_0FFF, 32'h0000_0FFF, "ILK_CFG width");
      config_write(A_OFFSET + 10'd7, 32'hFFFF_FFFF, "OFFSET all ones");
      reg_check(A_OFFSET + 10'd7, 32'h0000_FFFF, 32'h0000_FFFF, "OFFSET width");
      config_write(A_EWIN + 10'd7, 32'hFFFF_FFFF, "EWIN all ones");
      reg_check(A_EWIN + 10'd7, 32'h03FF_03FF, 32'h03FF_03FF, "EWIN width");
      config_write(A_MIN_COUNT, 32'h100, "MIN_COUNT");
      config_write(A_ILK_CFG, 32'h110, "ILK_CFG");
      config_write(A_OFFSET + 10'd7, 32'h0, "OFFSET");
      config_write(A_EWIN + 10'd7, 32'h03FF_0001, "EWIN");

      // refusals
      flags_clear_all();
      reg_write(A_ID, 32'h1, 0, "write to ID");
      reg_write(A_STATUS, 32'h1, 0, "write to STATUS");
      reg_write(A_HIT_COUNT, 32'h1, 0, "write to HIT_COUNT");
      reg_write(10'h3FF, 32'h1, 0, "write to an unmapped address");
      reg_access(OP_READ, 10'h3FE, 32'h0, 0, "read of an unmapped address", v);
      flags_check(32'h1 << F_REFUSED, 32'h1 << F_KEY_ERR, "unmapped and read-only");
      flags_clear_all();
      flags_check(32'h0, 32'h0000_07FF, "cleared by writing ones");
      reg_write(A_ARM, 32'h0000_0001, 0, "ARM without key");
      reg_write(A_SOFT_RESET, 32'h0000_0003, 0, "SOFT_RESET without key");
      reg_write(A_BIST_CTRL, 32'h0000_0001, 0, "BIST_CTRL without key");
      reg_write(A_ARM, KEY | 32'h1, 0, "ARM with REF_VALID low");
      flags_check((32'h1 << F_KEY_ERR) | (32'h1 << F_REFUSED), 32'h0, "keys");
      reg_check(A_ARM, 32'h0, 32'h1, "ARM reads ARMED");
      reg_check(A_SOFT_RESET, 32'h0, 32'hFFFF_FFFF, "SOFT_RESET reads zero");
      reg_check(A_BIST_CTRL, 32'h0, 32'hFFFF_FFFF, "BIST_CTRL reads zero");
      check_interlock("refusals");

      // forwarding delay of the device alone
      ring_raw(4'd0, OP_READ, A_ID, 32'h0, {4'd0, OP_RESP, A_ID, 32'h5047_0100 | 32'(fit_lanes)}, "ID direct", t);
      sampled = t.t_first_bit - 30ns + 100ns;
      latency = int'((t.t_resp_start - sampled) / 100ns);
      if (latency != 55)
        fail($sformatf("the device returns a frame %0d ring cycles after its start bit, expected 55", latency));

      // R9: a chip before and one after the device
      drain_ring();
      repeat (200) @(posedge vif.ring_clk);
      vif.use_neighbours = 1;
      dut_hop        = 1;
      repeat (10) @(posedge vif.ring_clk);
      ring_raw(4'd1, OP_READ, A_ID, 32'h0, {4'd0, OP_RESP, A_ID, 32'h5047_0100 | 32'(fit_lanes)}, "ID at hop 1", t);
      sampled = t.t_first_bit - 30ns + 100ns;
      latency = int'((t.t_resp_start - sampled) / 100ns);
      if (latency != 3 * 55)
        fail($sformatf("three chips return a frame after %0d ring cycles, expected 165", latency));
      ring_raw(4'd0, OP_WRITE, A_OFFSET, 32'h0000_1111, {4'd0, OP_RESP, A_OFFSET, 32'h0000_1111},
               "write at hop 0 to the chip before", t);
      ring_raw(4'd2, OP_WRITE, A_OFFSET + 10'd1, 32'h0000_2222, {4'd0, OP_RESP, A_OFFSET + 10'd1, 32'h0000_2222},
               "write at hop 2 to the chip after", t);
      ring_raw(4'd3, OP_WRITE, A_OFFSET + 10'd3, 32'h0000_3333, {4'd0, OP_WRITE, A_OFFSET + 10'd3, 32'h0000_3333},
               "write at hop 3 beyond the ring", t);
      ring_raw(4'd15, OP_WRITE, A_OFFSET + 10'd2, 32'h0000_4444, {4'd15, OP_WRITE, A_OFFSET + 10'd2, 32'h0000_4444},
               "broadcast write", t);
      ring_raw(4'd15, OP_READ, A_OFFSET + 10'd2, 32'h0000_0000, {4'd15, OP_READ, A_OFFSET + 10'd2, 32'h0000_0000},
               "broadcast read", t);
      ring_raw(4'd0, OP_RESP, A_OFFSET + 10'd4, 32'h0000_5555, {4'd0, OP_RESP, A_OFFSET + 10'd4, 32'h0000_5555},
               "response passing", t);
      ring_raw(4'd6, OP_ERROR, A_OFFSET + 10'd5, 32'h0000_6666, {4'd6, OP_ERROR, A_OFFSET + 10'd5, 32'h0000_6666},
               "error response passing", t);
      ring_raw(4'd1, OP_WRITE, A_ID, 32'h0000_0001, {4'd0, OP_ERROR, A_ID, 32'h0000_0001},
               "refused write at hop 1", t);
      ring_raw(4'd1, OP_WRITE, A_OFFSET + 10'd6, 32'h0000_7777, {4'd0, OP_RESP, A_OFFSET + 10'd6, 32'h0000_7777},
               "write at hop 1", t);
      reg_check(A_OFFSET, 32'h0, 32'hFFFF, "OFFSET[0] untouched by the chip before");
      reg_check(A_OFFSET + 10'd1, 32'h0, 32'hFFFF, "OFFSET[1] untouched by the chip after");
      reg_check(A_OFFSET + 10'd2, 32'h4444, 32'hFFFF, "OFFSET[2] from the broadcast");
      reg_check(A_OFFSET + 10'd3, 32'h0, 32'hFFFF, "OFFSET[3] untouched beyond the ring");
      reg_check(A_OFFSET + 10'd6, 32'h7777, 32'hFFFF, "OFFSET[6] at hop 1");
      if (before_state.regs[A_OFFSET] != 32'h1111 || before_state.regs[A_OFFSET + 2] != 32'h4444)
        fail("chip before the device missed its write or the broadcast");
      if (after_state.regs[A_OFFSET + 1] != 32'h2222 || after_state.regs[A_OFFSET + 2] != 32'h4444)
        fail("chip after the device missed its write or the broadcast");
      if (after_state.writes != 2 || before_state.writes != 2)
        fail($sformatf("neighbours executed %0d and %0d writes, expected 2 each", before_state.writes,
                       after_state.writes));
      if (before_state.frame_errors != 0 || after_state.frame_errors != 0)
        fail("neighbours saw frame errors");
      drain_ring();
      repeat (200) @(posedge vif.ring_clk);
      vif.use_neighbours = 0;
      dut_hop        = 0;
      repeat (10) @(posedge vif.ring_clk);
      for (int d = 0; d < 8; d++)
        config_write(A_OFFSET + 10'(d), 32'h0, "OFFSET");

      // R6 in mid-load, with the link and datapath running
      run_bist(0, "BIST");
      configure(0);
      start_link();
      lock_rf();
      datapath_on(32'h1);
      hits_on(0.5);
      corrupted_load(CORRUPT_FLIP, 12, 30, 30, 12'h010);
      corrupted_load(CORRUPT_DROP, 9, 20, 30, 12'h210);
      corrupted_load(CORRUPT_STOP, 5, 0, 20, 12'h410);
      corrupted_load(CORRUPT_FLIP, 3, 3, 12, 12'h610);
      check_shadow("after the slips");
      strobe();
      take_spot(last_strobe, 0, "spot after ring resynchronization");
      check_counters(1, "ring");
      wait_results();
    endtask

    // HIGH FLAT BACKGROUND AND WRAPPED REFERENCE (R8)
    task run_background();
      logic [15:0] samples [1024];
      int          first;
      int          last;
      real         shifts [$];
      spot_result  r;
      int          expected;
      int          got;
      real         interval;
      traffic.rf_period = 603.78125;
      standard_start(1, 0.0, 0.0, 0);
      // the reference already holds the flat 70%, so the hits follow it as it stands
      traffic.stratified    = 1;
      traffic.background[0] = 0.0;
      datapath_on(32'h1);
      // About 2,800 hits a spot at two a frame: below 2,700 the counts are too coarse for
      // the fit to come within 3 of the true shift even on ideal histograms.
      shifts = '{-5.0, -1.0, 0.0, 2.0, 5.0};
      interval = 2800.0 * 160.0;
      if (interval < real'(deadline_cycles) * period_ns)
        interval = real'(deadline_cycles) * period_ns;
      traffic.rate[0]    = 1.0;
      traffic.shift_q[0] = shifts[0];

      // The first spot collects its hits while the 512 words load, which takes 2.6 ms,
      // and REF_STATE waits for the last of them.
      make_peak(samples, 480.0, 6.0, 14.0, 0.7, first, last);
      load_reference(0, samples, 0, 1023);
      traffic.det_on[0] = 1;
      reg_write(A_REF_STATE, 32'h1, 1, "REF_STATE");
      for (int i = 0; i < shifts.size(); i++) begin
        if (i > 0)
          wait_until(last_strobe + interval * 1ns);
        strobe();
        if (i + 1 < shifts.size())
          traffic.shift_q[0] = shifts[i + 1];
        take_spot(last_strobe, 0, $sformatf("background, shift %0.1f", shifts[i]));
        r        = expect_result[expect_result.size() - 1];
        expected = int'(8.0 * shifts[i]);
        got      = int'($signed(r.word[7:0]));
        note($sformatf("shift %0.1f quarter-bins: model result %0d, ideal %0d", shifts[i], got, expected));
        if (got - expected > 3 || expected - got > 3)
          fail($sformatf("wrapped reference: shift %0.1f gives %0d, ideal %0d", shifts[i], got, expected));
      end
      check_counters(1, "background");
      wait_results();
    endtask

    // DENSE SPOT: SCALED REFERENCE ABOVE 2^14, READS ACROSS THE SWAP
    // Every detector has a narrow reference with a sample of 65,535 and collects
    // about 17,000 hits, so that the scaled reference exceeds 2^14 where the
    // sample meets the peak. A train of HIST_DATA reads of one peak word runs
    // across the swap, and HOLD keeps the fitted buffer readable after it.
    task run_dense();
      logic [15:0] samples [1024];
      int          centre;
      int          peak_word;
      ring_txn     reads [$];
      logic [31:0] expected;
      logic [31:0] word;
      int          old_reads;
      int          new_reads;
      traffic.rf_period = 603.78125;
      standard_start(1, 0.0, 0.0, 0);
      for (int d = 0; d < 8; d++) begin
        centre = 96 + 112 * d;
        for (int k = 0; k < 1024; k++)
          samples[k] = 16'd0;
        samples[centre - 2] = 16'd9000;
        samples[centre - 1] = 16'd41000;
        samples[centre]     = 16'd65535;
        samples[centre + 1] = 16'd52000;
        samples[centre + 2] = 16'd12000;
        load_reference(d, samples, centre - 2, centre + 3);
      end
      drain_ring();
      reg_write(A_REF_STATE, 32'h1, 1, "REF_STATE");
      datapath_on(32'h3);
      set_shifts(3.0);
      hits_on(1.0);
      while (traffic.hits_sent < 8 * 17600)
        wait_ns(10000.0);

      // detectors 2 and 3 at the peak bin of detector 2
      peak_word = 256 + (96 + 112 * 2) / 4;
      for (int i = 0; i < 16; i++) begin
        void'(post_write(A_HIST_ADDR, 32'(peak_word), 1, "HIST_ADDR"));
        reads.push_back(post_read(A_HIST_DATA, 1, $sformatf("HIST_DATA %03h across the swap", peak_word)));
      end
      wait_sent(reads[7]);
      strobe();
      take_spot(last_strobe, 0, "dense spot");
      for (int d = 0; d < 8; d++)
        if (frozen_total[d] < 16385)
          fail($sformatf("dense spot: detector %0d has %0d hits, too few to reach 2^14", d, frozen_total[d]));

      // the frozen word reads zero before the swap and the spot's counts after it
      expected = model.hist_word(frozen_hist, peak_word);
      old_reads = 0;
      new_reads = 0;
      foreach (reads[i]) begin
        wait_txn(reads[i]);
        word = reads[i].resp_data();
        if (word === expected && expected != 0)
          new_reads++;
        else if (word === 32'h0 && new_reads == 0)
          old_reads++;
        else
          fail($sformatf("HIST_DATA read %0d across the swap: %08h, expected 0 before the swap or %08h after it",
                         i, word, expected));
      end
      note($sformatf("HIST_DATA across the swap: %0d reads before it, %0d after", old_reads, new_reads));
      if (old_reads == 0 || new_reads == 0)
        fail("the HIST_DATA reads do not straddle the swap");

      check_accounting("dense spot");
      check_counters(1, "dense spot");
      wait_results();
      check_frozen_words("dense spot", 1);
      config_write(A_CTRL, 32'h1, "release HOLD");
    endtask

    // CLOCK GRID
    // Hits stay off around the strobes below, so that a swap never waits for a drain
    // and every step from the strobe to the trip is a fixed number of clk cycles. The
    // strobes sit in the middle of a clk cycle of one res_clk phase, and the ring
    // writes act on clk edges that the grid predicts.
    realtime beat_grid;       // a rising edge of res_clk, which rises with clk
    realtime clk_step;        // clk period as simulated, after rounding to the time precision
    int      write_edges;     // clk edges from the sampling of a stop bit to the write taking effect
    realtime strobe_to_beat;  // strobe to the first beat leaving, for a strobe on the grid
    int      beat_to_trip;    // first beat to the interlock rising, in clk cycles
    realtime beat_to_sample;  // first beat leaving to the receiver sampling it

    task measure_clock();
      realtime first;
      @(posedge vif.res_clk);
      first = $realtime;
      repeat (100) @(posedge vif.res_clk);
      beat_grid = $realtime;
      clk_step  = (beat_grid - first) / 200.0;
    endtask

    function realtime clk_edge(longint n);
      return beat_grid + n * clk_step;
    endfunction

    // first rising clk edge strictly after t
    function longint edge_after(realtime t);
      return longint'($floor((t - beat_grid) / clk_step + 1.0e-6)) + 1;
    endfunction

    function longint edge_at(realtime t);
      return longint'($floor((t - beat_grid) / clk_step + 0.5));
    endfunction

    function bit same_time(realtime a, realtime b);
      return (a - b < 0.002ns) && (b - a < 0.002ns);
    endfunction

    // the ring samples the stop bit 50 edges after the start bit
    function realtime write_acts(realtime first_bit);
      return clk_edge(edge_after(first_bit - 30ns + 100ns + 5000ns) + write_edges);
    endfunction

    // The earliest ring edge from 'from' whose write acts 'lead' clk cycles after a
    // rising edge of res_clk, where the first beat of a result can leave.
    task plan_write(realtime from, int lead, output realtime send_edge, output realtime beat);
      @(posedge vif.ring_clk);
      send_edge = $realtime + 100ns * $ceil((from - $realtime) / 100ns);
      forever begin
        beat = write_acts(send_edge + 30ns) - lead * clk_step;
        if (edge_at(beat) % 2 == 0)
          break;
        send_edge += 100ns;
      end
    endtask

    task strobe_quiet(realtime ts, string label, bit hits_after, bit measure = 0);
      wait_until(ts - 5us);
      hits_off();
      wait_until(ts);
      results_forbidden = 0;
      strobe();
      wait_ns(2000.0);
      if (hits_after)
        hits_on(1.0);
      take_spot(ts, measure, label);
    endtask

    task send_planned(realtime send_edge, logic [9:0] a, logic [31:0] d, string what, output ring_txn t);
      wait_until(send_edge - 50ns);
      t = post_write(a, d, 1, what);
      wait_until(send_edge + 31ns);
      if (!same_time(t.t_first_bit, send_edge + 30ns))
        fail($sformatf("%s: start bit at %0t, planned for %0t", what, t.t_first_bit, send_edge + 30ns));
    endtask

    // INTERLOCK
    // An ARM write that acts 'late' cycles after the trip; the trip must always
    // raise the interlock, and only an ARM write in a later cycle may lower it again.
    task trip_meets_arm(int late);
      realtime     send_edge;
      realtime     beat;
      realtime     trip;
      realtime     acts;
      ring_txn     t;
      logic [31:0] v;
      plan_write($realtime + strobe_to_beat + 20us, beat_to_trip + late, send_edge, beat);
      trip = beat + beat_to_trip * clk_step;
      acts = trip + late * clk_step;
      pin_check_off = 1;
      strobe_quiet(beat - strobe_to_beat, $sformatf("ARM write %0d cycles after the trip", late), 1);
      send_planned(send_edge, A_ARM, KEY | 32'h1, "ARM near the trip", t);
      wait_txn(t);
      wait_results();
      pin_check_off = 0;
      if (!same_time(frame_rose, beat) || !same_time(interlock_rose, trip))
        fail($sformatf("ARM %0d cycles after the trip: first beat at %0t and trip at %0t, planned for %0t and %0t",
                       late, frame_rose, interlock_rose, beat, trip));
      reg_read(A_STATUS, v, 1, "STATUS");
      armed_expect = v[S_ARMED];
      if (late > 0 && (!v[S_ARMED] || !same_time(interlock_fell, acts)))
        fail($sformatf("ARM %0d cycles after the trip: ARMED %b, interlock fell at %0t, expected armed at %0t",
                       late, v[S_ARMED], interlock_fell, acts));
      if (late <= 0 && (v[S_ARMED] || interlock_fell > trip))
        fail($sformatf("ARM %0d cycles after the trip: ARMED %b, interlock fell at %0t, trip at %0t", late,
                       v[S_ARMED], interlock_fell, trip));
      if (v[S_ARMED])
        note($sformatf("ARM write acts %0d cycles after the trip, armed after it", late));
      else
        note($sformatf("ARM write acts %0d cycles after the trip, disarmed", late));
      check_interlock("trip against ARM");
      if (!armed_expect)
        arm(1, "re-arm");
    endtask

    // A datapath reset that acts 'offset' clk cycles after the first beat would leave:
    // the frame must end at once and nothing of the word may follow.
    task cut_result(int offset, string label);
      realtime     send_edge;
      realtime     beat;
      realtime     acts;
      ring_txn     t;
      spot_result  r;
      logic        frame_before;
      logic [3:0]  nibble_before;
      logic        frame_after;
      logic [3:0]  nibble_after;
      int          beats;
      int          nibble_index;
      plan_write($realtime + strobe_to_beat + 20us, offset, send_edge, beat);
      acts = beat + offset * clk_step;
      pin_check_off = 1;
      cut_allowed   = 1;
      cut_beats     = 0;
      strobe_quiet(beat - strobe_to_beat, label, 0);
      r = expect_result[expect_result.size() - 1];
      send_planned(send_edge, A_SOFT_RESET, KEY | 32'h2, "datapath reset", t);
      wait_until(acts - 1ns);
      frame_before  = vif.res_frame;
      nibble_before = vif.res_d;
      wait_until(acts + 1ns);
      frame_after   = vif.res_frame;
      nibble_after  = vif.res_d;
      results_forbidden = 1;
      wait_txn(t);
      model.process_until(stamp_now());
      model.dp_reset();
      armed_expect = 0;
      wait_ns(2000.0);
      cut_allowed   = 0;
      pin_check_off = 0;

      // the cut word only
      if (expect_result.size() != 1 || seen_word.size() != 0)
        fail($sformatf("%s: %0d results expected and %0d frames waiting at the cut", label, expect_result.size(),
                       seen_word.size()));
      drop_last_expect();

      // pins just before and after the reset
      nibble_index = (offset > 0) ? offset / 2 : 0;
      if (frame_before !== (offset > 0) || (offset > 0 && nibble_before !== r.word[63 - 4 * nibble_index -: 4]))
        fail($sformatf("%s: res_frame %b res_d %h before the reset, expected %b and %h", label, frame_before,
                       nibble_before, offset > 0, r.word[63 - 4 * nibble_index -: 4]));
      if (frame_after !== 1'b0 || nibble_after !== 4'h0)
        fail($sformatf("%s: res_frame %b res_d %h after the reset", label, frame_after, nibble_after));
      if (offset > 0 && (!same_time(frame_rose, beat) || !same_time(frame_fell, acts)))
        fail($sformatf("%s: res_frame high from %0t to %0t, expected from %0t to %0t", label, frame_rose, frame_fell,
                       beat, acts));
      if (offset <= 0 && frame_rose > beat - strobe_to_beat)
        fail($sformatf("%s: res_frame rose at %0t", label, frame_rose));
      if (!same_time(interlock_rose, (offset < beat_to_trip) ? acts : beat + beat_to_trip * clk_step))
        fail($sformatf("%s: interlock rose at %0t, the reset acted at %0t", label, interlock_rose, acts));

      // beats the receiver took before the reset, which must match the word
      beats = 0;
      while (beat + beat_to_sample + 2 * beats * clk_step < acts)
        beats++;
      if (cut_beats != beats)
        fail($sformatf("%s: the receiver took %0d beats, expected %0d", label, cut_beats, beats));
      for (int k = 0; k < beats && k < cut_beats; k++)
        if (cut_nibbles[4 * (cut_beats - 1 - k) +: 4] !== r.word[63 - 4 * k -: 4])
          fail($sformatf("%s: beat %0d is %h, expected %h", label, k + 1, cut_nibbles[4 * (cut_beats - 1 - k) +: 4],
                         r.word[63 - 4 * k -: 4]));
      note($sformatf("%s: reset %0d cycles after the first beat was due, %0d beats taken", label, offset, cut_beats));
      reg_check(A_RESULT_HI, 32'h0, 32'hFFFF_FFFF, {label, " RESULT_HI"});
      arm(1, "re-arm after the cut");
      hits_on(1.0);
    endtask

    task run_interlock();
      ring_txn     t;
      ring_txn     b;
      int          refined;
      int          raw;
      int          tol;
      int          delta8;
      int          nmin;
      realtime     t0;
      realtime     arm_fall;
      spot_result  r;
      logic [31:0] v;
      traffic.rf_period = 603.78125;
      standard_start(1, 0.0, 0.0, 0);
      traffic.stratified = 1;
      config_write(A_ILK_CFG, 32'h0000_0340, "ILK_CFG NMIN 3 TOL 64");
      config_write(A_MIN_COUNT, 32'h0000_0200, "MIN_COUNT 512");
      flags_clear_all();
      arm(0, "arm with REF_VALID low");
      datapath_on(32'h1);
      set_shifts(2.0);

      // the first spot's hits arrive while the references load
      load_peaks(3.0, 5.0, 0);
      hits_on(1.0);
      t0 = $realtime;
      reg_write(A_REF_STATE, 32'h1, 1, "REF_STATE");
      reg_write(A_ARM, 32'h0000_0001, 0, "ARM without key");
      flags_check((32'h1 << F_REFUSED) | (32'h1 << F_KEY_ERR), 32'h0, "arming refused");
      arm(1, "arm");
      status_check(32'h0000_0600, 32'h0000_0E00, "armed");
      wait_until(t0 + 150us);

      // spot 1 small shifts, spot 2 all falloffs 20 quarter-bins late
      strobe();
      for (int d = 0; d < 8; d++)
        traffic.shift_q[d] = 20.0;
      t0 = last_strobe;
      take_spot(t0, 1, "small shifts");
      wait_ns(150000.0);
      wait_deadline();
      strobe();
      set_shifts(2.0);
      t0 = last_strobe;
      take_spot(t0, 1, "falloffs moved by 20 quarter-bins");
      r = expect_result[expect_result.size() - 1];
      if (r.word != 64'h8080_8080_8080_8080 || r.flags != 16'hFF00)
        fail($sformatf("model: moved falloffs give %016h flags %04h", r.word, r.flags));
      wait_results();
      status_check(32'h0000_0800, 32'h0000_0C00, "after the trip");

      // NMIN 0 trips at every result; ARM bit 0 low disarms. This strobe lies on the
      // clk grid with hits off around it, so that the spot times the first beat and
      // the trip for the sweep below, and the re-arm times a ring write.
      arm(1, "re-arm");
      config_write(A_ILK_CFG, 32'h0000_0040, "ILK_CFG NMIN 0");
      measure_clock();
      wait_until(t0 + 140us);
      t0 = clk_edge(2 * (edge_at($realtime + 6us) / 2)) + 0.5 * clk_step;
      strobe_quiet(t0, "NMIN 0", 1, 1);
      wait_results();
      strobe_to_beat = frame_rose - t0;
      beat_to_trip   = int'((interlock_rose - frame_rose) / clk_step + 0.5);
      beat_to_sample = last_first_beat - frame_rose;
      if (!same_time(interlock_rose, frame_rose + beat_to_trip * clk_step) || beat_to_trip < 1)
        fail($sformatf("NMIN 0: first beat at %0t, interlock rose at %0t", frame_rose, interlock_rose));
      t = post_write(A_ARM, KEY | 32'h1, 1, "re-arm, timed");
      wait_txn(t);
      armed_expect = 1;
      wait_ns(200.0);
      check_interlock("re-arm");
      arm_fall    = interlock_fell - (t.t_first_bit - 30ns + 100ns + 5000ns);
      write_edges = int'((interlock_fell - clk_edge(edge_after(t.t_first_bit - 30ns + 100ns + 5000ns))) / clk_step + 0.5);
      note($sformatf("strobe to first beat %0t, first beat to trip %0d cycles, an ARM write acts %0t after its stop bit",
                     strobe_to_beat, beat_to_trip, arm_fall));

      // ARM writes in the cycles around a trip, and datapath resets around the first
      // beat and in the seventh, each cut followed by a full result
      cut_result(-1, "result loaded, cut by a datapath reset before its first beat");
      trip_meets_arm(-1);
      cut_result(1, "result cut by a datapath reset in its first beat");
      trip_meets_arm(0);
      cut_result(13, "result cut by a datapath reset in its seventh beat");
      // detector 7 keeps one shift through the whole spot after the next trip
      traffic.shift_q[7] = 2.5;
      trip_meets_arm(1);
      hits_on(1.0);
      arm(1, "re-arm");
      reg_write(A_ARM, KEY, 1, "disarm");
      armed_expect = 0;
      wait_ns(200.0);
      check_interlock("disarmed");
      config_write(A_ILK_CFG, 32'h0000_0340, "ILK_CFG NMIN 3 TOL 64");
      arm(1, "re-arm");

      // TOL between the shift of detector 7's raw minimum and its refined shift, so that
      // the exceed flag must follow the parabola vertex. The hits stop well before the
      // strobe, so the model knows the spot beforehand. Detector 7 is the last divide of
      // the fit, and an odd delta8 makes its last quotient bit move the shift across
      // TOL. NMIN counts detector 7 in, so that the trip turns on it too.
      wait_ns(100000.0);
      hits_off();
      settle_model();
      r = preview_fit();

      // The rounding of the vertex depends on the random start, so while delta8 is even
      // detector 7 takes more hits a quarter-bin later, in steps small against one eighth.
      traffic.shift_q[7] = 3.5;
      for (int k = 0; k < 12 && r.flags[7] && vertex_offset(r, 7) % 2 == 0; k++) begin
        hits_on(1.0);
        wait_ns(20000.0);
        hits_off();
        settle_model();
        r = preview_fit();
      end
      delta8 = vertex_offset(r, 7);
      if (!r.flags[7] || delta8 % 2 == 0)
        fail($sformatf("model: detector 7 gives valid %b and delta8 %0d, so TOL cannot test its vertex",
                       r.flags[7], delta8));
      note($sformatf("detector 7: minimum at %0d, delta8 %0d", r.min_shift[7], delta8));
      refined = int'($signed(r.word[63:56]));
      raw     = 8 * (16 - r.min_shift[7]);
      refined = (refined < 0) ? -refined : refined;
      raw     = (raw < 0) ? -raw : raw;
      tol     = (refined > raw) ? refined - 1 : refined;
      for (int d = 0; d < 7; d++)
        model.judge(r, d, model.min_count, tol);
      nmin    = 1 + $countones(r.flags[14:8]);
      config_write(A_ILK_CFG, 32'((nmin << 8) | tol), $sformatf("ILK_CFG NMIN %0d", nmin));
      strobe();
      take_spot(last_strobe, 0, $sformatf("TOL %0d at the refined shift of detector 7, NMIN %0d", tol, nmin));
      traffic.shift_q[7] = 0.0;
      hits_on(1.0);
      t0 = $realtime;
      wait_results();
      config_write(A_ILK_CFG, 32'h0000_0340, "ILK_CFG NMIN 3 TOL 64");
      if (!armed_expect)
        arm(1, "re-arm after the TOL spot");

      // last spot at cycle 0, datapath off at cycle 2,000, BIST start a frame later
      wait_until(t0 + 140us);
      strobe();
      t0 = last_strobe;
      hits_off();
      wait_until(t0 + 2000 * period_ns * 1ns - 5300ns);
      t = post_write(A_CTRL, 32'h0, 1, "CTRL.DP_EN off at cycle 2,000");
      b = post_write(A_BIST_CTRL, KEY | 32'h1, 0, "BIST start during the last fit");
      take_spot(t0, 1, "last spot");
      wait_txn(t);
      wait_txn(b);
      model.dp_en = 0;
      check_counters(1, "vif.interlock");
      wait_results();
      check_interlock("last spot");
      wait_ns(5000.0);
      run_bist(0, "BIST after the last spot");
      check_interlock("after BIST");
    endtask

    // RESETS, EACH ALONE IN MID-TRAFFIC
    task run_resets();
      ring_txn     t;
      ring_txn     early;
      logic [63:0] cut_word;
      realtime     reset_fell;
      logic [31:0] v;
      realtime     release_time;
      realtime     hits_from;
      traffic.rf_period = 603.78125;
      traffic.skew[2]   = -20000;
      standard_start(1, 0.0, 0.0, 0);
      datapath_on(32'h1);
      load_peaks(3.0, 5.0, 0);
      hits_on(1.0);
      hits_from = $realtime;
      reg_write(A_REF_STATE, 32'h1, 1, "REF_STATE");
      arm(1, "arm");
      wait_until(hits_from + 60us);
      strobe();
      take_spot(last_strobe, 0, "before the resets");
      check_counters(1, "before the resets");
      wait_results();

      // datapath reset, with a strobe inside its clear and a read right after it. RF keeps
      // running so that the tracker locks again inside the clear, and detector 7 keeps
      // sending hits in the window, so that the clear has hits to drop and count.
      traffic.uncertain[7] = 1;
      quiet_begin(0);
      t = post_write(A_SOFT_RESET, KEY | 32'h2, 1, "datapath reset");
      early = post_read(A_HIST_DATA, 1, "HIST_DATA right after the datapath reset");
      early.expect_response(1, 1, 32'h0, 32'hFFFF_FFFF);
      wait_tx_done(t);
      wait_ns(1000.0);
      strobe();
      wait_txn(t);
      model.process_until(stamp_now());
      model.dp_reset();
      armed_expect = 0;
      wait_txn(early);
      wait_ns(300.0);
      check_interlock("datapath reset disarms");
      reg_read(A_STATUS, v, 1, "STATUS");
      if (v[S_INIT] || v[S_ARMED])
        fail($sformatf("STATUS %08h after the datapath reset", v));
      reg_check(A_SPOT_COUNT, 32'd1, 32'hFFFF, "strobe during the reset clear ignored");
      quiet_end(4000.0);
      traffic.uncertain[7] = 0;
      wait_ns(2000.0);
      reg_read(A_INIT_DROP, v, 1, "INIT_DROP_CNT");
      if (v == 0 || v > model.poison_hits)
        fail($sformatf("INIT_DROP_CNT %0d after the reset clear with %0d uncertain hits", v, model.poison_hits));
      else
        note($sformatf("INIT_DROP_CNT %0d after the datapath reset", v));
      flags_check(32'h1 << F_INIT_DROP, 32'h0, "datapath reset");
      arm(1, "re-arm after the datapath reset");

      // The old spot holds an unknown number of detector 7's hits, so its split is set
      // by the others. Detector 7 sends no hits around the strobe to keep that split
      // from moving its hits between the two spots.
      wait_ns(136000.0);
      traffic.det_on[7] = 0;
      wait_ns(4000.0);
      strobe();
      wait_ns(2000.0);
      traffic.det_on[7] = 1;
      take_spot(last_strobe, 0, "first spot after the datapath reset", 0, 8'h80);
      check_counters(1, "after the datapath reset");

      // The link resets below come while the fit runs, which they leave alone, and the
      // previous result is waited for just ahead of each strobe.
      // link reset; the spot goes on
      quiet_begin(1);
      reg_write(A_SOFT_RESET, KEY | 32'h1, 1, "link reset");
      traffic.oos_next[7] = 100000;
      quiet_end(2000.0);
      wait_ns(100000.0);
      wait_deadline();
      wait_results();
      strobe();
      take_spot(last_strobe, 0, "spot across the link reset");
      check_counters(1, "link reset");

      // the links stop and the merge nodes keep their last words; the link reset
      // comes during the silence, and the links resume 40 us after they stopped
      wait_ns(10000.0);
      traffic.silent = 1;
      wait_ns(3000.0);
      t = post_write(A_SOFT_RESET, KEY | 32'h1, 1, "link reset during the pause");
      wait_txn(t);
      model.process_until(stamp_now() - 64 * 20000);
      model.link_reset();
      wait_ns(40000.0 - ($realtime - t.t_first_bit) / 1ns - 3000.0);
      traffic.silent = 0;
      wait_ns(100000.0);
      wait_deadline();
      wait_results();
      check_interlock("link reset keeps the arm");
      strobe();
      take_spot(last_strobe, 0, "spot after a 40 us pause");
      check_counters(1, "40 us pause");
      flags_check(32'h1 << F_OUT_OF_STEP, 32'h1 << F_LINK_OVF, "40 us pause");

      // ring resynchronization alone; the next frame starts right after the 64th zero
      drain_ring();
      t = make_txn(OP_WRITE, A_MIN_COUNT, 32'h0000_0777);
      t.corrupt     = CORRUPT_FLIP;
      t.corrupt_pos = 40;
      t.no_response = 1;
      port.gap_cycles = 64;
      port.post(t);
      early = post_read(A_MIN_COUNT, 1, "first frame after the resynchronization");
      early.expect_response(1, 1, 32'h100, 32'hFF_FFFF);
      wait_txn(early);
      port.gap_cycles = 0;
      reg_check(A_MIN_COUNT, 32'h100, 32'hFF_FFFF, "corrupted write not executed");
      flags_check(32'h1 << F_RING_FRAME_ERR, 32'h0, "ring resynchronization");
      check_interlock("ring resynchronization keeps the arm");
      wait_results();

      // chip reset in mid-traffic, in the seventh beat of a result, with a ring frame and
      // a link frame in the first cycle after it
      strobe();
      take_spot(last_strobe, 0, "result cut by rst_n");
      cut_word = expect_result[expect_result.size() - 1].word;
      wait_until(last_strobe + (deadline_cycles - 2000) * period_ns * 1ns);
      quiet_begin(1);
      cut_allowed = 1;
      cut_beats   = 0;
      fork
        @(posedge vif.res_frame);
        wait_until(last_strobe + (deadline_cycles + 4) * period_ns * 1ns);
      join_any
      disable fork;
      if (vif.res_frame !== 1'b1)
        fail("result cut by rst_n: no result frame began");
      repeat (6) @(posedge vif.res_clk);
      @(posedge vif.clk);
      wait_ns(2.0);
      vif.rst_n = 1'b0;
      reset_fell = $realtime;
      port.allow_loss = 1;
      wait_ns(1.0);
      if (vif.res_frame !== 1'b0 || vif.res_d !== 4'h0 || !same_time(frame_fell, reset_fell))
        fail($sformatf("result cut by rst_n: res_frame %b res_d %h after rst_n fell, res_frame fell at %0t", vif.res_frame,
                       vif.res_d, frame_fell));
      results_forbidden = 1;
      drop_last_expect();
      wait_ns(999.0);
      port.forget();
      // release 302 ns into a frame slot, so that the next lnk_frame is sampled on the
      // third link clock edge after the release
      wait_slot();
      wait_ns(302.0);
      vif.rst_n = 1'b1;
      early = make_txn(OP_WRITE, A_OFFSET + 10'd7, 32'h0000_0BAD);
      early.no_response = 1;
      port.post(early);
      model.process_until(stamp_now());
      model.chip_reset();
      traffic.oos_next[7] = 100000;
      armed_expect = 0;
      for (int i = 0; i < 1024; i++)
        shadow_valid[i] = 0;
      repeat (140) @(posedge vif.ring_clk);
      port.allow_loss = 0;
      check_identity();
      reg_check(A_OFFSET + 10'd7, 32'h0, 32'hFFFF, "ring frame in the first cycle after rst_n ignored");
      reg_check(A_DROP + 10'd7, 32'h1, 32'hFFFF, "link frame right after rst_n taken");
      reg_check(A_HIT_COUNT, 32'h0, 32'hFFFF_FFFF, "HIT_COUNT after rst_n");
      reg_check(A_GATE_DROP, 32'h0, 32'hFFFF, "GATE_DROP after rst_n");
      reg_check(A_PHASE_DROP, 32'h0, 32'hFFFF, "PHASE_DROP after rst_n");
      reg_check(A_SPOT_COUNT, 32'h0, 32'hFFFF, "SPOT_COUNT after rst_n");
      configure(0);
      reg_write(A_REF_STATE, 32'h1, 1, "REF_STATE");
      traffic.rf_quiet = 0;
      wait_ns(4000.0);
      arm(1, "arm after rst_n");
      reg_check(A_GATE_DROP, 32'h0, 32'hFFFF, "GATE_DROP after rst_n with the datapath off");
      datapath_on(32'h1);
      quiet_end(1600.0);

      // nothing of the cut word follows the release
      wait_ns(140000.0);
      if (cut_beats != 6)
        fail($sformatf("result cut by rst_n: the receiver took %0d beats, expected 6", cut_beats));
      for (int k = 0; k < 6 && k < cut_beats; k++)
        if (cut_nibbles[4 * (cut_beats - 1 - k) +: 4] !== cut_word[63 - 4 * k -: 4])
          fail($sformatf("result cut by rst_n: beat %0d is %h, expected %h", k + 1,
                         cut_nibbles[4 * (cut_beats - 1 - k) +: 4], cut_word[63 - 4 * k -: 4]));
      cut_allowed       = 0;
      results_forbidden = 0;
      strobe();
      take_spot(last_strobe, 0, "first spot after rst_n");
      check_counters(1, "after rst_n");
      wait_results();
    endtask

    // RESET EDGES SWEPT OVER CLOCK-CROSSING TRANSFERS
    // restarts the frames at another phase and keeps the stamps on sim time
    task restart_link(real gap_ns);
      traffic.running = 0;
      wait_ns(gap_ns);
      traffic.frame_index = longint'($floor(($realtime / 1ns - traffic.t0_ns) / 320.0));
      traffic.running = 1;
    endtask

    // TEST CLOCKING
    // With test_mode high and scan_en low every domain runs on clk and every reset
    // follows rst_n, which stays high. Frames clocked by clk must then reach the link
    // capture, which counts the out-of-step word of each in DROP[7]. The ring is used
    // only in normal clocking, since its handshake needs the faster core clock.
    task test_clocking(int frames);
      logic [31:0] words [17];
      logic [31:0] count_before;
      reg_read(A_DROP + 10'd7, count_before, 1, "DROP[7] before test clocking");
      drain_ring();
      repeat (10) @(posedge vif.ring_clk);
      traffic.running   = 0;
      vif.link_from_env = 1;
      vif.test_mode     = 1'b1;
      for (int i = 0; i < 17; i++)
        words[i] = 32'h0;
      words[14] = {22'd100000, 10'd500};
      repeat (100) @(posedge vif.clk);
      for (int f = 0; f < frames; f++) begin
        for (int k = 0; k < 32; k++) begin
          @(posedge vif.clk);
          #(2ns);
          vif.env_lnk_frame = (k == 0);
          for (int i = 0; i < 16; i++)
            vif.env_lnk_d[i] = words[i][31 - k];
          vif.env_lnk_rf = words[16][31 - k];
        end
        model.drop[7] = sat_inc(model.drop[7], COUNT_MAX);
      end
      @(posedge vif.clk);
      #(2ns);
      vif.env_lnk_frame = 1'b0;
      vif.env_lnk_d     = 16'h0;
      vif.env_lnk_rf    = 1'b0;
      repeat (100) @(posedge vif.clk);
      vif.test_mode     = 1'b0;
      vif.link_from_env = 0;
      repeat (70) @(posedge vif.ring_clk);
      reg_check(A_DROP + 10'd7, count_before + 32'(frames), 32'hFFFF, "link frames clocked by clk in test mode");
      restart_link(400.0);
    endtask

    task run_reset_sweep();
      ring_txn     t;
      logic [31:0] v;
      realtime     edge_time;
      realtime     hits_from;
      int          drops;
      traffic.rf_period = 603.78125;
      power_up();
      check_identity();
      start_link();

      // rst_n edge over each core cycle of a ring request and its acknowledge
      for (int i = 0; i < 48; i++) begin
        t = post_write(A_CHAN_EN, 32'h0000_005A, 1, "write cut by rst_n");
        wait_tx_done(t);
        edge_time = t.t_last_bit + 70ns;
        wait_until(edge_time + i * period_ns * 1ns);
        port.allow_loss = 1;
        vif.rst_n = 1'b0;
        wait_ns(1000.0);
        port.forget();
        vif.rst_n = 1'b1;
        repeat (72) @(posedge vif.ring_clk);
        port.allow_loss = 0;
        reg_check(A_CHAN_EN, 32'hFF, 32'hFF, $sformatf("CHAN_EN after rst_n %0d cycles into the handshake", i));
      end

      // rst_n edge over each core cycle of a link frame transfer
      for (int j = 0; j < 38; j++) begin
        wait_slot();
        wait_ns(j * period_ns);
        vif.rst_n = 1'b0;
        wait_ns(1000.0);
        vif.rst_n = 1'b1;
        repeat (70) @(posedge vif.ring_clk);
        traffic.oos_next[7] = 100000;
        wait_ns(1000.0);
        reg_check(A_DROP + 10'd7, 32'h1, 32'hFFFF, $sformatf("link alive after rst_n %0d cycles into a frame", j));
      end

      // the first lnk_frame after rst_n, sampled on the k-th link clock edge after the
      // release; from the third edge on the link domain is out of reset and must take it
      for (int phase = 0; phase < 4; phase++) begin
        for (int k = 1; k <= 6; k++) begin
          vif.rst_n = 1'b0;
          wait_ns(1000.0 + phase * 2.2);
          wait_slot();
          wait_ns(332.0 - 10.0 * k);
          vif.rst_n = 1'b1;
          traffic.oos_next[7] = 100000;
          repeat (72) @(posedge vif.ring_clk);
          reg_read(A_DROP + 10'd7, v, 1, "DROP[7]");
          if (k >= 3 && v[15:0] != 1)
            fail($sformatf("lnk_frame sampled on edge %0d after rst_n rose (core phase %0d) not taken", k, phase));
          if ($test$plusargs("verbose"))
            note($sformatf("lnk_frame on edge %0d after the release, core phase %0d: DROP[7] %0d", k, phase, v[15:0]));
          if (k < 3 && v[15:0] > 1)
            fail($sformatf("DROP[7] %0d after one frame", v[15:0]));
        end
      end

      // link and datapath resets alone and together, released over a frame transfer
      drops = 1;
      for (int j = 0; j < 38; j++) begin
        restart_link(400.0 + j * period_ns);
        reg_write(A_SOFT_RESET, KEY | ((j % 3) + 1), 1, "soft reset");
        traffic.oos_next[7] = 100000;
        drops++;
        wait_ns(1000.0);
        reg_check(A_DROP + 10'd7, 32'(drops), 32'hFFFF, $sformatf("link alive after soft reset %0d", j));
      end

      test_clocking(3);

      // rst_n while both soft resets run
      t = post_write(A_SOFT_RESET, KEY | 32'h3, 1, "both soft resets");
      wait_tx_done(t);
      wait_ns(500.0);
      port.allow_loss = 1;
      vif.rst_n = 1'b0;
      wait_ns(1000.0);
      port.forget();
      vif.rst_n = 1'b1;
      model.process_until(stamp_now());
      model.chip_reset();
      repeat (72) @(posedge vif.ring_clk);
      port.allow_loss = 0;
      check_identity();
      status_check(32'h0000_0800, 32'h0000_0FFF, "after rst_n over soft resets");

      // the whole chip still works
      run_bist(0, "BIST after the sweep");
      configure(0);
      datapath_on(32'h1);
      load_peaks(3.0, 5.0, 0);
      hits_on(1.0);
      hits_from = $realtime;
      reg_write(A_REF_STATE, 32'h1, 1, "REF_STATE");
      wait_until(hits_from + 60us);
      strobe();
      take_spot(last_strobe, 0, "spot after the sweep");
      check_counters(1, "after the sweep");
      wait_results();
    endtask


  endclass

endpackage
