--- a/rtl/pgtrv_pkg.sv
+++ b/rtl/pgtrv_pkg.sv
@@ -3,7 +3,7 @@
 
   // IDENTITY AND KEYS
   localparam logic [15:0] ID_CODE     = 16'h5047;
-  localparam logic [7:0]  ID_VERSION  = 8'h01;
+  localparam logic [7:0]  ID_VERSION  = 8'h02;
   localparam logic [15:0] WRITE_KEY   = 16'h5AC3;
 
   // DEPTHS
--- a/rtl/ring_regs.sv
+++ b/rtl/ring_regs.sv
@@ -104,6 +104,8 @@
   // REGISTERS
   logic        ref_valid;
   logic        armed;
+  logic        late_trip;
+  logic        merge_trip;
   logic [10:0] flags;
   logic [11:0] ref_word;
   logic [9:0]  hist_word;
@@ -226,7 +228,7 @@
       end
       ADDR_ILK_CFG: begin
         writable        = 1'b1;
-        read_data[11:0] = {nmin, tol};
+        read_data[13:0] = {merge_trip, late_trip, nmin, tol};
       end
       {ADDR_DROP[9:3], 3'b???}: read_data[15:0] = drop_count[addr[2:0]];
       ADDR_DROP + 10'd8: read_data[15:0] = drop_count[8];
@@ -274,6 +276,9 @@
   logic key_error;
   logic ref_conflict;
   logic refuse;
+  logic swap_trip_cfg;
+  logic arm_refused;
+  logic reply_refuse;
   logic arm_write;
   logic soft_write;
   logic bist_write;
@@ -313,7 +318,14 @@
     end
   end
 
-  assign arm_write   = exec && is_write && sel_arm && !refuse;
+  // With a swap trip enabled, the interlock is not armed onto a buffer that
+  // still takes the next spot's hits. Only ARM writes can meet this refusal,
+  // so the other write enables keep to refuse alone.
+  assign swap_trip_cfg = late_trip || merge_trip;
+  assign arm_refused   = is_write && sel_arm && wdata[0] && swap_trip_cfg && swap_pending;
+  assign reply_refuse  = refuse || arm_refused;
+
+  assign arm_write   = exec && is_write && sel_arm && !reply_refuse;
   assign soft_write  = exec && is_write && sel_soft_reset && !refuse;
   assign bist_write  = exec && is_write && sel_bist_ctrl && !refuse && wdata[0];
   assign ref_access  = exec && sel_ref_data && !refuse;
@@ -364,7 +376,7 @@
               state <= ST_HIST;
             end else begin
               ack_toggle <= !ack_toggle;
-              ack_ok     <= !refuse;
+              ack_ok     <= !reply_refuse;
               ack_data   <= read_data;
             end
           end
@@ -395,10 +407,12 @@
     if (!rst_n) begin
       dp_en     <= 1'b0;
       hold      <= 1'b0;
-      chan_en   <= CHAN_EN_RESET;
-      min_count <= MIN_COUNT_RESET;
-      tol       <= TOL_RESET;
-      nmin      <= NMIN_RESET;
+      chan_en    <= CHAN_EN_RESET;
+      min_count  <= MIN_COUNT_RESET;
+      tol        <= TOL_RESET;
+      nmin       <= NMIN_RESET;
+      late_trip  <= 1'b0;
+      merge_trip <= 1'b0;
       for (int d = 0; d < 8; d++) begin
         offset[d] <= 16'd0;
         e_lo[d]   <= EWIN_LO_RESET;
@@ -416,8 +430,10 @@
         min_count <= wdata[23:0];
       end
       if (sel_ilk_cfg) begin
-        tol  <= wdata[7:0];
-        nmin <= wdata[11:8];
+        tol        <= wdata[7:0];
+        nmin       <= wdata[11:8];
+        late_trip  <= wdata[12];
+        merge_trip <= wdata[13];
       end
       if (sel_offset) begin
         offset[addr[2:0]] <= wdata[15:0];
@@ -465,7 +481,7 @@
     flag_set[FLAG_REF_CONFLICT]   = exec && ref_conflict;
     flag_set[FLAG_HIST_CONFLICT]  = hist_refused;
     flag_set[FLAG_KEY_ERR]        = exec && key_error;
-    flag_set[FLAG_REFUSED]        = (exec && refuse) || hist_refused;
+    flag_set[FLAG_REFUSED]        = (exec && reply_refuse) || hist_refused;
     flag_set[FLAG_RF_GLITCH]      = glitch_pulse;
     flag_set[FLAG_INIT_DROP]      = init_drop_pulse;
   end
@@ -481,6 +497,12 @@
   end
 
   // ARMING AND REFERENCE STATE
+  // A swap trip clears armed in the cycle that sets LATE_SWAP or OVERRUN,
+  // as a result trip does.
+  logic swap_trip;
+
+  assign swap_trip = (late_trip && late_pulse) || (merge_trip && overrun_pulse);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       armed      <= 1'b0;
@@ -488,7 +510,7 @@
       bist_start <= 1'b0;
     end else begin
       bist_start <= bist_write;
-      if (trip || bist_write || (soft_write && wdata[1]) || (arm_write && !wdata[0])) begin
+      if (trip || swap_trip || bist_write || (soft_write && wdata[1]) || (arm_write && !wdata[0])) begin
         armed <= 1'b0;
       end else if (arm_write) begin
         armed <= 1'b1;
