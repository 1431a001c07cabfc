--- model/Makefile
+++ model/Makefile
@@ -11,7 +11,7 @@
 RUNS := commands pipeline pipeline_spread pipeline_spread_hand \
         commands_no_charge commands_charge_late commands_clean_page commands_retry commands_pin \
         pipeline_retire_at_write pipeline_retire_early pipeline_early_write pipeline_window3 \
-        pipeline_no_way_slot pipeline_no_interlock pipeline_hand_delay pipeline_wait
+        pipeline_no_way_slot pipeline_no_interlock pipeline_hand_delay pipeline_wait pipeline_hand_mask
 
 set.pipeline_spread := TRAFFIC=1 HAND=false
 set.pipeline_spread_hand := TRAFFIC=1 MAX_WAIT=2
@@ -28,6 +28,7 @@
 set.pipeline_no_interlock := INTERLOCK=false
 set.pipeline_hand_delay := TRAFFIC=1 MAX_WAIT=1
 set.pipeline_wait := MAX_WAIT=2
+set.pipeline_hand_mask := HAND_MASK=false
 
 expect.commands_no_charge := victim credits never over-committed
 expect.commands_charge_late := victim credits never over-committed
@@ -42,6 +43,7 @@
 expect.pipeline_no_interlock := without the effect of an older command
 expect.pipeline_hand_delay := waited too long
 expect.pipeline_wait := waited too long
+expect.pipeline_hand_mask := status read without the effect of an older command
 
 .PHONY: model clean
 model: $(RUNS:%=$(BUILD)/%.ok)
--- model/pipeline.m
+++ model/pipeline.m
@@ -11,6 +11,7 @@
   WAY_SLOT: true;            -- no E2 load whose read meets a way write
   INTERLOCK: true;
   MAX_WAIT: 3;
+  HAND_MASK: true;           -- a visit's status write covers every field that it changes
 
 type
   Bucket: 0..BUCKETS-1;
@@ -326,6 +327,10 @@
       statusWriters := statusWriters + 1;
       writeBucket := pipe[k].cmd.bucket;
       writeStatus := pipe[k].cmd.wantStatus + 1;
+      -- A mask without the lowered heat leaves the macro's word as it was, while the window shows the change.
+      if pipe[k].cmd.kind = VISIT & !HAND_MASK then
+        writeStatus := sramStatus[pipe[k].cmd.bucket];
+      endif;
       if pipe[k].cmd.kind = SPLIT then
         wayWriter := true;
         wayBucket := pipe[k].cmd.bucket;
