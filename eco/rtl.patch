--- rtl/bank/emap_bank_hand.sv
+++ rtl/bank/emap_bank_hand.sv
@@ -11,7 +11,7 @@ module emap_bank_hand (
   input  logic       places_free,          // both hand places of the victim buffer are free
 
   input  logic       visit_done,
-  input  logic       visit_progress,       // the visit evicted or cleared a reference bit
+  input  logic       visit_progress,       // the visit evicted, cleared a reference bit or lowered a heat
   input  logic       grant,
 
   output logic       request,
--- rtl/bank/emap_bank_overlap.sv
+++ rtl/bank/emap_bank_overlap.sv
@@ -57,6 +57,8 @@ module emap_bank_overlap (
   logic [1:0]       clean_match;
   logic [1:0]       raise;
   logic [1:0][1:0]  heat_raised;
+  logic [1:0]       aging;                   // hand may age or evict the way
+  logic [1:0]       cold;                    // heat is zero
 
   assign way[0]   = way0;
   assign way[1]   = way1;
@@ -118,7 +120,9 @@ module emap_bank_overlap (
                        (way_page_at_start[k] == command_page_at_way[k]);
       raise[k]       = is_lookup && hit[k];
       heat_raised[k] = (field[k][4:3] == 2'd3) ? 2'd3 : field[k][4:3] + 2'd1;
-      evict[k]       = is_hand && hand_allowed && field[k][0] && !field[k][1] && !field[k][2] && !field[k][5];
+      aging[k]       = is_hand && hand_allowed && field[k][0] && !field[k][1] && !field[k][2] && !field[k][5];
+      cold[k]        = (field[k][4:3] == 2'd0);
+      evict[k]       = aging[k] && cold[k];
 
       field_next[k] = field[k];
       if (raise[k]) begin
@@ -137,6 +141,9 @@ module emap_bank_overlap (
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
@@ -872,13 +872,14 @@ module emap_bank_pipe (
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
@@ -36,7 +36,7 @@ module emap_tap (
   localparam logic [3:0]  IR_IDCODE = 4'b0001;
   localparam logic [3:0]  IR_SCAN_MODE = 4'b0100;
   localparam logic [3:0]  IR_MBIST = 4'b0101;
-  localparam logic [31:0] IDCODE = 32'h1E3A0001;
+  localparam logic [31:0] IDCODE = 32'h2E3A0001;
 
   state_t      state_q;
   state_t      state_next;
