--- rtl/bank/emap_bank_hand.sv
+++ rtl/bank/emap_bank_hand.sv
@@ -11,7 +11,7 @@
   input  logic       places_free,          // both hand places of the victim buffer are free
 
   input  logic       visit_done,
-  input  logic       visit_progress,       // the visit evicted or cleared a reference bit
+  input  logic       visit_progress,       // the visit evicted, cleared a reference bit or lowered a heat
   input  logic       grant,
 
   output logic       request,
--- rtl/bank/emap_bank_overlap.sv
+++ rtl/bank/emap_bank_overlap.sv
@@ -57,6 +57,8 @@
   logic [1:0]       clean_match;
   logic [1:0]       raise;
   logic [1:0][1:0]  heat_raised;
+  logic [1:0]       aging;                   // hand may age or evict the way
+  logic [1:0]       cold;                    // heat is zero
 
   assign way[0]   = way0;
   assign way[1]   = way1;
@@ -118,7 +120,9 @@
                        (way_page_at_start[k] == command_page_at_way[k]);
       raise[k]       = is_lookup && hit[k];
       heat_raised[k] = (field[k][4:3] == 2'd3) ? 2'd3 : field[k][4:3] + 2'd1;
-      evict[k]       = is_hand && hand_allowed && field[k][0] && !field[k][1] && !field[k][2] && !field[k][5];
+      aging[k]       = is_hand && hand_allowed && field[k][0] && !field[k][1] && !field[k][2] && !field[k][5];
+      cold[k]        = (field[k][4:3] == 2'd0);
+      evict[k]       = aging[k] && cold[k];
 
       field_next[k] = field[k];
       if (raise[k]) begin
@@ -137,6 +141,9 @@
       if (is_hand && hand_allowed && field[k][0] && field[k][5]) begin
         field_next[k][5] = 1'b0;
       end
+      if (aging[k] && !cold[k]) begin
+        field_next[k][4:3] = field[k][4:3] - 2'd1;
+      end
       if (evict[k]) begin
         field_next[k] = 6'd0;
       end
--- rtl/bank/emap_bank_pipe.sv
+++ rtl/bank/emap_bank_pipe.sv
@@ -872,13 +872,14 @@
   end
 
   // HAND VISITS IN FLIGHT
-  // A visit still counts two records until its view is known at stage 5.
+  // A visit still counts two records until its view is known at stage 5. Only a cold way can leave.
   logic [1:0] stage5_evictable;
 
   always_comb begin
     for (int k = 0; k < 2; k++) begin
       stage5_evictable[k] = stage5_view.status[6 * k] && !stage5_view.status[6 * k + 1] &&
-                            !stage5_view.status[6 * k + 2] && !stage5_view.status[6 * k + 5];
+                            !stage5_view.status[6 * k + 2] && !stage5_view.status[6 * k + 5] &&
+                            !stage5_view.status[6 * k + 3] && !stage5_view.status[6 * k + 4];
     end
   end
 
--- rtl/test/emap_tap.sv
+++ rtl/test/emap_tap.sv
@@ -7,6 +7,7 @@
   output logic        tdo,
   output logic        test_mode,
   output logic        mbist_start_tgl,
+  input  logic        mbist_start_ack,
   output logic [12:0] mbist_mask,
   output logic        mbist_sched,
   input  logic        mbist_busy,
@@ -36,7 +37,7 @@
   localparam logic [3:0]  IR_IDCODE = 4'b0001;
   localparam logic [3:0]  IR_SCAN_MODE = 4'b0100;
   localparam logic [3:0]  IR_MBIST = 4'b0101;
-  localparam logic [31:0] IDCODE = 32'h1E3A0001;
+  localparam logic [31:0] IDCODE = 32'h2E3A0001;
 
   state_t      state_q;
   state_t      state_next;
@@ -54,6 +55,8 @@
   logic        shift_out;
 
   logic        status_busy;
+  logic        start_ack;
+  logic        start_waiting;
   logic [12:0] status_done;
   logic [12:0] status_fail;
 
@@ -67,6 +70,17 @@
     .q     ({status_fail, status_done, status_busy})
   );
 
+  // A start waits from its Update-DR until the test controller returns its toggle. The controller returns it
+  // only after busy has risen, or when the start is ignored or lost, so busy reads high throughout.
+  emap_sync u_ack_sync (
+    .clk   (tck),
+    .rst_n (trst_n),
+    .d     (mbist_start_ack),
+    .q     (start_ack)
+  );
+
+  assign start_waiting = start_tgl_q ^ start_ack;
+
   // STATE MACHINE
   always_comb begin
     case (state_q)
@@ -140,7 +154,7 @@
           if (select_idcode) begin
             dr_q <= IDCODE;
           end else if (select_mbist) begin
-            dr_q <= {status_fail, status_done, 5'b00000, status_busy};
+            dr_q <= {status_fail, status_done, 5'b00000, status_busy || start_waiting};
           end
         end
         SHIFT_DR: begin
--- rtl/test/emap_test_ctrl.sv
+++ rtl/test/emap_test_ctrl.sv
@@ -4,6 +4,7 @@
   input  logic        rst_n,
   input  logic        scan_hold,
   input  logic        tap_start_tgl,
+  output logic        tap_start_ack,
   input  logic [12:0] tap_mask,
   input  logic        tap_sched,
   input  logic        apb_start,
@@ -28,7 +29,8 @@
   typedef enum logic [1:0] {
     IDLE,
     DRAIN,
-    RUN
+    RUN,
+    TAIL
   } state_t;
 
   localparam int IDLE_CYCLES = 8;  // engine_idle lags the gates and the bank ports
@@ -52,6 +54,8 @@
   logic        toggle_seen_q;
   logic [2:0]  settle_q;
   logic        tap_request_q;
+  logic        tap_ack_q;
+  logic        run_entry;
   logic        tap_take;
   logic        start;
   logic [12:0] start_mask;
@@ -63,29 +67,50 @@
 
   // TAP REQUEST
   emap_sync #(
-    .WIDTH (15)
+    .WIDTH (14)
   ) u_tap_sync (
     .clk   (clk),
     .rst_n (rst_n),
-    .d     ({tap_sched, tap_mask, tap_start_tgl}),
-    .q     ({tap_sched_sync, tap_mask_sync, tap_toggle})
+    .d     ({tap_sched, tap_mask}),
+    .q     ({tap_sched_sync, tap_mask_sync})
   );
 
-  // The toggle is compared only once the synchronizer holds the TAP's own value after reset, so that
-  // a toggle left high by an earlier start is not taken again. The mask is read a cycle after the
-  // toggle, because its bits can cross a cycle later.
+  // The toggle's synchronizer, its last value and the acknowledge have no reset: rst_n loses every TAP start, so
+  // while it is low the acknowledge follows the toggle, and the TAP shows no start waiting through the reset.
+  emap_sync u_toggle_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (tap_start_tgl),
+    .q     (tap_toggle)
+  );
+
+  always_ff @(posedge clk) begin
+    toggle_seen_q <= tap_toggle;
+  end
+
+  // The toggle is compared only once the settle count has run out after reset, so that a toggle left high by
+  // an earlier start is not taken again. The mask is read a cycle after the toggle, because its bits can
+  // cross a cycle later.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      toggle_seen_q <= 1'b0;
       settle_q <= 3'b000;
       tap_request_q <= 1'b0;
     end else begin
-      toggle_seen_q <= tap_toggle;
       settle_q <= {settle_q[1:0], 1'b1};
       tap_request_q <= settle_q[2] && (tap_toggle != toggle_seen_q);
     end
   end
 
+  // The acknowledge returns the toggle to the TAP once the start has been taken, ignored or lost. A taken
+  // start is acknowledged only when BIST leaves DRAIN, at least eight cycles after busy rose, so that the TAP
+  // sees busy before its own waiting flag drops. In reset the request is low and the state is IDLE, so the
+  // acknowledge follows the toggle.
+  always_ff @(posedge clk) begin
+    if (!tap_request_q && (state_q != DRAIN)) begin
+      tap_ack_q <= toggle_seen_q;
+    end
+  end
+
   assign tap_take = tap_request_q && (tap_mask_sync != 13'h0000);
 
   // START
@@ -99,6 +124,8 @@
   assign unit_selected[3] = |mask_q[11:9];
   assign unit_selected[4] = mask_q[12];
 
+  assign run_entry = (state_q == DRAIN) && engine_idle && (idle_count_q == 3'(IDLE_CYCLES - 1));
+
   // SCHEDULE
   assign unit_busy = {victim_bist_busy, bank_bist_busy};
   assign finished = running_q & ~unit_busy;
@@ -139,20 +166,30 @@
         DRAIN: begin
           if (!engine_idle) begin
             idle_count_q <= 3'd0;
-          end else if (idle_count_q != 3'(IDLE_CYCLES - 1)) begin
+          end else if (!run_entry) begin
             idle_count_q <= idle_count_q + 3'd1;
           end else begin
             state_q <= RUN;
             pending_q <= unit_selected;
           end
         end
-        default: begin
+        RUN: begin
           pending_q <= pending_q & ~launch;
           launched_q <= (launched_q | launch) & ~unit_busy;
           running_q <= (running_q | (launched_q & unit_busy)) & ~finished;
           if ((pending_q == 5'b00000) && (launched_q == 5'b00000) && (running_q == finished)) begin
+            state_q <= TAIL;
+            idle_count_q <= 3'd0;
+          end
+        end
+        // Busy falls two cycles after the last result bits, so that the TAP, which takes busy, done and fail
+        // through one synchronizer, never reads busy low beside result bits of before.
+        default: begin
+          if (idle_count_q == 3'd1) begin
             state_q <= IDLE;
             active_q <= 1'b0;
+          end else begin
+            idle_count_q <= idle_count_q + 3'd1;
           end
         end
       endcase
@@ -166,7 +203,7 @@
 
   emap_clock_gate u_leaf_results (
     .clk         (clk),
-    .enable      (apb_start || tap_request_q || (running_q != 5'b00000) || !rst_n),
+    .enable      (apb_start || tap_request_q || run_entry || (running_q != 5'b00000) || !rst_n),
     .test_enable (scan_hold),
     .gclk        (result_clk)
   );
@@ -181,11 +218,12 @@
     end
   end
 
+  // The results are cleared when the run begins, at least eight cycles after busy rose, for the same reason.
   always_ff @(posedge result_clk or negedge rst_n) begin
     if (!rst_n) begin
       done_q <= 13'h0000;
       fail_q <= 13'h0000;
-    end else if (start) begin
+    end else if (run_entry) begin
       done_q <= 13'h0000;
       fail_q <= 13'h0000;
     end else begin
@@ -202,6 +240,7 @@
     end
   end
 
+  assign tap_start_ack = tap_ack_q;
   assign bist_active = active_q;
   assign bist_busy = active_q;
   assign bank_bist_start = bank_start_q;
--- rtl/top/emap_apb_regs.sv
+++ rtl/top/emap_apb_regs.sv
@@ -68,6 +68,12 @@
   logic [12:0] bist_mask_q;
   logic        bist_schedule_q;
   logic        start_pending_q;
+  logic [12:0] start_mask_q;
+  logic        start_schedule_q;
+  logic        start_write;
+  logic        start_taken;
+  logic        set_req_q;
+  logic        start_sent;
 
   always_comb begin
     local_value = '0;
@@ -98,6 +104,9 @@
   assign apb_rdata = scan_hold ? '0 : rdata_q;
   assign complete = (state_q == Respond) && apb_sel && apb_enable;
   assign write_done = complete && apb_write && !slverr_q;
+  assign start_write = write_done && (word == AddrBistStart) && apb_wdata[0];
+  // A start is ignored while another waits, so the waiting start keeps the BIST_CTRL value of its own write.
+  assign start_taken = start_write && !(start_pending_q && !start_sent);
   assign read_req = read_req_q;
   assign read_addr = read_addr_q;
 
@@ -123,6 +132,10 @@
             if (!access_error && is_core && !apb_write) begin
               state_q <= Wait;
               read_addr_q <= word[4:0];
+              // A start not yet taken by the core reads as waiting. Bit 0 holds that reading until the core's
+              // value arrives and is ORed into it, because the core takes the start before this decode or
+              // reads its own status after taking it.
+              rdata_q[0] <= (word == AddrBistStatus) && start_pending_q;
             end else begin
               state_q <= Respond;
               ready_q <= 1'b1;
@@ -139,7 +152,7 @@
             read_req_q <= 1'b0;
             state_q <= Respond;
             ready_q <= 1'b1;
-            rdata_q <= read_data;
+            rdata_q <= read_data | {31'd0, rdata_q[0]};
           end
         end
 
@@ -174,6 +187,8 @@
       watermark_q <= '0;
       bist_mask_q <= 13'h1FFF;
       bist_schedule_q <= 1'b0;
+      start_mask_q <= 13'h1FFF;
+      start_schedule_q <= 1'b0;
     end else if (write_done) begin
       case (word)
         AddrEvictCtrl: evict_enable_q <= apb_wdata[3:0];
@@ -184,12 +199,19 @@
         end
         default: ;
       endcase
+      if (start_taken) begin
+        start_mask_q <= bist_mask_q;
+        start_schedule_q <= bist_schedule_q;
+      end
     end
   end
 
   // SETTINGS LOOP
   // The request is the synchronized acknowledge itself, and the core inverts it, so the loop runs on its own.
-  // The word is reloaded only while the request is low and stays still while the core may sample it.
+  // The word is reloaded only while the request is low and stays still while the core may sample it. A start
+  // carries the BIST_CTRL value of its write. The word is not reloaded during reset either: the reset drops the
+  // request at once, and a request that the core has already seen is taken within three clk edges, well inside
+  // the reset's minimum low time, so the core takes that word whole.
   logic [28:0] set_data_q;
 
   assign set_data = set_data_q;
@@ -202,18 +224,31 @@
   );
 
   always_ff @(posedge pclk) begin
-    if (!set_req) begin
-      set_data_q <= {start_pending_q, bist_schedule_q, bist_mask_q, watermark_q, evict_enable_q};
+    if (!set_req && rst_n) begin
+      set_data_q <= {start_pending_q,
+                     start_pending_q ? start_schedule_q : bist_schedule_q,
+                     start_pending_q ? start_mask_q : bist_mask_q,
+                     watermark_q, evict_enable_q};
     end
   end
 
+  // A start waits from its write until the request rises with the word that carries it. The core takes that
+  // word's start unless rst_n cuts the handshake, and then the start is lost. The request's last value marks
+  // the rise, so a start taken while an earlier word is still presented is not cleared by it, and a start written
+  // at the edge that clears the sent one is taken.
+  assign start_sent = set_req && !set_req_q && set_data_q[28];
+
   always_ff @(posedge pclk or negedge rst_n) begin
     if (!rst_n) begin
+      set_req_q <= 1'b0;
       start_pending_q <= 1'b0;
-    end else if (write_done && (word == AddrBistStart) && apb_wdata[0]) begin
-      start_pending_q <= 1'b1;
-    end else if (set_req && set_data_q[28]) begin
-      start_pending_q <= 1'b0;
+    end else begin
+      set_req_q <= set_req;
+      if (start_taken) begin
+        start_pending_q <= 1'b1;
+      end else if (start_sent) begin
+        start_pending_q <= 1'b0;
+      end
     end
   end
 
--- rtl/top/emap_core_regs.sv
+++ rtl/top/emap_core_regs.sv
@@ -44,17 +44,20 @@
   endfunction
 
   // SETTINGS CAPTURE
-  // The first word after a reset is taken without its start bit, because that start may have been delivered
-  // before the reset.
+  // The reset drops the acknowledge and sets the request as seen, so the acknowledge rises again only once the
+  // request has been seen low after the reset. The first word captured after a reset is then one that the
+  // register file loaded after the reset began, so it carries no start that the core took before it, and it
+  // carries every start still waiting.
   logic set_req_seen;
   logic set_ack_q;
-  logic primed_q;
   logic capture;
 
   assign set_ack = set_ack_q;
   assign capture = set_req_seen && set_ack_q;
 
-  emap_sync u_set_req_sync (
+  emap_sync #(
+    .RESET_VALUE (1'b1)
+  ) u_set_req_sync (
     .clk   (clk),
     .rst_n (rst_n),
     .d     (set_req),
@@ -63,16 +66,12 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      set_ack_q <= 1'b1;
-      primed_q <= 1'b0;
+      set_ack_q <= 1'b0;
       bist_start <= 1'b0;
       settings_loaded <= 1'b0;
     end else begin
       set_ack_q <= !set_req_seen;
-      if (!set_req_seen) begin
-        primed_q <= 1'b1;
-      end
-      bist_start <= capture && primed_q && set_data[28];
+      bist_start <= capture && set_data[28];
       settings_loaded <= capture;
     end
   end
--- rtl/top/emap_top.sv
+++ rtl/top/emap_top.sv
@@ -597,6 +597,7 @@
 
   // TEST ACCESS AND BIST CONTROL
   logic        tap_start_toggle;
+  logic        tap_start_ack;
   logic [12:0] tap_mask;
   logic        tap_schedule;
   logic        engine_idle_q;
@@ -617,6 +618,7 @@
     .tdo             (tdo),
     .test_mode       (test_mode),
     .mbist_start_tgl (tap_start_toggle),
+    .mbist_start_ack (tap_start_ack),
     .mbist_mask      (tap_mask),
     .mbist_sched     (tap_schedule),
     .mbist_busy      (bist_busy),
@@ -629,6 +631,7 @@
     .rst_n             (rst_core_n),
     .scan_hold         (scan_hold),
     .tap_start_tgl     (tap_start_toggle),
+    .tap_start_ack     (tap_start_ack),
     .tap_mask          (tap_mask),
     .tap_sched         (tap_schedule),
     .apb_start         (apb_bist_start),
