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
index ea49aaa..2d30275 100644
--- a/tb/pgtrv_env.sv
+++ b/tb/pgtrv_env.sv
@@ -44,7 +44,7 @@ package pgtrv_env_pkg;
     localparam logic [9:0] A_BIST_FAIL   = 10'h068;
 
     // STATUS AND FLAG BITS
-    localparam int S_INIT = 0, S_BIST_RUN = 6, S_ARMED = 10, S_INTERLOCK = 11;
+    localparam int S_INIT = 0, S_SWAP_PENDING = 1, S_HELD = 5, S_BIST_RUN = 6, S_ARMED = 10, S_INTERLOCK = 11;
     localparam int F_LINK_OVF = 0, F_OUT_OF_STEP = 1, F_LATE_SWAP = 2, F_OVERRUN = 3, F_RING_FRAME_ERR = 4;
     localparam int F_REF_CONFLICT = 5, F_HIST_CONFLICT = 6, F_KEY_ERR = 7, F_REFUSED = 8, F_RF_GLITCH = 9;
     localparam int F_INIT_DROP = 10;
@@ -135,6 +135,7 @@ package pgtrv_env_pkg;
         "interlock":   run_interlock();
         "resets":      run_resets();
         "reset_sweep": run_reset_sweep();
+        "spot_trips":  run_spot_trips();
         default:       fail({"unknown test ", test_name});
       endcase
 
@@ -334,10 +335,9 @@ package pgtrv_env_pkg;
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
@@ -604,7 +604,7 @@ package pgtrv_env_pkg;
       logic [31:0] id;
       int          lanes_built;
       reg_read(A_ID, id, 1, "ID");
-      if (id[31:16] != 16'h5047 || id[15:8] != 8'h01)
+      if (id[31:16] != 16'h5047 || id[15:8] != VERSION)
         fail($sformatf("ID reads %08h", id));
       fit_lanes = id[7:0];
       if (fit_lanes != 4 && fit_lanes != 2)
@@ -1138,7 +1138,9 @@ package pgtrv_env_pkg;
       reg_write(A_REF_STATE, 32'h1, 1, "REF_STATE");
       arm(1, "arm before BIST");
 
-      // second run with every forbidden request while it runs
+      // second run with every forbidden request while it runs, and both spot trips on, so
+      // that the strobe during BIST must also leave no swap pending for the arm after it
+      config_write(A_ILK_CFG, 32'h0000_3110, "ILK_CFG both spot trips");
       flags_clear_all();
       start = post_write(A_BIST_CTRL, KEY | 32'h1, 1, "BIST start");
       t.push_back(post_write(A_CTRL, 32'h1, 0, "CTRL.DP_EN during BIST"));
@@ -1444,7 +1446,7 @@ package pgtrv_env_pkg;
       table_rows.push_back('{A_SOFT_RESET, 32'h0, 32'hFFFF_FFFF});
       table_rows.push_back('{A_BIST_CTRL, 32'h0, 32'hFFFF_FFFF});
       table_rows.push_back('{A_MIN_COUNT, 32'h100, 32'hFF_FFFF});
-      table_rows.push_back('{A_ILK_CFG, 32'h110, 32'hFFF});
+      table_rows.push_back('{A_ILK_CFG, 32'h110, 32'h3FFF});
       for (int c = 0; c < 9; c++)
         table_rows.push_back('{A_DROP + 10'(c), 32'h0, 32'hFFFF});
       table_rows.push_back('{A_GATE_DROP, 32'h0, 32'hFFFF});
@@ -1582,7 +1584,7 @@ package pgtrv_env_pkg;
       config_write(A_MIN_COUNT, 32'hFFFF_FFFF, "MIN_COUNT all ones");
       reg_check(A_MIN_COUNT, 32'h00FF_FFFF, 32'h00FF_FFFF, "MIN_COUNT width");
       config_write(A_ILK_CFG, 32'hFFFF_FFFF, "ILK_CFG all ones");
-      reg_check(A_ILK_CFG, 32'h0000_0FFF, 32'h0000_0FFF, "ILK_CFG width");
+      reg_check(A_ILK_CFG, 32'h0000_3FFF, 32'hFFFF_FFFF, "ILK_CFG width");
       config_write(A_OFFSET + 10'd7, 32'hFFFF_FFFF, "OFFSET all ones");
       reg_check(A_OFFSET + 10'd7, 32'h0000_FFFF, 32'h0000_FFFF, "OFFSET width");
       config_write(A_EWIN + 10'd7, 32'hFFFF_FFFF, "EWIN all ones");
@@ -1613,7 +1615,7 @@ package pgtrv_env_pkg;
       check_interlock("refusals");
 
       // forwarding delay of the device alone
-      ring_raw(4'd0, OP_READ, A_ID, 32'h0, {4'd0, OP_RESP, A_ID, 32'h5047_0100 | 32'(fit_lanes)}, "ID direct", t);
+      ring_raw(4'd0, OP_READ, A_ID, 32'h0, {4'd0, OP_RESP, A_ID, 16'h5047, VERSION, 8'(fit_lanes)}, "ID direct", t);
       sampled = t.t_first_bit - 30ns + 100ns;
       latency = int'((t.t_resp_start - sampled) / 100ns);
       if (latency != 55)
@@ -1625,7 +1627,7 @@ package pgtrv_env_pkg;
       vif.use_neighbours = 1;
       dut_hop        = 1;
       repeat (10) @(posedge vif.ring_clk);
-      ring_raw(4'd1, OP_READ, A_ID, 32'h0, {4'd0, OP_RESP, A_ID, 32'h5047_0100 | 32'(fit_lanes)}, "ID at hop 1", t);
+      ring_raw(4'd1, OP_READ, A_ID, 32'h0, {4'd0, OP_RESP, A_ID, 16'h5047, VERSION, 8'(fit_lanes)}, "ID at hop 1", t);
       sampled = t.t_first_bit - 30ns + 100ns;
       latency = int'((t.t_resp_start - sampled) / 100ns);
       if (latency != 3 * 55)
@@ -2159,6 +2161,291 @@ package pgtrv_env_pkg;
       check_interlock("after BIST");
     endtask
 
+    // SPOT TRIPS (RELEASE 1.1)
+    // No hits are sent, so every result is 0x80 in each byte and never trips, and only
+    // the spot sequence moves the interlock. Each strobe sits in the middle of a clk
+    // cycle, so that its trip falls on a clk edge that the grid predicts.
+    int strobe_to_trip;   // clk edges from the edge before a strobe to its spot trip
+
+    task strobe_on_grid(longint n);
+      wait_until(clk_edge(n) + 0.5 * clk_step);
+      strobe();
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
+    // polls STATUS until the waiting swap has gone ahead
+    task wait_swap(string label, output realtime swapped);
+      logic [31:0] s;
+      int          polls;
+      polls = 0;
+      do begin
+        reg_read(A_STATUS, s, 1, "STATUS.SWAP_PENDING");
+        polls++;
+      end while (s[S_SWAP_PENDING] && polls < 60);
+      if (s[S_SWAP_PENDING])
+        fail($sformatf("%s: the swap never went ahead", label));
+      swapped = $realtime;
+    endtask
+
+    // The ring edge whose ARM write acts 'late' cycles after the trip of a strobe that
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
+    task run_spot_trips();
+      realtime     first;
+      realtime     nominal;
+      realtime     swapped;
+      realtime     send_edge;
+      realtime     trip;
+      longint      n;
+      bit          tripped;
+      int          edges;
+      bit          waits [5];
+      int          arm_at [5];
+      ring_txn     t;
+      logic [47:0] request;
+      string       label;
+      power_up();
+      check_identity();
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
+      // an ARM write on the clk grid, for planning the ARM writes around trips
+      measure_clock();
+      t = post_write(A_ARM, KEY | 32'h1, 1, "arm, timed");
+      wait_txn(t);
+      armed_expect = 1;
+      wait_ns(200.0);
+      check_interlock("arm");
+      write_edges = int'((interlock_fell - clk_edge(edge_after(t.t_first_bit - 30ns + 100ns + 5000ns))) / clk_step);
+
+      // E2: strobe 0 on an idle chip, one spot of 250 us, then spots of 300 us. The
+      // strobe that ends the short spot and the next three wait and trip, since each
+      // waiting swap counts the next bound from itself. Strobe 5 does not wait.
+      // LATE_SWAP stays set from strobe 1 on, so strobes 2 to 4 also show that the
+      // trip follows the event and not the flag. ARM writes act one cycle after the
+      // trip of strobe 2, in the trip cycle of strobe 3 and one cycle before that of
+      // strobe 4, which comes while the chip is disarmed.
+      waits  = '{1, 1, 1, 1, 0};
+      arm_at = '{99, 1, 0, -1, 99};
+      pin_check_off = 1;
+      flags_clear_all();
+      n = edge_after($realtime + 1us);
+      strobe_on_grid(n);
+      first = last_strobe;
+      strobe_to_trip = 4;
+      check_trip(n, model.strobe_trips(0, 0), "strobe 0 of the chain");
+      take_spot(first, 0, "strobe 0 of the chain");
+      for (int k = 1; k <= 5; k++) begin
+        label   = $sformatf("strobe %0d of the chain", k);
+        nominal = first + 250us + (k - 1) * 300us;
+        if (k == 5)
+          flags_clear_all();
+        if (arm_at[k - 1] == 99) begin
+          n = edge_after(nominal);
+          strobe_on_grid(n);
+        end else begin
+          drain_ring();
+          plan_arm(nominal, arm_at[k - 1], send_edge, n);
+          send_arm(send_edge, (arm_at[k - 1] == 0) ? -1 : !model.arm_refused(1, 1, 0, arm_at[k - 1] > 0),
+                   $sformatf("ARM %0d cycles after the trip of %s", arm_at[k - 1], label), t);
+          strobe_on_grid(n);
+        end
+        note($sformatf("%s: %0d cycles after the last beat of the previous result", label,
+                       cycles_between(last_last_beat, clk_edge(n))));
+        if (k == 1) begin
+          trip_after(n, label, tripped, edges);
+          if (tripped)
+            strobe_to_trip = edges;
+          note($sformatf("spot trip %0d clk edges after the edge before the strobe", edges));
+          if (tripped && (edges < 3 || edges > 4))
+            fail($sformatf("%s: trip %0d clk edges after the strobe, not within four cycles of it", label, edges));
+        end
+        trip = clk_edge(n + strobe_to_trip);
+        check_trip(n, model.strobe_trips(waits[k - 1], 0), label);
+
+        // the ARM write around the trip leaves the chip disarmed
+        if (arm_at[k - 1] != 99) begin
+          wait_txn(t);
+          if (arm_at[k - 1] < 0 && !same_time(interlock_fell, trip - clk_step))
+            fail($sformatf("%s: interlock fell at %0t, the ARM write acts at %0t", label, interlock_fell,
+                           trip - clk_step));
+          if (arm_at[k - 1] == 0) begin
+            request = t.frame();
+            if (t.resp[47:44] != 4'd0 || t.resp_op() < OP_RESP || t.resp[41:0] != request[41:0])
+              fail($sformatf("%s: the ARM write in the trip cycle was answered with %012h", label, t.resp));
+            note($sformatf("%s: the ARM write in the trip cycle was answered with op %0d", label, t.resp_op()));
+          end
+          check_armed(0, label);
+        end
+
+        // E1: no arming while the swap waits, and arming after it
+        if (waits[k - 1]) begin
+          if (k == 1) begin
+            flags_check(32'h1 << F_LATE_SWAP, 32'h1 << F_OVERRUN, label);
+            status_check(32'h1 << S_SWAP_PENDING, 32'h1 << S_SWAP_PENDING, {label, " waits"});
+            arm(!model.arm_refused(1, 1, 0, 1), {"ARM while the swap of ", label, " waits"});
+            flags_check(32'h1 << F_REFUSED, 32'h1 << F_KEY_ERR, {"ARM while the swap of ", label, " waits"});
+          end
+          wait_swap(label, swapped);
+          take_spot(last_strobe, 0, label, 0, 8'h00, swapped);
+          if (k != 3)
+            arm(!model.arm_refused(1, 1, 0, 0), {"ARM after the swap of ", label});
+        end else begin
+          take_spot(last_strobe, 0, label);
+          flags_check(32'h0, (32'h1 << F_LATE_SWAP) | (32'h1 << F_OVERRUN), label);
+        end
+      end
+
+      // the fifth spot is held
+      datapath_on(32'h3);
+      wait_results();
+      pin_check_off = 0;
+      status_check(32'h1 << S_HELD, (32'h1 << S_HELD) | (32'h1 << S_SWAP_PENDING), "held");
+
+      // LATE_TRIP alone: the strobe after a held spot waits, trips, and blocks arming
+      config_write(A_ILK_CFG, 32'h0000_1110, "ILK_CFG LATE_TRIP");
+      flags_clear_all();
+      n = edge_after($realtime + 1us);
+      strobe_on_grid(n);
+      check_trip(n, model.strobe_trips(1, 0), "strobe after the held spot, LATE_TRIP");
+      status_check((32'h1 << S_SWAP_PENDING) | (32'h1 << S_HELD), (32'h1 << S_SWAP_PENDING) | (32'h1 << S_HELD),
+                   "strobe waits for HOLD");
+      flags_check(32'h1 << F_LATE_SWAP, 32'h1 << F_OVERRUN, "strobe after the held spot");
+      arm(!model.arm_refused(1, 1, 0, 1), "ARM while the swap waits for HOLD, LATE_TRIP");
+
+      // trips clear: arming while the swap waits, and a merged strobe only flags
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
+      // during its fit waits without a trip. The run ends inside this fit.
+      config_write(A_ILK_CFG, 32'h0000_2110, "ILK_CFG MERGE_TRIP");
+      datapath_on(32'h1);
+      wait_swap("merged spot after HOLD", swapped);
+      flags_clear_all();
+      n = edge_after($realtime + 1us);
+      strobe_on_grid(n);
+      check_trip(n, model.strobe_trips(1, 0), "strobe during a fit, MERGE_TRIP");
+      flags_check(32'h1 << F_LATE_SWAP, 32'h1 << F_OVERRUN, "strobe during a fit, MERGE_TRIP");
+      status_check(32'h1 << S_SWAP_PENDING, 32'h1 << S_SWAP_PENDING, "strobe during a fit waits");
+    endtask
+
     // RESETS, EACH ALONE IN MID-TRAFFIC
     task run_resets();
       ring_txn     t;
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
