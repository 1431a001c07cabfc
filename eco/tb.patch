--- tb/emap_bench_pkg.sv
+++ tb/emap_bench_pkg.sv
@@ -15,6 +15,17 @@
   int fault_bit = 0;
   bit fault_value = 0;
 
+  // RANDOM START
+  bit scramble_macros = 0;                       // the macro models fill themselves with random words at 1 ns
+  bit [31:0] scramble_state = 32'h1234_5679;
+
+  function automatic bit [31:0] scramble_word();
+    scramble_state = scramble_state ^ (scramble_state << 13);
+    scramble_state = scramble_state ^ (scramble_state >> 17);
+    scramble_state = scramble_state ^ (scramble_state << 5);
+    return scramble_state;
+  endfunction
+
   // CLOCK EDGES
   longint macro_edges[13];                       // rising edges at each macro's port A clock
   bit macro_bound[13];
--- tb/emap_sram_1p_model.sv
+++ tb/emap_sram_1p_model.sv
@@ -62,6 +62,16 @@
     end
   end
 
+  // RANDOM START
+  initial begin
+    #1;
+    if (scramble_macros && number >= 0) begin
+      for (int address = 0; address < 256; address++) begin
+        i_SRAM_1P_behavioral_bm_bist.memory[address] = {scramble_word(), scramble_word()};
+      end
+    end
+  end
+
   // STUCK CELL
   // The cell is set again shortly after every clock edge, so a write cannot clear it and every read at a later
   // edge sees it, whatever the phase of the clock.
--- tb/emap_sram_2p_model.sv
+++ tb/emap_sram_2p_model.sv
@@ -97,6 +97,16 @@
     end
   end
 
+  // RANDOM START
+  initial begin
+    #1;
+    if (scramble_macros && number >= 0) begin
+      for (int address = 0; address < 256; address++) begin
+        i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = 16'(scramble_word());
+      end
+    end
+  end
+
   // STUCK CELL
   // set again shortly after every edge of either port's clock
   always @(posedge clock_a or negedge clock_a or posedge clock_b or negedge clock_b) begin
--- tb/emap_tb.sv
+++ tb/emap_tb.sv
@@ -96,7 +96,7 @@
   localparam bit [11:0] REG_CNT_DESTAGE = 12'h05C;
 
   localparam bit [31:0] ID_VALUE = 32'h454D4150;
-  localparam bit [31:0] IDCODE_VALUE = 32'h1E3A0001;
+  localparam bit [31:0] IDCODE_VALUE = TAP_IDCODE;
   localparam int SWEEP_CYCLES = 256;
   localparam int LATENCY_SPEC = 8;
 
@@ -177,6 +177,10 @@
   bit chase_on;
   longint chase_hit_edge[256];         // last accepted LOOKUP of bank 3 that hit, by bucket
   longint chase_evict_edge[256];       // last eviction record of bank 3, by bucket
+  bit visits_on[4];                    // evictions of the bank are held to the visit that the model gives
+  int visit_due[4][256][2];            // visit of the running hand that evicts the way; 0 kept, -1 unknown
+  int visit_bucket[4][$];              // evictions in their order on dst_
+  int visit_way[4][$];
   event host_sampled;
 
   // throughput and latency
@@ -206,9 +210,16 @@
   longint ready_low_streak;
   longint ready_low_max;
   longint ready_falls;                 // with no commands waiting, each fall is a BIST start
+  longint ready_rises;                 // each rise after a fall ends a BIST
 
   bit trace_on;
 
+  // BIST starts across the clock domains
+  realtime last_clk_rise;
+  longint pclk_rises;
+  int apb_steps_done;
+  bit crossing_bank_filled;
+
   function automatic string way_text(way_t w);
     if (!w.valid) begin
       return "free";
@@ -296,6 +307,14 @@
     end
   end
 
+  always @(posedge clk) begin
+    last_clk_rise = $realtime;
+  end
+
+  always @(posedge pclk) begin
+    pclk_rises++;
+  end
+
   // SCOREBOARD
   function automatic void flush_scoreboard();
     for (int bank = 0; bank < 4; bank++) begin
@@ -472,6 +491,9 @@
                        result_text(entry.result)));
       end
       count_result(entry.cmd, int'(entry.result[10:8]));
+      if (visits_on[bank] && entry.result[10:8] == 3'(ST_HIT)) begin
+        unknown_visit(bank, entry.cmd[31:12], int'(entry.result[42:31]));
+      end
       if (chase_on && bank == 3 && entry.result[10:8] == 3'(ST_HIT)) begin
         chase_hit_edge[bucket_of(entry.cmd[31:12])] = entry.accept_edge;
         if (chase_evict_edge[bucket_of(entry.cmd[31:12])] > entry.accept_edge) begin
@@ -490,6 +512,7 @@
 
   function automatic void check_record(bit [63:0] data, longint edge_number);
     int bank;
+    int eviction_way;
     bank = record_bank(data);
     count_destage++;
     if (trace_on) begin
@@ -502,16 +525,21 @@
       end
       return;
     end
+    eviction_way = model.way_of(data);
     if (evict_allowed[bank] && model.take_eviction(data)) begin
       evictions_seen[bank]++;
       last_eviction_bucket[bank] = bucket_of(data[31:12]);
-      // A hit sets the reference bit, so the hand's next visit clears it and only the visit a lap later may
-      // evict. Nothing restarts the hand during the chase, and the hand visits every other bucket before it
-      // returns, so a lap is at least 256 cycles.
+      if (visits_on[bank]) begin
+        visit_bucket[bank].push_back(last_eviction_bucket[bank]);
+        visit_way[bank].push_back(eviction_way);
+      end
+      // A hit sets the reference bit and leaves a heat of at least one, so the hand's next visit clears the bit,
+      // the one a lap later lowers the heat, and only a later one may evict. Nothing restarts the hand during the
+      // chase, and the hand visits every other bucket before it returns, so a lap is at least 256 cycles.
       if (chase_on && bank == 3) begin
         chase_evict_edge[last_eviction_bucket[bank]] = edge_number;
       end
-      if (chase_on && bank == 3 && edge_number - chase_hit_edge[last_eviction_bucket[bank]] < 256) begin
+      if (chase_on && bank == 3 && edge_number - chase_hit_edge[last_eviction_bucket[bank]] < 2 * 256) begin
         fail($sformatf("bank 3 evicted %s %0d cycles after a LOOKUP hit it", record_text(data),
                        edge_number - chase_hit_edge[last_eviction_bucket[bank]]));
       end
@@ -522,6 +550,115 @@
                    expect_records[bank].size() ? record_text(expect_records[bank][0]) : "none of this bank"));
   endfunction
 
+  // VISITS OF THE HAND
+  // From a known state and with nothing else restarting it, the hand evicts each clean, unpinned way on exactly
+  // its visit r + h + 1. The order of the records on dst_ then has to match the order of those visits for one
+  // first bucket and one direction of the hand.
+  function automatic void unknown_visit(int bank, bit [19:0] tag, int sector);
+    int bucket;
+    bucket = bucket_of(tag);
+    for (int way = 0; way < 2; way++) begin
+      way_t w;
+      w = model.table_ways[bank][bucket][way];
+      if (w.valid && w.tag == tag && int'(w.start) <= sector && sector <= int'(w.start) + int'(w.len_m1)) begin
+        visit_due[bank][bucket][way] = -1;
+      end
+    end
+  endfunction
+
+  function automatic int start_visits(int bank);
+    int total;
+    total = 0;
+    visit_bucket[bank].delete();
+    visit_way[bank].delete();
+    for (int bucket = 0; bucket < 256; bucket++) begin
+      for (int way = 0; way < 2; way++) begin
+        visit_due[bank][bucket][way] = model.visits_to_evict(model.table_ways[bank][bucket][way]);
+        if (visit_due[bank][bucket][way] != 0) begin
+          total++;
+        end
+      end
+    end
+    visits_on[bank] = 1;
+    return total;
+  endfunction
+
+  function automatic void check_visits(int bank, string what);
+    int fits;
+    int first_bucket;
+    int turn_found;
+    int last_due;
+    int checked;
+    visits_on[bank] = 0;
+    fits = 0;
+    first_bucket = -1;
+    turn_found = 0;
+    for (int turn = -1; turn <= 1; turn += 2) begin
+      for (int first = 0; first < 256; first++) begin
+        int last_key;
+        bit in_order;
+        last_key = -1;
+        in_order = 1;
+        foreach (visit_bucket[bank][index]) begin
+          int due;
+          int key;
+          due = visit_due[bank][visit_bucket[bank][index]][visit_way[bank][index]];
+          if (due > 0) begin
+            key = (due - 1) * 256 + (turn * (visit_bucket[bank][index] - first) + 512) % 256;
+            if (key < last_key) begin
+              in_order = 0;
+              break;
+            end
+            last_key = key;
+          end
+        end
+        if (in_order) begin
+          if (fits == 0) begin
+            first_bucket = first;
+            turn_found = turn;
+          end
+          fits++;
+        end
+      end
+    end
+    checked = 0;
+    last_due = 0;
+    foreach (visit_bucket[bank][index]) begin
+      int due;
+      due = visit_due[bank][visit_bucket[bank][index]][visit_way[bank][index]];
+      if (due > 0) begin
+        checked++;
+        if (due > last_due) begin
+          last_due = due;
+        end
+      end
+    end
+    if (fits == 0) begin
+      fail($sformatf("%s: bank %0d evicted %0d ways in an order that no running hand gives", what, bank, checked));
+      foreach (visit_bucket[bank][index]) begin
+        if (index < 60) begin
+          $display("  eviction %0d: bucket %0d way %0d due on visit %0d", index, visit_bucket[bank][index],
+                   visit_way[bank][index], visit_due[bank][visit_bucket[bank][index]][visit_way[bank][index]]);
+        end
+      end
+    end else begin
+      note($sformatf("%s: bank %0d evicted %0d ways each on its visit r + h + 1, up to visit %0d, first bucket %0d, direction %0d (%0d fits)",
+                     what, bank, checked, last_due, first_bucket, turn_found, fits));
+    end
+  endfunction
+
+  // The model learns of a hand run that met only pinned and dirty extents: each bucket was visited at least
+  // once, which cleared every reference bit and changed nothing else.
+  function automatic void aged_in_model(int bank);
+    for (int bucket = 0; bucket < 256; bucket++) begin
+      model.visit(bank, bucket);
+      if (model.records.size() != 0) begin
+        fail($sformatf("bank %0d bucket %0d: an ageing run met an evictable extent", bank, bucket));
+      end
+    end
+    model.records.delete();
+  endfunction
+
   // HOST SIDE OF THE CLK DOMAIN
   // Inputs are driven at the falling edge and outputs sampled 1 ns later, so every handshake is decided before
   // the rising edge that carries it, in RTL and in zero-delay netlists alike.
@@ -618,6 +755,9 @@
       end
     end
     if (cmd_ready) begin
+      if (ready_low_streak != 0) begin
+        ready_rises++;
+      end
       ready_low_streak = 0;
     end else begin
       if (ready_low_streak == 0) begin
@@ -1873,10 +2013,12 @@
     end
     drain();
     age_references(512, 1500);
+    aged_in_model(3);
     for (int bucket = 0; bucket < 256; bucket++) begin
       send_op(OP_UNPIN, chase_tag[bucket], 0, 4095);
     end
     drain();
+    void'(start_visits(3));
 
     evict_allowed[3] = 1;
     evict_base = evictions_seen[3];
@@ -1912,6 +2054,7 @@
     end
     drain();
     expect_evictions(3, 256, 256, 8000, 600, "hand chased by LOOKUPs", evict_base);
+    check_visits(3, "hand chased by LOOKUPs");
     chase_on = 0;
     note($sformatf("hand chase: %0d LOOKUPs, %0d missed because the hand went first", sent, raced_misses));
     set_watermark(0);
@@ -2067,8 +2210,8 @@
       drain();
       trials++;
 
-      // A target that won is pinned again, which keeps its reference bit for the hand to clear. A lost one is
-      // mapped again once its record is in, and like the marker it is aged by the hand's next pass.
+      // A target that won is mapped again over itself, because a hit leaves it heat that pinning would keep. Like
+      // a lost one, whose record is in by now, it is then aged by the hand's next pass as the marker is.
       if (op == OP_LOOKUP) begin
         wait_cycles(30);
         won = model.holds(target_tag[slot], 0, 99);
@@ -2081,11 +2224,7 @@
           turn = gap;
           coarse = 0;
         end
-        if (won) begin
-          send_op(OP_PIN, target_tag[slot], 0, 4095);
-        end else begin
-          send_op(OP_MAP, target_tag[slot], 0, 99, 32'h2000 + slot, 0, 1);
-        end
+        send_op(OP_MAP, target_tag[slot], 0, 99, 32'h2000 + slot, 0, 1);
       end else if (op == OP_TRIM) begin
         send_op(OP_MAP, target_tag[slot], 0, 999, 32'h3000 + slot, 1, 0);
       end
@@ -2508,12 +2647,231 @@
     end
   endtask
 
+  // HEAT
+  // Every bank starts from random macro contents, so the reset sweep must leave an empty table. Two MAPs in every
+  // bucket then find two free ways and send no record, and the hands evict them all on their second visits.
+  task automatic swept_table();
+    int target[4];
+    int evict_base[4];
+
+    for (int bucket = 0; bucket < 256; bucket++) begin
+      for (int bank = 0; bank < 4; bank++) begin
+        send_op(OP_MAP, make_tag(bank, bucket, 240), 0, 9, 32'h100 + bucket, 0, 0);
+        send_op(OP_MAP, make_tag(bank, bucket, 241), 10, 9, 32'h200 + bucket, 0, 0);
+      end
+    end
+    drain();
+    for (int bank = 0; bank < 4; bank++) begin
+      evict_allowed[bank] = 1;
+      evict_base[bank] = evictions_seen[bank];
+      target[bank] = start_visits(bank);
+    end
+    set_watermark(512);
+    for (int bank = 0; bank < 4; bank++) begin
+      expect_evictions(bank, target[bank], target[bank], 20000, 300, "table after random status words",
+                       evict_base[bank]);
+      check_visits(bank, "table after random status words");
+    end
+    set_watermark(0);
+    wait_cycles(100);
+    for (int bank = 0; bank < 4; bank++) begin
+      evict_allowed[bank] = 0;
+    end
+  endtask
+
+  // Bank 3's buckets hold extents of every reference bit and heat, aged ones (reference bit clear, heat from 0
+  // to 3) and fresh ones read 0 to 5 times after their MAP, so that each lap of the hand evicts some of them. The
+  // directed buckets take one extent through MAP, five LOOKUPs, a MAP over it and a splitting TRIM, and every way
+  // has to leave on the visit that its state in the model gives. Four subjects are hit between their first and
+  // second visits, once both neighbours, which go on the first visit, have left next to each other on dst_.
+  localparam int SUBJECTS = 4;
+
+  task automatic heat_chase();
+    bit [19:0] tag;
+    bit [19:0] other;
+    int subject[SUBJECTS];
+    bit subject_done[SUBJECTS];
+    int hits_done;
+    int target;
+    int evict_base;
+    int waited;
+
+    subject = '{60, 190, 100, 230};
+    pulse_rst_n(4);
+    wait_sweep();
+    set_watermark(0);
+    set_evict_ctrl(4'b1000);
+
+    // aged extents, pinned while the hand clears their reference bits
+    for (int bucket = 0; bucket < 256; bucket++) begin
+      int kind;
+      kind = bucket % 12;
+      for (int index = 0; index < SUBJECTS; index++) begin
+        if (bucket == subject[index] - 1 || bucket == subject[index] + 1) begin
+          kind = 1;
+        end
+        if (bucket == subject[index]) begin
+          kind = 6;
+        end
+      end
+      if (bucket >= 20 && bucket <= 31) begin
+        continue;
+      end
+      tag = make_tag(3, bucket, 250);
+      if (kind >= 1 && kind <= 5) begin
+        send_op(OP_MAP, tag, 0, 99, 32'h30000 + bucket, 0, 1);
+        for (int hit = 0; hit < kind - 1; hit++) begin
+          send_op(OP_LOOKUP, tag, 10 * hit, 0);
+        end
+      end
+    end
+    tag = make_tag(3, 30, 252);
+    send_op(OP_MAP, tag, 0, 999, 32'h31000, 0, 1);
+    send_op(OP_LOOKUP, tag, 0, 0);
+    send_op(OP_LOOKUP, tag, 999, 0);
+    drain();
+    age_references(512, 1500);
+    aged_in_model(3);
+    for (int bucket = 0; bucket < 256; bucket++) begin
+      send_op(OP_UNPIN, make_tag(3, bucket, 250), 0, 4095);
+    end
+    send_op(OP_UNPIN, tag, 0, 4095);
+    send_op(OP_TRIM, tag, 400, 99);
+
+    // fresh extents, and dirty or pinned ones that the hand keeps
+    for (int bucket = 0; bucket < 256; bucket++) begin
+      int kind;
+      kind = bucket % 12;
+      for (int index = 0; index < SUBJECTS; index++) begin
+        if (bucket == subject[index] - 1 || bucket == subject[index] + 1) begin
+          kind = 0;
+        end
+        if (bucket == subject[index]) begin
+          kind = (index < 2) ? 6 : 9;
+        end
+      end
+      if (bucket >= 20 && bucket <= 31) begin
+        continue;
+      end
+      tag = make_tag(3, bucket, 250);
+      if (kind >= 6) begin
+        send_op(OP_MAP, tag, 0, 99, 32'h30000 + bucket, 0, 0);
+        for (int hit = 0; hit < kind - 6; hit++) begin
+          send_op(OP_LOOKUP, tag, 10 * hit, 0);
+        end
+      end
+      if (kind != 0 && bucket % 7 == 3) begin
+        send_op(OP_MAP, make_tag(3, bucket, 251), 0, 9, 32'h32000 + bucket, 1, 0);
+        send_op(OP_LOOKUP, make_tag(3, bucket, 251), 0, 0);
+      end
+      if (kind != 0 && bucket % 7 == 5) begin
+        send_op(OP_MAP, make_tag(3, bucket, 251), 0, 9, 32'h32000 + bucket, 0, 1);
+      end
+    end
+
+    // directed buckets: the saturating raise, a MAP over a hot extent, and its remnants split by a TRIM
+    for (int step = 0; step < 5; step++) begin
+      tag = make_tag(3, 20 + 2 * step, 253);
+      send_op(OP_MAP, tag, 0, 999, 32'h33000 + 16 * step, 0, 0);
+      if (step == 4) begin
+        send_op(OP_MAP, make_tag(3, 28, 254), 0, 99, 32'h34000, 0, 0);
+        send_op(OP_LOOKUP, make_tag(3, 28, 254), 50, 0);
+      end
+      for (int hit = 0; hit < 5; hit++) begin
+        send_op(OP_LOOKUP, tag, 100 * hit, 0);
+      end
+      case (step)
+        1, 2, 3: send_op(OP_MAP, tag, 600, 599, 32'h33100 + 16 * step, 0, 0);
+        4: send_op(OP_MAP, tag, 0, 999, 32'h33200, 0, 0);
+        default: ;
+      endcase
+      if (step == 2) begin
+        send_op(OP_TRIM, tag, 200, 99);
+      end
+      if (step == 3) begin
+        send_op(OP_LOOKUP, tag, 700, 0);
+        send_op(OP_LOOKUP, tag, 1100, 0);
+        send_op(OP_TRIM, tag, 800, 99);
+      end
+    end
+    drain();
+
+    for (int bucket = 20; bucket <= 30; bucket += 2) begin
+      note($sformatf("heat bucket %0d: w0 %s | w1 %s", bucket, way_text(model.table_ways[3][bucket][0]),
+                     way_text(model.table_ways[3][bucket][1])));
+    end
+
+    // the chase
+    for (int bucket = 0; bucket < 256; bucket++) begin
+      chase_hit_edge[bucket] = -1000;
+      chase_evict_edge[bucket] = -1000;
+    end
+    chase_on = 1;
+    evict_allowed[3] = 1;
+    evict_base = evictions_seen[3];
+    target = start_visits(3);
+    subject_done = '{0, 0, 0, 0};
+    hits_done = 0;
+    apb_write_reg(REG_WATERMARK, 32'd512);
+    waited = 0;
+    while (evictions_seen[3] - evict_base < target && waited < 8000) begin
+      for (int index = 0; index < SUBJECTS; index++) begin
+        int left;
+        int right;
+        left = -1;
+        right = -1;
+        foreach (visit_bucket[3][position]) begin
+          if (visit_bucket[3][position] == subject[index] - 1) begin
+            left = position;
+          end
+          if (visit_bucket[3][position] == subject[index] + 1) begin
+            right = position;
+          end
+        end
+        if (!subject_done[index] && left >= 0 && right >= 0) begin
+          subject_done[index] = 1;
+          if (left - right == 1 || right - left == 1) begin
+            // the hand has just been at the subject, and comes back a lap later
+            model.visit(3, subject[index]);
+            model.records.delete();
+            send_op(OP_LOOKUP, make_tag(3, subject[index], 250), 99, 0);
+            drain();
+            visit_due[3][subject[index]][0] = 1 + model.visits_to_evict(model.table_ways[3][subject[index]][0]);
+            hits_done++;
+          end else begin
+            note($sformatf("heat chase: the hand started beside bucket %0d, which is not hit", subject[index]));
+          end
+        end
+      end
+      wait_cycles(1);
+      waited++;
+    end
+    expect_evictions(3, target, target, 8000, 600, "heat chase", evict_base);
+    check_visits(3, "heat chase");
+    note($sformatf("heat chase: %0d extents hit between two visits", hits_done));
+    if (hits_done < SUBJECTS - 1) begin
+      fail($sformatf("heat chase: only %0d extents were hit between two visits", hits_done));
+    end
+    chase_on = 0;
+    set_watermark(0);
+    wait_cycles(100);
+    evict_allowed[3] = 0;
+    probe_bucket(3, 26);
+    probe_bucket(3, 3);
+    drain();
+    set_evict_ctrl(4'b1111);
+  endtask
+
   task automatic test_evictor();
     bit [19:0] tag_a[4];
     bit [19:0] tag_b[4];
     bit [19:0] tag;
     int free_count;
 
+    swept_table();
+    heat_chase();
+    pulse_rst_n(4);
+    wait_sweep();
     reference_pair();
 
     // reference bits: every A is read after the hand has aged the bucket, so only the Bs may go
@@ -2792,6 +3150,7 @@
       apb_expect(REG_WATERMARK, 32'h0, "WATERMARK after presetn in a write");
     end
     resets_of_state_and_transfers();
+    presetn_across_starts();
 
     // traffic after it all
     send_op(OP_MAP, make_tag(1, 9, 141), 0, 99, 32'h123, 1, 0);
@@ -3279,6 +3638,64 @@
     apb_expect(REG_BIST_STATUS, 32'h0, $sformatf("BIST_STATUS after rst_n %0d cycles into a capture", clk_cycles));
   endtask
 
+  // rst_n is held while two MBIST scans capture, then released before a third. No BIST runs or waits, so every
+  // capture must read zero. A TAP start given during the reset is lost, and only the scan right after it may still
+  // show busy.
+  task automatic mbist_through_rst_n(string what, bit start_in_reset);
+    bit [63:0] captured;
+    bit [31:0] value_read;
+    longint falls_before;
+
+    @(posedge clk);
+    #1.3;
+    engine_reset_assert();
+    #(300.0);
+    if (start_in_reset) begin
+      tap_shift_dr(32, TAP_START_VICTIM, captured);
+    end
+    for (int scan = 1; scan <= 2; scan++) begin
+      mbist_capture(value_read);
+      if (value_read !== 32'h0 && !(start_in_reset && scan == 1 && value_read === 32'h1)) begin
+        fail($sformatf("MBIST capture %0d during rst_n %s reads %h", scan, what, value_read));
+      end
+    end
+    engine_reset_release();
+    mbist_capture(value_read);
+    if (value_read !== 32'h0) begin
+      fail($sformatf("first MBIST capture after rst_n %s reads %h", what, value_read));
+    end
+
+    // nothing starts after the sweep
+    wait_sweep();
+    falls_before = ready_falls;
+    wait_cycles(100);
+    if (ready_falls != falls_before || cmd_ready !== 1'b1) begin
+      fail($sformatf("a BIST started after rst_n %s", what));
+    end
+    apb_expect(REG_BIST_STATUS, 32'h0, $sformatf("BIST_STATUS after rst_n %s", what));
+    apb_expect(REG_BIST_DONE, 32'h0, $sformatf("BIST_DONE after rst_n %s", what));
+  endtask
+
+  // busy through rst_n after an odd and an even count of TAP starts. trst_n first returns the TAP's start request to
+  // zero, then one start runs to its end, and a second one comes during a reset.
+  task automatic tap_busy_through_rst_n();
+    bit [63:0] captured;
+    bit [31:0] value_read;
+    int low_cycles;
+
+    pulse_trst_n(2);
+    tap_idle(1);
+    tap_load(IR_MBIST);
+    tap_shift_dr(32, TAP_START_VICTIM, captured);
+    bist_window(20000, low_cycles);
+    mbist_capture(value_read);
+    if (value_read !== {13'h0, 13'h1000, 5'h0, 1'b0}) begin
+      fail($sformatf("MBIST register after a TAP start that ran reads %h", value_read));
+    end
+    mbist_through_rst_n("after one TAP start, which ran", 0);
+    mbist_through_rst_n("with a second TAP start in it", 1);
+  endtask
+
   // trst_n with the engine idle and the start toggle set by the last TAP start starts nothing.
   task automatic idle_trst_starts_nothing(string what);
     longint falls_before;
@@ -3344,6 +3761,7 @@
     for (int clk_cycles = 0; clk_cycles <= 20; clk_cycles += 2) begin
       tap_status_under_rst(clk_cycles);
     end
+    tap_busy_through_rst_n();
     apb_write_reg(REG_BIST_CTRL, 32'h1FFF);
   endtask
 
@@ -3394,6 +3812,34 @@
     end
   endtask
 
+  // With schedule 1 bank 1 runs before the victim macro, so once the run has cleared BIST_DONE, a poll must find
+  // bank 1's bits alone and never the victim's bit alone. The victim macro is the shorter test, so a run with
+  // schedule 0 shows it first.
+  task automatic scheduled_done_order();
+    bit [31:0] done_now;
+    bit cleared;
+    bit bank_alone;
+
+    cleared = 0;
+    bank_alone = 0;
+    wait (cmd_ready === 1'b0);
+    while (cmd_ready !== 1'b1) begin
+      apb_read_reg(REG_BIST_DONE, done_now);
+      if (done_now == 32'h0) begin
+        cleared = 1;
+      end else if (cleared && done_now == 32'h0000_1000) begin
+        fail("BIST_DONE shows the victim macro before bank 1 with schedule 1");
+      end else if (cleared && done_now == 32'h0000_0038) begin
+        bank_alone = 1;
+      end
+      wait_cycles(64);
+    end
+    if (!cleared || !bank_alone) begin
+      fail($sformatf("BIST_DONE polls of the scheduled BIST saw %0s", cleared ? "no reading of bank 1 alone"
+                                                                               : "no cleared value"));
+    end
+  endtask
+
   // FAULTY MACROS
   // One macro gets a stuck bit before a BIST from APB or the TAP. BIST_FAIL and the MBIST register must name
   // exactly that macro among the selected ones, with every selected macro done. The table is undefined after a
@@ -3541,6 +3987,7 @@
         drain();
       end
       bist_window(80000, low_cycles);
+      scheduled_done_order();
     join
     note($sformatf("BIST of bank 1 and the victim queue held cmd_ready low %0d more cycles", low_cycles));
     apb_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after the scheduled BIST");
@@ -3618,6 +4065,7 @@
     apb_write_reg(REG_BIST_CTRL, 32'h1FFF);
 
     bist_faults();
+    bist_start_races();
   endtask
 
   // TAP AND SCAN MODE
@@ -3868,6 +4316,538 @@
     apb_expect_fast(REG_CNT_CMD, 32'(count_cmd), 8, "CNT_CMD wait states");
   endtask
 
+  // BIST STARTS ACROSS THE CLOCK DOMAINS
+  typedef struct {
+    bit write;
+    bit [11:0] addr;
+    bit [31:0] wdata;
+  } apb_step_t;
+
+  // The sweep of second starts runs pclk at 20.2 ns. The simulator keeps clk's half period as 3.636 ns, so 9 pclk
+  // cycles are exactly 25 clk cycles, and the pclk edges fall on 9 phases against clk, 0.808 ns apart.
+  localparam int PHASE_CYCLES = 9;
+  localparam int SEQUENCE_SPACING = 34;
+
+  // Transfers back to back: each setup phase comes gap idle pclk cycles after the completion edge of the transfer
+  // before it. presetn ends the sequence.
+  task automatic apb_sequence(apb_step_t steps[$], int gap, output bit [31:0] rdata[$], output int completed);
+    int waits;
+    rdata.delete();
+    completed = 0;
+    @(negedge pclk);
+    foreach (steps[index]) begin
+      if (index > 0 && gap > 0) begin
+        apb_sel = 0;
+        apb_enable = 0;
+        apb_write = 0;
+        repeat (gap) @(negedge pclk);
+      end
+      if (!presetn) begin
+        break;
+      end
+      apb_sel = 1;
+      apb_enable = 0;
+      apb_write = steps[index].write;
+      apb_addr = steps[index].addr;
+      apb_wdata = steps[index].wdata;
+      @(negedge pclk);
+      apb_enable = 1;
+      #1;
+      waits = 0;
+      while (apb_ready !== 1'b1 && presetn && waits < 3000) begin
+        @(negedge pclk);
+        #1;
+        waits++;
+      end
+      if (!presetn) begin
+        @(negedge pclk);
+        break;
+      end
+      if (apb_ready !== 1'b1) begin
+        fail($sformatf("APB access to %03h in a sequence never completed", steps[index].addr));
+        break;
+      end
+      if (apb_slverr) begin
+        fail($sformatf("APB access to %03h in a sequence answered with slverr", steps[index].addr));
+      end
+      rdata.push_back(apb_rdata);
+      @(posedge pclk);
+      completed++;
+      apb_steps_done++;
+      @(negedge pclk);
+    end
+    apb_sel = 0;
+    apb_enable = 0;
+    apb_write = 0;
+  endtask
+
+  // Returns at a rising pclk edge such that the rising edge lead periods later comes low to high ns after a rising
+  // clk edge.
+  task automatic wait_pclk_phase(real low, real high, int lead);
+    real phase;
+    for (int edges = 0; edges < 400; edges++) begin
+      @(posedge pclk);
+      phase = $realtime + real'(lead) * pclk_period - last_clk_rise;
+      phase = phase - clk_period * $floor(phase / clk_period);
+      if (phase >= low && phase < high) begin
+        return;
+      end
+    end
+    fail($sformatf("no pclk edge %0.2f to %0.2f ns after a clk edge", low, high));
+  endtask
+
+  task automatic wait_run_end(longint rises_before, string what);
+    int waited;
+    waited = 0;
+    while (ready_rises == rises_before && waited < 30000) begin
+      wait_cycles(1);
+      waited++;
+    end
+    if (ready_rises == rises_before) begin
+      fail($sformatf("%s: cmd_ready did not rise again", what));
+    end
+  endtask
+
+  // An APB start with an empty mask clears the results, so that those of an earlier start cannot pass for the next.
+  task automatic clear_bist_results();
+    int low_cycles;
+    apb_write_reg(REG_BIST_CTRL, 32'h0);
+    apb_write_reg(REG_BIST_START, 32'h1);
+    bist_window(200, low_cycles);
+    apb_expect(REG_BIST_DONE, 32'h0, "BIST_DONE after an APB start with an empty mask");
+  endtask
+
+  // presetn comes at an offset from the completion edge of a BIST_START write, with a WATERMARK write behind it. The
+  // start may run or be lost, but it runs at most once and with its own empty mask, which leaves BIST_DONE zero.
+  task automatic presetn_across_start(real offset, output longint runs);
+    apb_step_t steps[$];
+    bit [31:0] rdata[$];
+    int completed;
+    int base;
+    int waited;
+    longint falls_before;
+    string when;
+
+    when = $sformatf("presetn %0.2f ns after BIST_START", offset);
+    steps.push_back('{1, REG_EVICT_CTRL, 32'h0});
+    steps.push_back('{1, REG_BIST_CTRL, 32'h0});
+    steps.push_back('{1, REG_BIST_START, 32'h1});
+    steps.push_back('{1, REG_WATERMARK, 32'h0AA});
+    base = apb_steps_done;
+    falls_before = ready_falls;
+    fork
+      apb_sequence(steps, 0, rdata, completed);
+      begin
+        wait (apb_steps_done == base + 3);
+        #(offset);
+        presetn = 0;
+        #(4 * pclk_period);
+        presetn = 1;
+      end
+    join
+    wait_cycles(60);
+    waited = 0;
+    while (cmd_ready !== 1'b1 && waited < 200) begin
+      wait_cycles(1);
+      waited++;
+    end
+    if (cmd_ready !== 1'b1) begin
+      fail($sformatf("cmd_ready low 260 cycles after %s", when));
+    end
+    runs = ready_falls - falls_before;
+    if (runs > 1) begin
+      fail($sformatf("%0d BIST starts from one BIST_START write, %s", runs, when));
+    end
+    apb_expect(REG_EVICT_CTRL, 32'hF, $sformatf("EVICT_CTRL after %s", when));
+    apb_expect(REG_WATERMARK, 32'h0, $sformatf("WATERMARK after %s", when));
+    apb_expect(REG_BIST_CTRL, 32'h1FFF, $sformatf("BIST_CTRL after %s", when));
+    apb_expect(REG_BIST_STATUS, 32'h0, $sformatf("BIST_STATUS after %s", when));
+    apb_expect(REG_BIST_DONE, 32'h0, $sformatf("BIST_DONE after %s", when));
+  endtask
+
+  // BIST_STATUS is read in the transfer after BIST_START and then polled as the production procedure does. Every read
+  // of 0 must come after the run, and the results read then must be those of this start. The victim macro has a
+  // stuck cell in some cases, so that BIST_FAIL tells the runs apart.
+  task automatic status_after_start(int gap, real phase, bit faulty);
+    apb_step_t steps[$];
+    bit [31:0] rdata[$];
+    bit [31:0] value_read;
+    int completed;
+    int reads;
+    longint falls_before;
+    longint rises_before;
+    string what;
+
+    what = $sformatf("BIST_STATUS read %0d idle cycles after BIST_START at %0.1f ns after clk%s", gap, phase,
+                     faulty ? ", victim faulty" : "");
+    drain();
+    clear_bist_results();
+    if (faulty) begin
+      set_fault(FAULT_CELL, MACRO_VICTIM, 93, 17, 1'b1);
+    end
+    apb_write_reg(REG_BIST_CTRL, 32'h1000);
+    wait_pclk_phase(phase, phase + 1.0, 2);
+    falls_before = ready_falls;
+    rises_before = ready_rises;
+    steps.push_back('{1, REG_BIST_START, 32'h1});
+    steps.push_back('{0, REG_BIST_STATUS, 32'h0});
+    apb_sequence(steps, gap, rdata, completed);
+    if (completed != 2 || rdata[1] !== 32'h1) begin
+      fail($sformatf("%s: BIST_STATUS reads %h", what, (completed == 2) ? rdata[1] : 32'hx));
+    end
+
+    // the production procedure: poll until 0, then read the results
+    reads = 1;
+    value_read = (completed == 2) ? rdata[1] : 32'h0;
+    while (value_read != 32'h0 && reads < 400) begin
+      apb_read_reg(REG_BIST_STATUS, value_read);
+      reads++;
+      if (value_read == 32'h0 && ready_rises == rises_before) begin
+        fail($sformatf("%s: poll %0d of BIST_STATUS reads 0 before the run has ended", what, reads));
+      end
+    end
+    apb_expect(REG_BIST_DONE, 32'h1000, $sformatf("BIST_DONE after %s", what));
+    apb_expect(REG_BIST_FAIL, faulty ? 32'h1000 : 32'h0, $sformatf("BIST_FAIL after %s", what));
+    wait_run_end(rises_before, what);
+    if (ready_falls - falls_before != 1) begin
+      fail($sformatf("%s: %0d BIST runs", what, ready_falls - falls_before));
+    end
+    clear_fault();
+    note($sformatf("%s: status read 1, then 0 after %0d polls", what, reads));
+  endtask
+
+  // MBIST scans follow the Update-DR of a start back to back, so the first capture comes two tck edges after it. Each
+  // capture before the run has ended must show busy, and the first without it the results of this start.
+  task automatic tap_busy_after_start(bit faulty);
+    bit [31:0] value;
+    bit [12:0] expected_fail;
+    bit out_bit;
+    bit ended;
+    longint falls_before;
+    longint rises_before;
+    int captures;
+    string what;
+
+    what = $sformatf("MBIST captures straight after a TAP start%s", faulty ? ", victim faulty" : "");
+    drain();
+    clear_bist_results();
+    expected_fail = faulty ? 13'h1000 : 13'h0;
+    if (faulty) begin
+      set_fault(FAULT_CELL, MACRO_VICTIM, 200, 40, 1'b0);
+    end
+    tap_load(IR_MBIST);
+    falls_before = ready_falls;
+    rises_before = ready_rises;
+    tap_quiet_step(1, "Run-Test/Idle");
+    tap_quiet_step(0, "Select-DR-Scan");
+    tap_quiet_step(0, "Capture-DR");
+    for (int bit_index = 0; bit_index < 32; bit_index++) begin
+      tap_step(bit_index == 31, TAP_START_VICTIM[bit_index], out_bit);
+    end
+    tap_quiet_step(1, "Exit1-DR");
+
+    // whether the run has ended is taken a quarter tck cycle before the capture edge
+    captures = 0;
+    value = 32'h1;
+    while (value[0] === 1'b1 && captures < 60) begin
+      tap_quiet_step(1, "Update-DR");
+      tap_quiet_step(0, "Select-DR-Scan");
+      tap_quiet_step(0, "Capture-DR");
+      ended = (ready_rises != rises_before);
+      for (int bit_index = 0; bit_index < 32; bit_index++) begin
+        tap_step(bit_index == 31, 1'b0, out_bit);
+        value[bit_index] = out_bit;
+      end
+      tap_quiet_step(1, "Exit1-DR");
+      captures++;
+      if (value[0] !== 1'b1 && !ended) begin
+        fail($sformatf("%s: capture %0d reads %h, busy low before the run has ended", what, captures, value));
+      end
+    end
+    tap_quiet_step(0, "Update-DR");
+    if (value !== {expected_fail, 13'h1000, 5'h0, 1'b0}) begin
+      fail($sformatf("%s: the capture after %0d scans reads %h, expected fail %h done 1000 busy 0", what, captures,
+                     value, expected_fail));
+    end
+    wait_run_end(rises_before, what);
+    if (ready_falls - falls_before != 1) begin
+      fail($sformatf("%s: %0d BIST runs", what, ready_falls - falls_before));
+    end
+    clear_fault();
+    note($sformatf("%s: busy in %0d captures", what, captures - 1));
+  endtask
+
+  // BIST_CTRL is written in the transfer after BIST_START, or one idle pclk cycle later, with a value that selects the
+  // status macro of bank 0. The start must run with the victim macro alone, so bank 0 keeps its extents.
+  task automatic ctrl_after_start(int gap, real phase);
+    apb_step_t steps[$];
+    bit [31:0] rdata[$];
+    bit [31:0] value_read;
+    int completed;
+    int low_cycles;
+    string what;
+
+    what = $sformatf("BIST_CTRL written %0d idle cycles after BIST_START at %0.1f ns after clk", gap, phase);
+    drain();
+    if (!crossing_bank_filled) begin
+      for (int index = 0; index < 6; index++) begin
+        send_op(OP_MAP, make_tag(0, 20 + 37 * index, 170), 100, 49, 32'h2000 + index, index % 2, 0);
+      end
+      drain();
+      crossing_bank_filled = 1;
+    end
+    apb_write_reg(REG_BIST_CTRL, 32'h1000);
+    wait_pclk_phase(phase, phase + 1.0, 2);
+    steps.push_back('{1, REG_BIST_START, 32'h1});
+    steps.push_back('{1, REG_BIST_CTRL, 32'h4});
+    apb_sequence(steps, gap, rdata, completed);
+    bist_window(20000, low_cycles);
+    apb_read_reg(REG_BIST_DONE, value_read);
+    if (value_read !== 32'h1000) begin
+      fail($sformatf("%s: BIST_DONE reads %h, expected 00001000", what, value_read));
+    end
+    apb_expect(REG_BIST_FAIL, 32'h0, $sformatf("BIST_FAIL after %s", what));
+    apb_expect(REG_BIST_CTRL, 32'h4, $sformatf("BIST_CTRL after %s", what));
+    send_op(OP_LOOKUP, make_tag(0, 20, 170), 120, 0);
+    send_op(OP_LOOKUP, make_tag(0, 57, 170), 0, 4095);
+    drain();
+    if (value_read !== 32'h1000) begin
+      pulse_rst_n(4);
+      wait_sweep();
+      crossing_bank_filled = 0;
+    end
+    note($sformatf("%s: BIST_DONE %h", what, value_read));
+  endtask
+
+  // rst_n comes 0 to 5 ns after the clk edge at which cmd_ready falls for an APB start of the victim macro. The reset
+  // ends that start, so no BIST runs after the status sweep. The pclk low phase after the write is stretched by shift,
+  // because the settings loop otherwise keeps one phase against clk while nothing else disturbs it.
+  task automatic start_before_reset(real shift, real delay);
+    apb_step_t steps[$];
+    bit [31:0] rdata[$];
+    int completed;
+    int base;
+    longint falls_after;
+    bit fell;
+    string what;
+
+    what = $sformatf("rst_n %0.2f ns after cmd_ready fell for an APB start, pclk shifted %0.1f ns", delay, shift);
+    drain();
+    fell = 0;
+    steps.push_back('{1, REG_BIST_START, 32'h1});
+    base = apb_steps_done;
+    fork
+      apb_sequence(steps, 0, rdata, completed);
+      begin
+        wait (apb_steps_done == base + 1);
+        pclk_period = pclk_period + 2.0 * shift;
+        @(negedge pclk);
+        pclk_period = pclk_period - 2.0 * shift;
+      end
+      begin
+        for (int edges = 0; edges < 100 && !fell; edges++) begin
+          @(posedge clk);
+          #0.001;
+          fell = (cmd_ready === 1'b0);
+        end
+        if (fell) begin
+          #((delay > 0.001) ? delay - 0.001 : 0.0);
+          engine_reset_assert();
+          #(4 * clk_period);
+          engine_reset_release();
+        end
+      end
+    join
+    if (!fell) begin
+      fail($sformatf("%s: cmd_ready did not fall", what));
+      return;
+    end
+    wait_sweep();
+    falls_after = ready_falls;
+    apb_expect(REG_BIST_STATUS, 32'h0, $sformatf("BIST_STATUS after %s", what));
+    apb_expect(REG_BIST_DONE, 32'h0, $sformatf("BIST_DONE after %s", what));
+    apb_expect(REG_BIST_FAIL, 32'h0, $sformatf("BIST_FAIL after %s", what));
+    wait_cycles(100);
+    if (ready_falls != falls_after || cmd_ready !== 1'b1) begin
+      fail($sformatf("%s: a BIST started after the sweep", what));
+    end
+
+    // a run of the cleared start ends before the next case
+    if (cmd_ready !== 1'b1 || sweep_wait) begin
+      bist_may_follow = 1;
+      wait_sweep(30000);
+      bist_may_follow = 0;
+      pulse_rst_n(4);
+      wait_sweep();
+    end
+  endtask
+
+  // presetn at every offset over more than one turn of the settings loop
+  task automatic presetn_across_starts();
+    longint runs;
+    int taken;
+
+    clear_bist_results();
+    taken = 0;
+    for (int offset = 0; offset < 128; offset++) begin
+      presetn_across_start(real'(offset) + 0.25, runs);
+      taken += int'(runs);
+    end
+    note($sformatf("presetn across BIST_START: %0d of 128 starts taken", taken));
+  endtask
+
+  // BIST_CTRL, BIST_START, BIST_CTRL and BIST_START back to back, while records wait behind a stalled destage port
+  // and hold the first start. The second start must be ignored, so the first runs alone with its empty mask, ends
+  // a few cycles after the port is released and leaves bank 0's extents in place. A sequence that cannot start at
+  // planned_edge starts a whole number of PHASE_CYCLES later, so that it keeps its phase.
+  task automatic second_start_while_waiting(int index, longint planned_edge, output longint start_edge,
+                                            output bit failed);
+    apb_step_t steps[$];
+    bit [31:0] rdata[$];
+    bit [31:0] value_read;
+    int completed;
+    int low_cycles;
+    longint falls_before;
+    string what;
+
+    what = $sformatf("second BIST_START %0d while the first waits", index);
+    failed = 0;
+    dst_hold_low = 1;
+    for (int bucket = 40; bucket < 44; bucket++) begin
+      send_op(OP_MAP, make_tag(1, bucket, 174), 0, 9, 32'h2500 + 4 * index + bucket, 0, 0);
+    end
+    wait_sent();
+    start_edge = planned_edge;
+    while (start_edge <= pclk_rises) begin
+      start_edge += PHASE_CYCLES;
+    end
+    while (pclk_rises < start_edge) begin
+      @(posedge pclk);
+    end
+
+    steps.push_back('{1, REG_BIST_CTRL, 32'h0});
+    steps.push_back('{1, REG_BIST_START, 32'h1});
+    steps.push_back('{1, REG_BIST_CTRL, 32'h4});
+    steps.push_back('{1, REG_BIST_START, 32'h1});
+    falls_before = ready_falls;
+    apb_sequence(steps, 0, rdata, completed);
+    wait_cycles(32);
+    if (cmd_ready !== 1'b0) begin
+      fail($sformatf("%s: no BIST waits for the records", what));
+    end
+
+    // the empty mask tests nothing once the records have left
+    dst_hold_low = 0;
+    low_cycles = 0;
+    while (cmd_ready !== 1'b1 && low_cycles < 200) begin
+      wait_cycles(1);
+      low_cycles++;
+    end
+    if (cmd_ready !== 1'b1) begin
+      failed = 1;
+      bist_window(40000, low_cycles);
+      apb_read_reg(REG_BIST_DONE, value_read);
+      fail($sformatf("%s: a BIST ran %0d cycles after the records left, BIST_DONE %h", what, low_cycles + 200,
+                     value_read));
+    end
+    if (ready_falls - falls_before != 1) begin
+      failed = 1;
+      fail($sformatf("%s: %0d BIST runs", what, ready_falls - falls_before));
+    end
+    drain();
+  endtask
+
+  // The settings loop repeats its turns every 9 pclk cycles during the sweep, and one turn in each 9 cycles takes
+  // a pclk cycle more than the others. A first start that just misses the word leaving ahead of that turn still
+  // waits when the second start completes. Sequences 34 pclk cycles apart start from each of the 9 phases in turn,
+  // twice over. The pclk edges are first moved 0.2 ns clear of the clk edges, so that no two edges coincide.
+  task automatic start_during_waiting_start();
+    real period_before;
+    real phase;
+    real shift;
+    longint planned_edge;
+    longint start_edge;
+    bit failed;
+    int count;
+
+    drain();
+    for (int index = 0; index < 4; index++) begin
+      send_op(OP_MAP, make_tag(0, 60 + 37 * index, 174), 200, 99, 32'h2400 + index, index % 2, 0);
+      send_op(OP_MAP, make_tag(1, 40 + index, 174), 0, 9, 32'h2500, 0, 0);
+    end
+    drain();
+
+    // pclk period and phase
+    period_before = pclk_period;
+    pclk_period = 20.2;
+    repeat (3) @(posedge pclk);
+    phase = $realtime - last_clk_rise;
+    shift = 0.2 - (phase - 0.808 * $floor(phase / 0.808));
+    if (shift < 0.0) begin
+      shift = shift + 0.808;
+    end
+    pclk_period = pclk_period + 2.0 * shift;
+    @(negedge pclk);
+    pclk_period = pclk_period - 2.0 * shift;
+
+    failed = 0;
+    count = 0;
+    planned_edge = pclk_rises + 2;
+    while (count < 2 * PHASE_CYCLES && !failed) begin
+      second_start_while_waiting(count, planned_edge, start_edge, failed);
+      planned_edge = start_edge + SEQUENCE_SPACING;
+      count++;
+    end
+    pclk_period = period_before;
+
+    apb_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after second starts while the first waits");
+    apb_expect(REG_BIST_DONE, 32'h0, "BIST_DONE after second starts while the first waits");
+    apb_expect(REG_BIST_FAIL, 32'h0, "BIST_FAIL after second starts while the first waits");
+    for (int index = 0; index < 4; index++) begin
+      send_op(OP_LOOKUP, make_tag(0, 60 + 37 * index, 174), 250, 0);
+    end
+    drain();
+    if (failed) begin
+      pulse_rst_n(4);
+      wait_sweep();
+    end
+    note($sformatf("second BIST_START while the first waits: %0d sequences", count));
+  endtask
+
+  task automatic bist_start_races();
+    // BIST_STATUS and the MBIST busy bit from the start
+    for (int trial = 0; trial < 8; trial++) begin
+      status_after_start(trial % 2, real'(trial / 2) * clk_period / 4.0, trial % 3 == 1);
+    end
+    for (int trial = 0; trial < 4; trial++) begin
+      tap_busy_after_start(trial % 2 == 1);
+    end
+
+    // BIST_CTRL right after BIST_START
+    for (int trial = 0; trial < 32; trial++) begin
+      ctrl_after_start(trial / 16, real'(trial % 16) * clk_period / 16.0);
+    end
+    pulse_rst_n(4);
+    wait_sweep();
+
+    // a second start while the first waits
+    start_during_waiting_start();
+
+    // a start taken just before rst_n
+    apb_write_reg(REG_BIST_CTRL, 32'h1000);
+    for (int shift = 0; shift < 15; shift++) begin
+      for (int delay = 0; delay < 5; delay++) begin
+        start_before_reset(real'(shift) * 0.5, real'(delay) * 1.25);
+      end
+    end
+    apb_write_reg(REG_BIST_CTRL, 32'h1FFF);
+
+    // traffic after it all
+    send_op(OP_MAP, make_tag(2, 88, 171), 0, 99, 32'h4321, 1, 0);
+    send_op(OP_LOOKUP, make_tag(2, 88, 171), 50, 0);
+    drain();
+  endtask
+
   // MAIN
   initial begin
     // every bench variable is set here, because netlist runs start them at random values
@@ -3902,6 +4882,11 @@
     ready_low_streak = 0;
     ready_low_max = 0;
     ready_falls = 0;
+    ready_rises = 0;
+    last_clk_rise = 0.0;
+    pclk_rises = 0;
+    apb_steps_done = 0;
+    crossing_bank_filled = 0;
     next_id = 0;
     traffic_on = 0;
     garbage_on = 0;
@@ -3956,6 +4941,10 @@
     if (test_name == "random") begin
       pre_reset_garbage();
     end
+    if (test_name == "evictor") begin
+      scramble_state = rng_state;
+      scramble_macros = 1;
+    end
     initial_reset();
 
     case (test_name)
