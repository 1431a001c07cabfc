--- model/emap_ref_pkg.sv
+++ model/emap_ref_pkg.sv
@@ -17,6 +17,9 @@
   localparam int ST_BADRANGE = 5;
   localparam int ST_BADOP = 6;
 
+  // IDENTIFICATION
+  localparam bit [31:0] TAP_IDCODE = 32'h2E3A0001;     // version 2
+
   typedef struct {
     bit valid;
     bit pin;
@@ -136,6 +139,7 @@
     bit [63:0] result;
     bit [63:0] records[$];
     bit is_miss;
+    bit progress;                      // the last hand visit evicted, cleared a reference bit or lowered a heat
 
     function new();
       clear_all();
@@ -192,7 +196,8 @@
       return w.valid && (w.tag == tag) && (int'(w.start) <= e) && (w_end >= s);
     endfunction
 
-    // An eviction record must name a clean, unpinned extent that the table holds.
+    // An eviction record must name a clean, unpinned extent that the table holds. Which visit evicts it depends
+    // on visits that the model does not see, so the testbench checks that where it knows the hand's laps.
     function bit take_eviction(bit [63:0] record);
       int bank;
       int bucket;
@@ -213,6 +218,58 @@
       return 0;
     endfunction
 
+    // way of the bucket that holds the record's extent, or -1
+    function int way_of(bit [63:0] record);
+      int bank;
+      int bucket;
+      bank = record_bank(record);
+      bucket = bucket_of(record[31:12]);
+      for (int way = 0; way < 2; way++) begin
+        way_t w;
+        w = table_ways[bank][bucket][way];
+        if (w.valid && w.tag == record[31:12] && w.start == record[11:0] && w.len_m1 == record[43:32] &&
+            w.page == record[62:44]) begin
+          return way;
+        end
+      end
+      return -1;
+    endfunction
+
+    // HAND
+    // Visits of a running hand, this one included, that evict the way when nothing hits it in between. Zero for a
+    // way that the hand keeps.
+    function int visits_to_evict(way_t w);
+      if (!w.valid || w.pin || w.dirty) begin
+        return 0;
+      end
+      return int'(w.refbit) + int'(w.heat) + 1;
+    endfunction
+
+    // one visit of the bank's hand at a bucket, with its records
+    function void visit(int bank, int bucket);
+      records.delete();
+      progress = 0;
+      for (int way = 0; way < 2; way++) begin
+        way_t w;
+        w = table_ways[bank][bucket][way];
+        if (!w.valid) begin
+          continue;
+        end
+        if (w.refbit) begin
+          table_ways[bank][bucket][way].refbit = 0;
+          progress = 1;
+        end else if (!w.pin && !w.dirty) begin
+          if (w.heat != 0) begin
+            table_ways[bank][bucket][way].heat = w.heat - 1;
+          end else begin
+            records.push_back(make_record(w, 0));
+            table_ways[bank][bucket][way] = '{default: '0};
+          end
+          progress = 1;
+        end
+      end
+    endfunction
+
     function bit holds(bit [19:0] tag, int start, int len_m1);
       int bank;
       int bucket;
