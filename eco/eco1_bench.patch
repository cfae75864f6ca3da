diff --git a/design.json b/design.json
index a9c2bdc..f454a21 100644
--- a/design.json
+++ b/design.json
@@ -74,7 +74,8 @@
       "+test=dense",
       "+test=interlock",
       "+test=resets",
-      "+test=reset_sweep"
+      "+test=reset_sweep",
+      "+test=spot_trips"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/pgtrv_env.sv b/tb/pgtrv_env.sv
index ea49aaa..6ebf3f2 100644
--- a/tb/pgtrv_env.sv
+++ b/tb/pgtrv_env.sv
@@ -44,7 +44,8 @@ package pgtrv_env_pkg;
     localparam logic [9:0] A_BIST_FAIL   = 10'h068;
 
     // STATUS AND FLAG BITS
-    localparam int S_INIT = 0, S_BIST_RUN = 6, S_ARMED = 10, S_INTERLOCK = 11;
+    localparam int S_INIT = 0, S_SWAP_PENDING = 1, S_FIT_BUSY = 2, S_RESULT_BUSY = 3, S_HELD = 5, S_BIST_RUN = 6;
+    localparam int S_ARMED = 10, S_INTERLOCK = 11;
     localparam int F_LINK_OVF = 0, F_OUT_OF_STEP = 1, F_LATE_SWAP = 2, F_OVERRUN = 3, F_RING_FRAME_ERR = 4;
     localparam int F_REF_CONFLICT = 5, F_HIST_CONFLICT = 6, F_KEY_ERR = 7, F_REFUSED = 8, F_RF_GLITCH = 9;
     localparam int F_INIT_DROP = 10;
@@ -135,6 +136,7 @@ package pgtrv_env_pkg;
         "interlock":   run_interlock();
         "resets":      run_resets();
         "reset_sweep": run_reset_sweep();
+        "spot_trips":  run_spot_trips();
         default:       fail({"unknown test ", test_name});
       endcase
 
@@ -334,10 +336,9 @@ package pgtrv_env_pkg;
         model.chan_en = d[7:0];
       else if (a == A_MIN_COUNT)
         model.min_count = d[23:0];
-      else if (a == A_ILK_CFG) begin
-        model.tol  = d[7:0];
-        model.nmin = d[11:8];
-      end else if (a >= A_OFFSET && a < A_OFFSET + 8)
+      else if (a == A_ILK_CFG)
+        model.ilk_cfg_write(d);
+      else if (a >= A_OFFSET && a < A_OFFSET + 8)
         model.offset[a - A_OFFSET] = d[15:0];
       else if (a >= A_EWIN && a < A_EWIN + 8) begin
         model.ewin_lo[a - A_EWIN] = d[9:0];
@@ -354,6 +355,7 @@ package pgtrv_env_pkg;
     // RESULT PORT
     logic [63:0] seen_word [$];
     realtime     seen_first [$];
+    realtime     first_beats [$];      // the first beat of every result, in order
     realtime     seen_last [$];
     logic        seen_pin_after [$];
     spot_result  expect_result [$];
@@ -444,6 +446,7 @@ package pgtrv_env_pkg;
           note($sformatf("%s: result %s", expect_label[0], bytes_text(seen_word[0])));
         end
         last_first_beat   = seen_first[0];
+        first_beats.push_back(seen_first[0]);
         last_last_beat    = seen_last[0];
         last_result       = r;
         last_result_label = expect_label[0];
@@ -604,7 +607,7 @@ package pgtrv_env_pkg;
       logic [31:0] id;
       int          lanes_built;
       reg_read(A_ID, id, 1, "ID");
-      if (id[31:16] != 16'h5047 || id[15:8] != 8'h01)
+      if (id[31:16] != 16'h5047 || id[15:8] != VERSION)
         fail($sformatf("ID reads %08h", id));
       fit_lanes = id[7:0];
       if (fit_lanes != 4 && fit_lanes != 2)
@@ -612,6 +615,7 @@ package pgtrv_env_pkg;
       if ($value$plusargs("fit_lanes=%d", lanes_built) && fit_lanes != lanes_built)
         fail($sformatf("ID gives %0d fit lanes, the chip was built with %0d", fit_lanes, lanes_built));
       deadline_cycles = 65536 / ((fit_lanes > 0) ? fit_lanes : 1) + 600;
+      lane_figures();
     endtask
 
     // BIST
@@ -1138,7 +1142,9 @@ package pgtrv_env_pkg;
       reg_write(A_REF_STATE, 32'h1, 1, "REF_STATE");
       arm(1, "arm before BIST");
 
-      // second run with every forbidden request while it runs
+      // second run with every forbidden request while it runs, and both spot trips on, so
+      // that the strobe during BIST must also leave no swap pending for the arm after it
+      config_write(A_ILK_CFG, 32'h0000_3110, "ILK_CFG both spot trips");
       flags_clear_all();
       start = post_write(A_BIST_CTRL, KEY | 32'h1, 1, "BIST start");
       t.push_back(post_write(A_CTRL, 32'h1, 0, "CTRL.DP_EN during BIST"));
@@ -1423,6 +1429,9 @@ package pgtrv_env_pkg;
       wait_ns(2000.0);
       check_tracker_registers("RF alone");
       traffic.rf_quiet = 0;
+
+      // five swaps, which the datapath reset leaves counted
+      reg_check(A_SPOT_COUNT, model.spots, 32'h0000_FFFF, "SPOT_COUNT after five spots and a datapath reset");
       check_accounting("channels");
     endtask
 
@@ -1444,7 +1453,7 @@ package pgtrv_env_pkg;
       table_rows.push_back('{A_SOFT_RESET, 32'h0, 32'hFFFF_FFFF});
       table_rows.push_back('{A_BIST_CTRL, 32'h0, 32'hFFFF_FFFF});
       table_rows.push_back('{A_MIN_COUNT, 32'h100, 32'hFF_FFFF});
-      table_rows.push_back('{A_ILK_CFG, 32'h110, 32'hFFF});
+      table_rows.push_back('{A_ILK_CFG, 32'h110, 32'h3FFF});
       for (int c = 0; c < 9; c++)
         table_rows.push_back('{A_DROP + 10'(c), 32'h0, 32'hFFFF});
       table_rows.push_back('{A_GATE_DROP, 32'h0, 32'hFFFF});
@@ -1582,7 +1591,7 @@ package pgtrv_env_pkg;
       config_write(A_MIN_COUNT, 32'hFFFF_FFFF, "MIN_COUNT all ones");
       reg_check(A_MIN_COUNT, 32'h00FF_FFFF, 32'h00FF_FFFF, "MIN_COUNT width");
       config_write(A_ILK_CFG, 32'hFFFF_FFFF, "ILK_CFG all ones");
-      reg_check(A_ILK_CFG, 32'h0000_0FFF, 32'h0000_0FFF, "ILK_CFG width");
+      reg_check(A_ILK_CFG, 32'h0000_3FFF, 32'hFFFF_FFFF, "ILK_CFG width");
       config_write(A_OFFSET + 10'd7, 32'hFFFF_FFFF, "OFFSET all ones");
       reg_check(A_OFFSET + 10'd7, 32'h0000_FFFF, 32'h0000_FFFF, "OFFSET width");
       config_write(A_EWIN + 10'd7, 32'hFFFF_FFFF, "EWIN all ones");
@@ -1613,7 +1622,7 @@ package pgtrv_env_pkg;
       check_interlock("refusals");
 
       // forwarding delay of the device alone
-      ring_raw(4'd0, OP_READ, A_ID, 32'h0, {4'd0, OP_RESP, A_ID, 32'h5047_0100 | 32'(fit_lanes)}, "ID direct", t);
+      ring_raw(4'd0, OP_READ, A_ID, 32'h0, {4'd0, OP_RESP, A_ID, 16'h5047, VERSION, 8'(fit_lanes)}, "ID direct", t);
       sampled = t.t_first_bit - 30ns + 100ns;
       latency = int'((t.t_resp_start - sampled) / 100ns);
       if (latency != 55)
@@ -1625,7 +1634,7 @@ package pgtrv_env_pkg;
       vif.use_neighbours = 1;
       dut_hop        = 1;
       repeat (10) @(posedge vif.ring_clk);
-      ring_raw(4'd1, OP_READ, A_ID, 32'h0, {4'd0, OP_RESP, A_ID, 32'h5047_0100 | 32'(fit_lanes)}, "ID at hop 1", t);
+      ring_raw(4'd1, OP_READ, A_ID, 32'h0, {4'd0, OP_RESP, A_ID, 16'h5047, VERSION, 8'(fit_lanes)}, "ID at hop 1", t);
       sampled = t.t_first_bit - 30ns + 100ns;
       latency = int'((t.t_resp_start - sampled) / 100ns);
       if (latency != 3 * 55)
@@ -2062,7 +2071,7 @@ package pgtrv_env_pkg;
       strobe_quiet(t0, "NMIN 0", 1, 1);
       wait_results();
       strobe_to_beat = frame_rose - t0;
-      beat_to_trip   = int'((interlock_rose - frame_rose) / clk_step + 0.5);
+      beat_to_trip   = int'((interlock_rose - frame_rose) / clk_step);
       beat_to_sample = last_first_beat - frame_rose;
       if (!same_time(interlock_rose, frame_rose + beat_to_trip * clk_step) || beat_to_trip < 1)
         fail($sformatf("NMIN 0: first beat at %0t, interlock rose at %0t", frame_rose, interlock_rose));
@@ -2072,7 +2081,7 @@ package pgtrv_env_pkg;
       wait_ns(200.0);
       check_interlock("re-arm");
       arm_fall    = interlock_fell - (t.t_first_bit - 30ns + 100ns + 5000ns);
-      write_edges = int'((interlock_fell - clk_edge(edge_after(t.t_first_bit - 30ns + 100ns + 5000ns))) / clk_step + 0.5);
+      write_edges = int'((interlock_fell - clk_edge(edge_after(t.t_first_bit - 30ns + 100ns + 5000ns))) / clk_step);
       note($sformatf("strobe to first beat %0t, first beat to trip %0d cycles, an ARM write acts %0t after its stop bit",
                      strobe_to_beat, beat_to_trip, arm_fall));
 
@@ -2159,6 +2168,581 @@ package pgtrv_env_pkg;
       check_interlock("after BIST");
     endtask
 
+    // SPOT TRIPS (RELEASE 1.1)
+    // Until the last part no hits are sent, so every result is 0x80 in each byte and
+    // never trips, and only the spot sequence moves the interlock. Each strobe sits in
+    // the middle of a clk cycle, so that its trip falls on a clk edge that the grid
+    // predicts, and the cycle in which it is taken is the one before that edge.
+    int      strobe_to_trip;   // clk edges from the edge before a strobe to its spot trip
+    int      clear_end;        // the clear's last cycle after a swap cycle that ends as res_clk rises
+    realtime short_spot;       // the chain's first spot, after which strobes 1 to 4 wait
+    realtime long_spot;        // the chain's later spots, each longer than the shortest sure spot
+
+    // BUSY FIGURES OF THE LANE COUNT
+    // Waiting swaps go ahead clear_end + 2 cycles apart, which is 33,092 cycles with
+    // two lanes and 16,728 with four. The short spot falls 4,340 and 4,077 cycles short
+    // of that, and each long spot makes up 1,411 and 1,213, so strobe 4 still waits by
+    // about 108 and 437 cycles and strobe 5 comes about 1,303 and 776 cycles after the
+    // clear. With four lanes the ring traffic also bounds the short spot. The wait of
+    // strobe 1 must cover the 23 us of accesses before the strobe in the cycle before
+    // its swap, and strobe D must come after the 101 us of accesses that follow C.
+    task lane_figures();
+      if (fit_lanes == 4) begin
+        clear_end  = 16726;
+        short_spot = 110us;
+        long_spot  = 156us;
+      end else begin
+        clear_end  = 33090;
+        short_spot = 250us;
+        long_spot  = 300us;
+      end
+    endtask
+
+    // The result's beats follow res_clk, which rises on the even edges of the grid, so
+    // the clear's last cycle always ends as res_clk rises.
+    function longint clear_last(longint swap_edge);
+      return swap_edge + clear_end + ((swap_edge % 2 == 0) ? 0 : 1);
+    endfunction
+
+    task strobe_on_grid(longint n);
+      if (clk_edge(n) + 0.5 * clk_step < $realtime)
+        fail($sformatf("a strobe planned for %0t comes late", clk_edge(n) + 0.5 * clk_step));
+      wait_until(clk_edge(n) + 0.5 * clk_step);
+      strobe();
+    endtask
+
+    // two rising edges 60 ns apart, each high and low for 30 ns
+    task double_strobe_on_grid(longint n, output longint second);
+      if (clk_edge(n) + 0.5 * clk_step < $realtime)
+        fail($sformatf("a strobe planned for %0t comes late", clk_edge(n) + 0.5 * clk_step));
+      wait_until(clk_edge(n) + 0.5 * clk_step);
+      vif.spot    = 1'b1;
+      last_strobe = $realtime;
+      wait_ns(30.0);
+      vif.spot = 1'b0;
+      wait_ns(30.0);
+      vif.spot = 1'b1;
+      second   = edge_after($realtime) - 1;
+      wait_ns(30.0);
+      vif.spot = 1'b0;
+    endtask
+
+    // whether the interlock rose for the strobe after edge n, and on which edge
+    task trip_after(longint n, string label, output bit tripped, output int edges);
+      wait_until(clk_edge(n) + 1us);
+      tripped = interlock_rose > clk_edge(n);
+      edges   = tripped ? int'(edge_at(interlock_rose) - n) : -1;
+      if (tripped && !same_time(interlock_rose, clk_edge(n + edges)))
+        fail($sformatf("%s: interlock rose at %0t, off the clk grid", label, interlock_rose));
+    endtask
+
+    task check_trip(longint n, bit expected, string label);
+      bit tripped;
+      int edges;
+      trip_after(n, label, tripped, edges);
+      if (tripped && !expected)
+        fail($sformatf("%s: the interlock tripped", label));
+      if (!tripped && expected)
+        fail($sformatf("%s: no spot trip", label));
+      else if (tripped && edges != strobe_to_trip)
+        fail($sformatf("%s: trip %0d clk edges after the strobe, %0d for the first", label, edges, strobe_to_trip));
+      if (tripped)
+        armed_expect = 0;
+      check_interlock(label);
+    endtask
+
+    // polls STATUS until a bit falls
+    task wait_status_low(int position, string label, output realtime fell);
+      logic [31:0] s;
+      int          polls;
+      polls = 0;
+      do begin
+        reg_read(A_STATUS, s, 1, "STATUS poll");
+        polls++;
+      end while (s[position] && polls < 60);
+      if (s[position])
+        fail($sformatf("%s: STATUS bit %0d never fell", label, position));
+      fell = $realtime;
+    endtask
+
+    task wait_swap(string label, output realtime swapped);
+      wait_status_low(S_SWAP_PENDING, {label, ": the swap never went ahead"}, swapped);
+    endtask
+
+    // The ring edge whose write acts 'late' cycles after the trip of a strobe that
+    // comes at or just after 'from', and the clk edge before that strobe.
+    task plan_arm(realtime from, int late, output realtime send_edge, output longint strobe_edge);
+      @(posedge vif.ring_clk);
+      send_edge = $realtime + 100ns * $ceil((from - 5300ns - $realtime) / 100ns);
+      if (send_edge < $realtime + 100ns)
+        send_edge = $realtime + 100ns;
+      forever begin
+        strobe_edge = edge_at(write_acts(send_edge + 30ns)) - late - strobe_to_trip;
+        if (clk_edge(strobe_edge) + 0.5 * clk_step >= from)
+          break;
+        send_edge += 100ns;
+      end
+    endtask
+
+    // answer 1 performed, 0 refused, -1 either
+    task send_arm(realtime send_edge, int answer, string what, output ring_txn t);
+      wait_until(send_edge - 50ns);
+      t      = make_txn(OP_WRITE, A_ARM, KEY | 32'h1);
+      t.what = what;
+      if (answer >= 0)
+        t.expect_response(answer, 1, KEY | 32'h1, 32'hFFFF_FFFF);
+      port.post(t);
+      wait_until(send_edge + 31ns);
+      if (!same_time(t.t_first_bit, send_edge + 30ns))
+        fail($sformatf("%s: start bit at %0t, planned for %0t", what, t.t_first_bit, send_edge + 30ns));
+    endtask
+
+    task check_armed(bit expected, string what);
+      logic [31:0] s;
+      reg_read(A_STATUS, s, 1, "STATUS.ARMED");
+      if (s[S_ARMED] != expected)
+        fail($sformatf("%s: STATUS.ARMED %b, expected %b", what, s[S_ARMED], expected));
+    endtask
+
+    // the first beat of result i against the swap cycle, where the beat leaves on the
+    // first res_clk edge from a fixed delay after the swap
+    function void check_beat(int i, longint swap, int swap_to_beat, string label);
+      longint beat;
+      beat = edge_at(first_beats[i]);
+      if (beat < swap + swap_to_beat - 1 || beat > swap + swap_to_beat + 1)
+        fail($sformatf("%s: first beat %0d cycles after the swap that the figures give, expected %0d", label,
+                       beat - swap, swap_to_beat));
+    endfunction
+
+    task run_spot_trips();
+      realtime     first;
+      realtime     nominal;
+      realtime     swapped;
+      realtime     fell;
+      realtime     send_edge;
+      realtime     trip;
+      realtime     strobe_time [10];
+      longint      n;
+      longint      second;
+      longint      taken;
+      longint      swap [10];
+      longint      spot_edge [10];
+      bit          tripped;
+      bit          performed;
+      bit          expected;
+      bit          predicted;
+      int          edges;
+      int          swap_to_beat;
+      int          result_base;
+      bit          waits [5];
+      int          arm_at [5];
+      int          answer;
+      ring_txn     t;
+      logic [47:0] request;
+      logic [31:0] count;
+      spot_result  r;
+      string       label;
+      string       what;
+      power_up();
+      check_identity();
+
+      // BIST leaves the references zero, which the spots with hits at the end need
+      run_bist(0, "BIST");
+
+      // each trip bit alone, and its read-back
+      reg_check(A_ILK_CFG, model.ilk_cfg(), 32'hFFFF_FFFF, "ILK_CFG reset value");
+      config_write(A_ILK_CFG, 32'h0000_1110, "ILK_CFG LATE_TRIP");
+      reg_check(A_ILK_CFG, model.ilk_cfg(), 32'hFFFF_FFFF, "ILK_CFG LATE_TRIP");
+      config_write(A_ILK_CFG, 32'h0000_2110, "ILK_CFG MERGE_TRIP");
+      reg_check(A_ILK_CFG, model.ilk_cfg(), 32'hFFFF_FFFF, "ILK_CFG MERGE_TRIP");
+      config_write(A_ILK_CFG, 32'h0000_3110, "ILK_CFG both spot trips");
+      reg_check(A_ILK_CFG, model.ilk_cfg(), 32'hFFFF_FFFF, "ILK_CFG both spot trips");
+      reg_write(A_REF_STATE, 32'h1, 1, "REF_STATE");
+      datapath_on(32'h1);
+
+      // an ARM write on the clk grid, for planning the writes around strobes
+      measure_clock();
+      t = post_write(A_ARM, KEY | 32'h1, 1, "arm, timed");
+      wait_txn(t);
+      armed_expect = 1;
+      wait_ns(200.0);
+      check_interlock("arm");
+      write_edges = int'((interlock_fell - clk_edge(edge_after(t.t_first_bit - 30ns + 100ns + 5000ns))) / clk_step);
+
+      // E2, E11: strobe 0 on an idle chip, one short spot, then long spots.
+      // The figures of the specification decide which strobes wait: a strobe that does
+      // not wait swaps two cycles after it is taken, the clear ends 'clear_end' cycles
+      // after the swap, and a waiting swap goes ahead two cycles after that. They must
+      // give the chain's table, in which strobes 1 to 4 wait and trip and strobe 5 does
+      // not. LATE_SWAP stays set from strobe 1 on, so strobes 2 to 4 also show that the
+      // trip follows the event and not the flag. ARM writes act one cycle after the trip
+      // of strobe 2, in the trip cycle of strobe 3, in the cycle in which strobe 4 is
+      // taken while the chip is disarmed, and during the drain of strobe 5 (E9, E10).
+      waits  = '{1, 1, 1, 1, 0};
+      arm_at = '{99, 1, 0, -1, 0};
+      pin_check_off = 1;
+      result_base   = first_beats.size();
+      flags_clear_all();
+      n = edge_after($realtime + 1us);
+      strobe_on_grid(n);
+      first          = last_strobe;
+      spot_edge[0]   = n;
+      strobe_time[0] = last_strobe;
+      strobe_to_trip = 4;
+      check_trip(n, model.strobe_trips(0, 0), "strobe 0 of the chain");
+      take_spot(first, 0, "strobe 0 of the chain");
+      for (int k = 1; k <= 5; k++) begin
+        label   = $sformatf("strobe %0d of the chain", k);
+        nominal = first + short_spot + (k - 1) * long_spot;
+        if (k == 5)
+          flags_clear_all();
+        if (arm_at[k - 1] == 99) begin
+          n = edge_after(nominal);
+          strobe_on_grid(n);
+        end else begin
+          drain_ring();
+          plan_arm(nominal, arm_at[k - 1], send_edge, n);
+          answer = (arm_at[k - 1] < 0 || (arm_at[k - 1] == 0 && waits[k - 1])) ? -1 : !model.arm_refused(1, 1, 0, 1);
+          if (waits[k - 1])
+            what = $sformatf("ARM %0d cycles after the trip of %s", arm_at[k - 1], label);
+          else
+            what = {"ARM in the drain of ", label};
+          send_arm(send_edge, answer, what, t);
+          strobe_on_grid(n);
+        end
+        spot_edge[k]   = n;
+        strobe_time[k] = last_strobe;
+        note($sformatf("%s: %0d cycles after the last beat of the previous result", label,
+                       cycles_between(last_last_beat, clk_edge(n))));
+        if (k == 1) begin
+          trip_after(n, label, tripped, edges);
+          if (tripped)
+            strobe_to_trip = edges;
+          note($sformatf("spot trip %0d clk edges after the edge before the strobe", edges));
+          if (tripped && (edges < 3 || edges > 4))
+            fail($sformatf("%s: trip %0d clk edges after the strobe, not within four cycles of it", label, edges));
+          swap[0] = spot_edge[0] + strobe_to_trip + 1;
+        end
+
+        // the swap that the figures give, and whether the strobe waits for it
+        taken = n + strobe_to_trip - 1;
+        if (taken == clear_last(swap[k - 1]))
+          fail($sformatf("%s: taken in the last cycle of the clear, where either outcome is allowed", label));
+        predicted = taken < clear_last(swap[k - 1]);
+        swap[k]   = predicted ? clear_last(swap[k - 1]) + 2 : taken + 2;
+        if (predicted != waits[k - 1])
+          fail($sformatf("%s: the figures give a strobe that %s, the chain's table one that %s", label,
+                         predicted ? "waits" : "does not wait", waits[k - 1] ? "waits" : "does not wait"));
+        note($sformatf("%s: taken %0d cycles %s the last cycle of the clear", label,
+                       predicted ? clear_last(swap[k - 1]) - taken : taken - clear_last(swap[k - 1]),
+                       predicted ? "before" : "after"));
+
+        // An ARM write in the cycle in which a strobe is taken may be refused, or
+        // performed, and then interlock is low for the one cycle before the trip.
+        trip      = clk_edge(n + strobe_to_trip);
+        performed = 0;
+        if (arm_at[k - 1] != 99) begin
+          wait_txn(t);
+          performed = (t.resp_op() == OP_RESP);
+        end
+        expected = model.strobe_trips(predicted, 0) && (armed_expect || (arm_at[k - 1] < 0 && performed));
+        check_trip(n, expected, label);
+        if (arm_at[k - 1] < 0) begin
+          if (performed && (!same_time(interlock_fell, trip - clk_step) || !same_time(interlock_rose, trip)))
+            fail($sformatf("%s: the ARM write was performed, and interlock was low from %0t to %0t, expected %0t to %0t",
+                           label, interlock_fell, interlock_rose, trip - clk_step, trip));
+          if (!performed && interlock_fell > clk_edge(n))
+            fail($sformatf("%s: the ARM write was refused, but interlock fell at %0t", label, interlock_fell));
+        end
+        if (arm_at[k - 1] == 0 && predicted) begin
+          request = t.frame();
+          if (t.resp[47:44] != 4'd0 || t.resp_op() < OP_RESP || t.resp[41:0] != request[41:0])
+            fail($sformatf("%s: the ARM write in the trip cycle was answered with %012h", label, t.resp));
+        end
+        if (arm_at[k - 1] != 99) begin
+          note($sformatf("%s: the ARM write %0d cycles after the trip was answered with op %0d", label, arm_at[k - 1],
+                         t.resp_op()));
+          check_armed(armed_expect, label);
+        end
+
+        // E1: no arming while the swap waits, and arming after it
+        if (predicted) begin
+          if (k == 1) begin
+            flags_check(32'h1 << F_LATE_SWAP, 32'h1 << F_OVERRUN, label);
+            arm(!model.arm_refused(1, 1, 0, 1), {"ARM while the swap of ", label, " waits"});
+
+            // E6: a strobe taken in the cycle before the swap is merged
+            n = swap[1] - strobe_to_trip;
+            strobe_on_grid(n);
+            check_trip(n, 0, "strobe in the cycle before the swap of strobe 1");
+            flags_check((32'h1 << F_OVERRUN) | (32'h1 << F_REFUSED), 32'h1 << F_KEY_ERR,
+                        "ARM while the swap waits, and a strobe in the cycle before the swap");
+            reg_write(A_FLAGS, 32'h1 << F_OVERRUN, 1, "clear OVERRUN");
+          end
+          wait_swap(label, swapped);
+          take_spot(strobe_time[k], 0, label, 0, 8'h00, swapped);
+          if (k != 3)
+            arm(!model.arm_refused(1, 1, 0, 0), {"ARM after the swap of ", label});
+        end else begin
+          take_spot(strobe_time[k], 0, label);
+          flags_check(32'h1 << F_REFUSED, (32'h1 << F_LATE_SWAP) | (32'h1 << F_OVERRUN), label);
+        end
+      end
+
+      // E6: strobe 6 in the fit of spot 5 waits and, with MERGE_TRIP alone, does not
+      // trip. Strobe 7 is taken in the cycle of that waiting swap, where SWAP_PENDING
+      // still reads 1, and is a new late strobe: LATE_SWAP, and a trip with LATE_TRIP.
+      // Strobe 6 comes 100 us after strobe 5 with either lane count. That is after the
+      // 95 us of ring accesses that follow strobe 5, and with four lanes it leaves 45 us
+      // before the waiting swap for the 33 us of writes ahead of strobe 7.
+      config_write(A_ILK_CFG, 32'h0000_2110, "ILK_CFG MERGE_TRIP");
+      flags_clear_all();
+      n = edge_after(strobe_time[5] + 100us);
+      strobe_on_grid(n);
+      strobe_time[6] = last_strobe;
+      check_trip(n, model.strobe_trips(1, 0), "strobe 6 in the fit of spot 5, MERGE_TRIP");
+      flags_check(32'h1 << F_LATE_SWAP, 32'h1 << F_OVERRUN, "strobe 6 in the fit of spot 5");
+      swap[6] = clear_last(swap[5]) + 2;
+      config_write(A_ILK_CFG, 32'h0000_1110, "ILK_CFG LATE_TRIP while the swap waits");
+      flags_clear_all();
+      n = swap[6] - strobe_to_trip + 1;
+      strobe_on_grid(n);
+      strobe_time[7] = last_strobe;
+      check_trip(n, model.strobe_trips(1, 0), "strobe 7 in the cycle of the swap of strobe 6");
+      flags_check(32'h1 << F_LATE_SWAP, 32'h1 << F_OVERRUN, "strobe 7 in the cycle of the swap of strobe 6");
+      take_spot(strobe_time[6], 0, "strobe 6", 0, 8'h00, clk_edge(swap[6]));
+      swap[7] = clear_last(swap[6]) + 2;
+      wait_swap("strobe 7", swapped);
+      take_spot(strobe_time[7], 0, "strobe 7", 0, 8'h00, swapped);
+      arm(!model.arm_refused(1, 1, 0, 0), "ARM after the swap of strobe 7");
+
+      // the spot of strobe 7 is held
+      datapath_on(32'h3);
+      wait_results();
+      pin_check_off = 0;
+      status_check(32'h1 << S_HELD, (32'h1 << S_HELD) | (32'h1 << S_SWAP_PENDING), "held");
+
+      // E11: each result's first beat lies where the figures put its swap
+      swap_to_beat = int'(edge_at(first_beats[result_base]) - swap[0]);
+      note($sformatf("first beat %0d cycles after the swap", swap_to_beat));
+      for (int k = 1; k <= 7; k++)
+        check_beat(result_base + k, swap[k], swap_to_beat, $sformatf("result of strobe %0d", k));
+      note($sformatf("waiting swaps %0d cycles apart at the pins",
+                     edge_at(first_beats[result_base + 2]) - edge_at(first_beats[result_base + 1])));
+
+      // E8: a link reset does not block strobes. LATE_TRIP alone: the strobe after a
+      // held spot, taken 30 cycles into a link reset, waits, trips, and blocks arming.
+      config_write(A_ILK_CFG, 32'h0000_1110, "ILK_CFG LATE_TRIP");
+      flags_clear_all();
+      drain_ring();
+      plan_arm($realtime + 10us, -31, send_edge, n);
+      send_planned(send_edge, A_SOFT_RESET, KEY | 32'h1, "link reset", t);
+      strobe_on_grid(n);
+      check_trip(n, model.strobe_trips(1, 0), "strobe in a link reset after the held spot, LATE_TRIP");
+      wait_txn(t);
+      model.link_reset();
+      status_check((32'h1 << S_SWAP_PENDING) | (32'h1 << S_HELD), (32'h1 << S_SWAP_PENDING) | (32'h1 << S_HELD),
+                   "strobe waits for HOLD");
+      flags_check(32'h1 << F_LATE_SWAP, 32'h1 << F_OVERRUN, "strobe after the held spot");
+      arm(!model.arm_refused(1, 1, 0, 1), "ARM while the swap waits for HOLD, LATE_TRIP");
+
+      // E13: the refusal follows the trip bits as they stand, so with both clear the
+      // chip arms while the swap waits, and a merged strobe only flags
+      config_write(A_ILK_CFG, 32'h0000_0110, "ILK_CFG trips clear");
+      arm(!model.arm_refused(1, 1, 0, 1), "ARM while the swap waits, trips clear");
+      flags_clear_all();
+      n = edge_after($realtime + 1us);
+      strobe_on_grid(n);
+      check_trip(n, model.strobe_trips(0, 1), "merged strobe, trips clear");
+      flags_check(32'h1 << F_OVERRUN, 32'h1 << F_LATE_SWAP, "merged strobe, trips clear");
+
+      // LATE_TRIP alone: a refused ARM changes nothing, and a merged strobe does not trip
+      config_write(A_ILK_CFG, 32'h0000_1110, "ILK_CFG LATE_TRIP");
+      arm(!model.arm_refused(1, 1, 0, 1), "ARM while armed and the swap waits, LATE_TRIP");
+      flags_clear_all();
+      n = edge_after($realtime + 1us);
+      strobe_on_grid(n);
+      check_trip(n, model.strobe_trips(0, 1), "merged strobe, LATE_TRIP");
+      flags_check(32'h1 << F_OVERRUN, 32'h1 << F_LATE_SWAP, "merged strobe, LATE_TRIP");
+
+      // MERGE_TRIP alone: a merged strobe trips; ARM with bit 0 low is still performed
+      config_write(A_ILK_CFG, 32'h0000_2110, "ILK_CFG MERGE_TRIP");
+      flags_clear_all();
+      n = edge_after($realtime + 1us);
+      strobe_on_grid(n);
+      trip_after(n, "merged strobe, MERGE_TRIP", tripped, edges);
+      note($sformatf("merged strobe trip %0d clk edges after the edge before the strobe", edges));
+      if (tripped && (edges < 3 || edges > 4))
+        fail($sformatf("merged strobe, MERGE_TRIP: trip %0d clk edges after the strobe, not within four cycles of it",
+                       edges));
+      if (tripped != model.strobe_trips(0, 1))
+        fail("merged strobe, MERGE_TRIP: no spot trip");
+      armed_expect = 0;
+      check_interlock("merged strobe, MERGE_TRIP");
+      flags_check(32'h1 << F_OVERRUN, 32'h1 << F_LATE_SWAP, "merged strobe, MERGE_TRIP");
+      arm(!model.arm_refused(1, 1, 0, 1), "ARM while the swap waits, MERGE_TRIP");
+      reg_write(A_ARM, KEY, !model.arm_refused(0, 1, 0, 1), "disarm while the swap waits, MERGE_TRIP");
+      check_armed(0, "disarm while the swap waits");
+
+      // a merged strobe while disarmed only sets its flag
+      flags_clear_all();
+      n = edge_after($realtime + 1us);
+      strobe_on_grid(n);
+      check_trip(n, 0, "merged strobe while disarmed");
+      flags_check(32'h1 << F_OVERRUN, 32'h1 << F_LATE_SWAP, "merged strobe while disarmed");
+      check_armed(0, "merged strobe while disarmed");
+
+      // with the datapath disabled a strobe is ignored: no flag and no trip
+      config_write(A_ILK_CFG, 32'h0000_0110, "ILK_CFG trips clear");
+      arm(!model.arm_refused(1, 1, 0, 1), "ARM while the swap waits, trips clear");
+      config_write(A_ILK_CFG, 32'h0000_3110, "ILK_CFG both spot trips");
+      datapath_on(32'h2);
+      flags_clear_all();
+      n = edge_after($realtime + 1us);
+      strobe_on_grid(n);
+      check_trip(n, 0, "strobe with the datapath disabled");
+      flags_check(32'h0, (32'h1 << F_LATE_SWAP) | (32'h1 << F_OVERRUN), "strobe with the datapath disabled");
+
+      // HOLD released: the merged swap goes ahead, and with MERGE_TRIP alone a strobe
+      // during its fit waits without a trip
+      config_write(A_ILK_CFG, 32'h0000_2110, "ILK_CFG MERGE_TRIP");
+      datapath_on(32'h1);
+      wait_swap("merged spot after HOLD", swapped);
+      flags_clear_all();
+      n = edge_after($realtime + 1us);
+      strobe_on_grid(n);
+      check_trip(n, model.strobe_trips(1, 0), "strobe during a fit, MERGE_TRIP");
+      flags_check(32'h1 << F_LATE_SWAP, 32'h1 << F_OVERRUN, "strobe during a fit, MERGE_TRIP");
+      status_check(32'h1 << S_SWAP_PENDING, 32'h1 << S_SWAP_PENDING, "strobe during a fit waits");
+
+      // E8: a datapath reset ends that fit and its waiting swap. A strobe taken in the
+      // cycle of the reset write may set OVERRUN or not, and strobes during the reset
+      // and during the clear after it are ignored, so no swap follows. The reset
+      // disarms the chip in the write cycle.
+      config_write(A_ILK_CFG, 32'h0000_3110, "ILK_CFG both spot trips");
+      reg_read(A_SPOT_COUNT, count, 1, "SPOT_COUNT");
+      flags_clear_all();
+      drain_ring();
+      plan_arm($realtime + 10us, -1, send_edge, n);
+      send_planned(send_edge, A_SOFT_RESET, KEY | 32'h2, "datapath reset", t);
+      strobe_on_grid(n);
+      strobe_on_grid(n + 12);
+      strobe_on_grid(n + 100);
+      wait_txn(t);
+      model.process_until(stamp_now());
+      model.dp_reset();
+      armed_expect = 0;
+      if (!same_time(interlock_rose, clk_edge(n + strobe_to_trip - 1)))
+        fail($sformatf("datapath reset: interlock rose at %0t, the write acts at %0t", interlock_rose,
+                       clk_edge(n + strobe_to_trip - 1)));
+      check_interlock("datapath reset");
+      flags_check(32'h0, 32'h1 << F_LATE_SWAP, "strobes in a datapath reset and its clear");
+      status_check(32'h0, (32'h1 << S_SWAP_PENDING) | (32'h1 << S_FIT_BUSY) | (32'h1 << S_RESULT_BUSY),
+                   "strobes in a datapath reset and its clear ignored");
+      reg_check(A_SPOT_COUNT, count, 32'h0000_FFFF, "SPOT_COUNT after strobes in a datapath reset and its clear");
+
+      // SPOTS WITH HITS
+      // The references are zero, so every shift gives the same SAD, the minimum lies at
+      // the search edge, and a detector with MIN_COUNT hits exceeds the tolerance. A
+      // spot without hits gives no trip.
+      config_write(A_MIN_COUNT, 32'd64, "MIN_COUNT 64");
+      config_write(A_ILK_CFG, 32'h0000_1110, "ILK_CFG LATE_TRIP");
+      start_link();
+      lock_rf();
+      arm(1, "arm for the spots with hits");
+      flags_clear_all();
+
+      // E5: spot A without hits, then strobe B a short spot later waits and trips. Hits then
+      // come until B's swap, so B's buffer holds only hits of the next spot. A host that
+      // arms again as soon as SWAP_PENDING falls is armed when that result is sent, and
+      // it trips the interlock. E13: MERGE_TRIP is set in that fit, with TOL and NMIN
+      // as they are, and the result follows them.
+      n = edge_after($realtime + 1us);
+      strobe_on_grid(n);
+      strobe_time[0] = last_strobe;
+      check_trip(n, 0, "spot A");
+      take_spot(strobe_time[0], 0, "spot A");
+      n = edge_after(strobe_time[0] + short_spot);
+      strobe_on_grid(n);
+      strobe_time[1] = last_strobe;
+      hits_on(1.0);
+      check_trip(n, model.strobe_trips(1, 0), "strobe B, late");
+      wait_swap("strobe B", swapped);
+      take_spot(strobe_time[1], 0, "spot B, with the hits after its strobe", 1, 8'h00, swapped);
+      r = expect_result[expect_result.size() - 1];
+      if (!r.trip)
+        fail("model: the result of spot B does not trip, so it cannot show that it is applied");
+      hits_off();
+      arm(!model.arm_refused(1, 1, 0, 0), "ARM once SWAP_PENDING falls after strobe B");
+      config_write(A_ILK_CFG, 32'h0000_2110, "ILK_CFG MERGE_TRIP in the fit of spot B");
+      wait_results();
+      check_armed(0, "after the result of spot B");
+      flags_check(32'h1 << F_LATE_SWAP, 32'h0, "after the result of spot B");
+      arm(1, "ARM after the result of spot B");
+
+      // E7: strobe C comes after the clear, amid hits, so that its swap waits for them to
+      // drain, and a second edge 60 ns later lands in that drain: merged, OVERRUN
+      // without LATE_SWAP, and a trip with MERGE_TRIP alone
+      wait_until(last_last_beat + 3us);
+      flags_clear_all();
+      for (int d = 0; d < 8; d++) begin
+        traffic.fixed[d]        = 1;
+        traffic.fixed_rel[d][0] = -3000 + 10 * d;
+        traffic.fixed_rel[d][1] = -2900 + 10 * d;
+      end
+      hits_on(1.0);
+      wait_ns(2000.0);
+      wait_slot();
+      n = edge_after($realtime + 124ns);
+      double_strobe_on_grid(n, second);
+      strobe_time[2] = last_strobe;
+      spot_edge[2]   = n;
+      hits_off();
+      for (int d = 0; d < 8; d++)
+        traffic.fixed[d] = 0;
+      check_trip(second, model.strobe_trips(0, 1), "second edge in the drain of strobe C, MERGE_TRIP");
+      flags_check(32'h1 << F_OVERRUN, 32'h1 << F_LATE_SWAP, "second edge in the drain of strobe C");
+      status_check(32'h0, 32'h1 << S_SWAP_PENDING, "after the drain of strobe C");
+      flags_clear_all();
+      take_spot(strobe_time[2], 0, "spot C", 1);
+      result_base = first_beats.size() + expect_result.size() - 1;
+      arm(!model.arm_refused(1, 1, 0, 0), "ARM after the swap of strobe C");
+      config_write(A_ILK_CFG, 32'h0000_1110, "ILK_CFG LATE_TRIP in the fit of spot C");
+
+      // E5: strobe D a short spot after C waits and trips, and hits come until its swap. The
+      // host reads and clears FLAGS, waits for SWAP_PENDING and then RESULT_BUSY to
+      // fall, and arms: the result of D is sent while the chip is disarmed.
+      n = edge_after(strobe_time[2] + short_spot);
+      strobe_on_grid(n);
+      strobe_time[3] = last_strobe;
+      hits_on(1.0);
+      check_trip(n, model.strobe_trips(1, 0), "strobe D, late");
+      flags_check(32'h1 << F_LATE_SWAP, 32'h1 << F_OVERRUN, "strobe D");
+      flags_clear_all();
+      wait_swap("strobe D", swapped);
+      take_spot(strobe_time[3], 0, "spot D, with the hits after its strobe", 1, 8'h00, swapped);
+      r = expect_result[expect_result.size() - 1];
+      if (!r.trip)
+        fail("model: the result of spot D does not trip, so the procedure cannot show that it is not applied");
+      hits_off();
+      wait_status_low(S_RESULT_BUSY, "result of spot D", fell);
+      if (expect_result.size() != 0)
+        fail($sformatf("%0d results still due once RESULT_BUSY fell after the swap of strobe D", expect_result.size()));
+      arm(!model.arm_refused(1, 1, 0, 0), "ARM once RESULT_BUSY falls after the swap of strobe D");
+      flags_check(32'h0, (32'h1 << F_LATE_SWAP) | (32'h1 << F_OVERRUN), "after arming again");
+      check_armed(1, "after the result of spot D");
+
+      // E7: the swap of C came after its second edge was taken, and within 20 cycles of
+      // its first edge, as the result's first beat shows
+      taken = edge_at(first_beats[result_base]) - swap_to_beat;
+      note($sformatf("strobe C: swap about %0d cycles after the edge before it, the second edge taken %0d cycles after it",
+                     taken - spot_edge[2], second + strobe_to_trip - 1 - spot_edge[2]));
+      if (taken - 1 <= second + strobe_to_trip - 1)
+        fail("strobe C: the swap came before the second edge was taken");
+      if (real'(taken + 1 - spot_edge[2]) - 0.5 > 20.0)
+        fail("strobe C: the swap came more than 20 cycles after its edge");
+    endtask
+
     // RESETS, EACH ALONE IN MID-TRAFFIC
     task run_resets();
       ring_txn     t;
@@ -2168,6 +2752,7 @@ package pgtrv_env_pkg;
       logic [31:0] v;
       realtime     release_time;
       realtime     hits_from;
+      int          drops;
       traffic.rf_period = 603.78125;
       traffic.skew[2]   = -20000;
       standard_start(1, 0.0, 0.0, 0);
@@ -2355,6 +2940,29 @@ package pgtrv_env_pkg;
       take_spot(last_strobe, 0, "first spot after rst_n");
       check_counters(1, "after rst_n");
       wait_results();
+
+      // INIT_DROP_CNT over eight datapath resets with hits of detector 7 in each clear.
+      // The datapath reset keeps the counter, so it never falls, and the eight clears
+      // take it past 15.
+      traffic.uncertain[7] = 1;
+      quiet_begin(0);
+      reg_read(A_INIT_DROP, v, 1, "INIT_DROP_CNT");
+      drops = v;
+      for (int k = 0; k < 8; k++) begin
+        reg_write(A_SOFT_RESET, KEY | 32'h2, 1, "datapath reset");
+        model.process_until(stamp_now());
+        model.dp_reset();
+        armed_expect = 0;
+        reg_read(A_INIT_DROP, v, 1, "INIT_DROP_CNT");
+        if (v < drops)
+          fail($sformatf("INIT_DROP_CNT fell from %0d to %0d over a datapath reset", drops, v));
+        drops = v;
+      end
+      quiet_end(4000.0);
+      traffic.uncertain[7] = 0;
+      note($sformatf("INIT_DROP_CNT %0d after eight more reset clears", drops));
+      if (drops < 16)
+        fail($sformatf("INIT_DROP_CNT %0d after eight more reset clears, which leaves its carries untested", drops));
     endtask
 
     // RESET EDGES SWEPT OVER CLOCK-CROSSING TRANSFERS
@@ -2408,6 +3016,32 @@ package pgtrv_env_pkg;
       restart_link(400.0);
     endtask
 
+    // In test mode every reset follows rst_n alone, without the two edges of the
+    // synchronizers, so res_clk first rises on the third clk edge after rst_n rises
+    // where normal clocking takes the fifth.
+    task test_mode_reset();
+      int edges;
+      vif.test_mode = 1'b1;
+      repeat (10) @(posedge vif.clk);
+      vif.rst_n = 1'b0;
+      wait_ns(1000.0);
+      @(negedge vif.clk);
+      vif.rst_n = 1'b1;
+      edges = 0;
+      while (edges < 20) begin
+        @(posedge vif.clk);
+        edges++;
+        wait_ns(1.0);
+        if (vif.res_clk === 1'b1)
+          break;
+      end
+      if (edges != 3)
+        fail($sformatf("in test mode res_clk first rose on clk edge %0d after rst_n rose, not on edge 3", edges));
+      vif.test_mode = 1'b0;
+      repeat (10) @(posedge vif.clk);
+      repeat (70) @(posedge vif.ring_clk);
+    endtask
+
     task run_reset_sweep();
       ring_txn     t;
       logic [31:0] v;
@@ -2481,6 +3115,7 @@ package pgtrv_env_pkg;
       end
 
       test_clocking(3);
+      test_mode_reset();
 
       // rst_n while both soft resets run
       t = post_write(A_SOFT_RESET, KEY | 32'h3, 1, "both soft resets");
diff --git a/tb/pgtrv_model.sv b/tb/pgtrv_model.sv
index a109722..55cec1f 100644
--- a/tb/pgtrv_model.sv
+++ b/tb/pgtrv_model.sv
@@ -6,6 +6,7 @@ package pgtrv_model_pkg;
   localparam int unsigned COUNT_MAX   = 65535;
   localparam int unsigned TOTAL_MAX   = 32'h00FF_FFFF;
   localparam longint      SAD_MAX     = 64'h0000_0000_FFFF_FFFF;
+  localparam logic [7:0]  VERSION     = 8'h02;
 
   // SIGNED 22-BIT DIFFERENCE
   function automatic int time_diff(int unsigned a, int unsigned b);
@@ -177,6 +178,8 @@ package pgtrv_model_pkg;
     int unsigned min_count;
     int unsigned tol;
     int unsigned nmin;
+    bit          late_trip;
+    bit          merge_trip;
 
     logic [15:0] ref_mem[8][1024];
 
@@ -224,6 +227,8 @@ package pgtrv_model_pkg;
       min_count     = 256;
       tol           = 16;
       nmin          = 1;
+      late_trip     = 0;
+      merge_trip    = 0;
       hit_count     = 0;
       gate_drop     = 0;
       phase_drop    = 0;
@@ -580,6 +585,30 @@ package pgtrv_model_pkg;
       r.trip = (r.exceed_count >= int'(least));
     endfunction
 
+    // INTERLOCK CONFIGURATION AND SPOT TRIPS
+    function logic [31:0] ilk_cfg();
+      return {18'h0, merge_trip, late_trip, 4'(nmin), 8'(tol)};
+    endfunction
+
+    function void ilk_cfg_write(logic [31:0] d);
+      tol        = d[7:0];
+      nmin       = d[11:8];
+      late_trip  = d[12];
+      merge_trip = d[13];
+    endfunction
+
+    // late: the strobe makes its swap wait; merged: it joins a swap that already waits
+    function bit strobe_trips(bit late, bit merged);
+      return (late && late_trip) || (merged && merge_trip);
+    endfunction
+
+    // an ARM write with the key, as the chip answers it
+    function bit arm_refused(bit arm_bit, bit ref_valid, bit bist, bit swap_pending);
+      if (!arm_bit)
+        return 0;
+      return !ref_valid || bist || ((late_trip || merge_trip) && swap_pending);
+    endfunction
+
     // histogram word as the window returns it
     static function logic [31:0] hist_word(int unsigned hist[8][256], int unsigned address);
       int pair;
