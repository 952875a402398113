--- a/tb/rob_tb.sv
+++ b/tb/rob_tb.sv
@@ -48,12 +48,11 @@
   localparam int READY_BURSTS    = 2;
   localparam int READY_COUNTED   = 3;
 
-  // Grants of other relaxed lines of its bank that a ready relaxed line may
-  // wait behind: at most 255 before each offer, and a pass of the candidate
-  // pointer for each offer that finds the bank without a grant. A pass of
-  // the contention run holds about 20 grants and loses the offer about four
-  // times in five, so the limit leaves room for some 100 lost offers.
-  localparam int RELAXED_WAIT_LIMIT = 8 * 255;
+  // Relaxed lines of its bank that may leave the host port between the last
+  // beat of a relaxed line and its own delivery: 255 offers of other tags
+  // once it is written, 255 earlier lines, and 7 lines of the bank's other
+  // slots whose last beat came later but which were written first
+  localparam int RELAXED_WAIT_BOUND = 255 + 255 + 7;
 
   // AHB-Lite transfer kinds
   localparam int AHB_OURS  = 0;
@@ -315,10 +314,20 @@
   int     pop_budget;
   longint pop_from_edge;
 
-  // Relaxed line watched for its wait, and the other relaxed lines of its
-  // bank delivered after its last beat
-  int     watch_tag;
-  int     watch_overtakes;
+  // Relaxed line wait. Each bank counts its relaxed lines delivered, and a
+  // relaxed line takes the count of its bank at its last beat.
+  typedef struct {
+    int     tag;
+    longint mark;
+  } relaxed_entry_t;
+
+  longint         relaxed_delivered [4];
+  longint         relaxed_mark [NUM_TAGS];
+  longint         relaxed_waited [NUM_TAGS];
+  bit             relaxed_reported [NUM_TAGS];
+  relaxed_entry_t relaxed_waiting [4][$];
+  int             relaxed_sent_now [$];
+  longint         relaxed_wait_max;
 
   // Faulty SRAM cells of the run (+sram_fault) and the MBIST result expected
   string       fault_view;
@@ -350,6 +359,7 @@
   endfunction
 
   task automatic finish_bench();
+    $display("FIGURE relaxed_wait_grants %0d", relaxed_wait_max);
     if (total_errors() == 0) begin
       $display("test %s: %0d lines checked", test_name, model.delivered_count);
       $display("BENCH PASS");
@@ -376,8 +386,11 @@
       link_next_edge[link]     = 0;
       link_valid[link]         = 1'b0;
     end
-    for (int bank = 0; bank < 4; bank++)
+    for (int bank = 0; bank < 4; bank++) begin
       pool[bank].delete();
+      relaxed_waiting[bank].delete();
+    end
+    relaxed_sent_now.delete();
     issue_queue.delete();
     issued_tags.delete();
     issue_presenting = 1'b0;
@@ -695,6 +708,69 @@
   endfunction
 
   // ==========================================================================
+  // Relaxed line wait
+  // ==========================================================================
+
+  function automatic longint relaxed_wait(int tag);
+    if (model.outstanding[tag] && model.sent[tag])
+      return relaxed_delivered[tag / 256] - relaxed_mark[tag];
+    return relaxed_waited[tag];
+  endfunction
+
+  // Marks are taken after the host port is sampled, so that a line delivered
+  // at the edge of a last beat does not count against it.
+  function automatic void relaxed_mark_sent();
+    foreach (relaxed_sent_now[index]) begin
+      relaxed_entry_t entry;
+      entry.tag  = relaxed_sent_now[index];
+      entry.mark = relaxed_delivered[entry.tag / 256];
+      if (model.outstanding[entry.tag] && model.line[entry.tag].relaxed) begin
+        relaxed_mark[entry.tag]     = entry.mark;
+        relaxed_reported[entry.tag] = 1'b0;
+        relaxed_waiting[entry.tag / 256].push_back(entry);
+      end
+    end
+    relaxed_sent_now.delete();
+  endfunction
+
+  // A line that is never delivered is caught at the delivery that takes the
+  // oldest waiting line of its bank past the bound, not at the watchdog.
+  function automatic void relaxed_delivery(int tag);
+    int             bank;
+    longint         waited;
+    relaxed_entry_t oldest;
+
+    if (!model.outstanding[tag] || !model.sent[tag] || !model.line[tag].relaxed)
+      return;
+    bank = tag / 256;
+    waited = relaxed_delivered[bank] - relaxed_mark[tag];
+    relaxed_waited[tag] = waited;
+    if (waited > relaxed_wait_max)
+      relaxed_wait_max = waited;
+    if (waited > RELAXED_WAIT_BOUND && !relaxed_reported[tag])
+      fail($sformatf("relaxed tag %0d delivered after %0d relaxed lines of bank %0d, at most %0d allowed",
+                     tag, waited, bank, RELAXED_WAIT_BOUND));
+    relaxed_delivered[bank]++;
+
+    // Oldest line still waiting
+    while (relaxed_waiting[bank].size() > 0) begin
+      oldest = relaxed_waiting[bank][0];
+      if (oldest.tag != tag && model.outstanding[oldest.tag] && model.sent[oldest.tag]
+          && relaxed_mark[oldest.tag] == oldest.mark)
+        break;
+      void'(relaxed_waiting[bank].pop_front());
+    end
+    if (relaxed_waiting[bank].size() == 0)
+      return;
+    waited = relaxed_delivered[bank] - oldest.mark;
+    if (waited > RELAXED_WAIT_BOUND && !relaxed_reported[oldest.tag]) begin
+      fail($sformatf("relaxed tag %0d still waits after %0d relaxed lines of bank %0d, at most %0d allowed",
+                     oldest.tag, waited, bank, RELAXED_WAIT_BOUND));
+      relaxed_reported[oldest.tag] = 1'b1;
+    end
+  endfunction
+
+  // ==========================================================================
   // Sample point: a tenth of a period before the rising edge
   // ==========================================================================
 
@@ -779,8 +855,11 @@
           link_first_edge[link] = edge_number + 1;
         if (edge_number + 1 >= window_start && edge_number + 1 < window_end)
           window_beats[link]++;
-        if (item.owner >= 0)
+        if (item.owner >= 0) begin
+          if (!model.sent[item.owner])
+            relaxed_sent_now.push_back(item.owner);
           model.mark_sent(edge_number + 1, item.owner);
+        end
       end else if (block_open()) begin
         link_overrun_cycles[link]++;
         if (!link_ignore_credit[link] && ready_due())
@@ -853,9 +932,7 @@
         fail($sformatf("host line of tag %0d changed without a handshake (now tag %0d)",
                        held_tag, host_line_tag));
       if (host_line_ready) begin
-        if (watch_tag >= 0 && model.sent[watch_tag] && int'(host_line_tag) != watch_tag
-            && int'(host_line_tag) / 256 == watch_tag / 256 && model.line[int'(host_line_tag)].relaxed)
-          watch_overtakes++;
+        relaxed_delivery(int'(host_line_tag));
         model.deliver(edge_number + 1, int'(host_line_tag), host_line_data, host_line_host_id,
                       host_line_domain, host_line_poison, host_line_error, host_line_length);
         line_waiting  = 1'b0;
@@ -889,6 +966,7 @@
     sample_links();
     sample_issue();
     sample_host();
+    relaxed_mark_sent();
   endfunction
 
   // ==========================================================================
@@ -1556,8 +1634,6 @@
     for (int index = 0; index < 100; index++)
       queue_completion(index % 4, pool[bank].pop_back(), 4'b0000, 1'b1, 0);
     queue_completion(0, top_tag, 4'b0000, 1'b1, 0);
-    watch_tag       = top_tag;
-    watch_overtakes = 0;
     wait_links_empty(1000, "contention backlog");
     step(20);
 
@@ -1565,7 +1641,7 @@
     ready_percent   = 20;
     gen_issue_limit = -1;
     gen_issue       = 1'b1;
-    while (model.outstanding[top_tag] && watch_overtakes <= RELAXED_WAIT_LIMIT) begin
+    while (model.outstanding[top_tag] && relaxed_wait(top_tag) <= RELAXED_WAIT_BOUND) begin
       waiting = 0;
       for (int tag = bank * 256; tag < bank * 256 + 256; tag++)
         if (model.outstanding[tag] && model.sent[tag])
@@ -1580,11 +1656,7 @@
       next_cycle();
     end
     $display("relaxed contention: tag %0d waited behind %0d relaxed lines of bank %0d",
-             top_tag, watch_overtakes, bank);
-    if (model.outstanding[top_tag])
-      fail($sformatf("relaxed tag %0d still waits behind %0d lines of its bank, at most %0d allowed",
-                     top_tag, watch_overtakes, RELAXED_WAIT_LIMIT));
-    watch_tag = -1;
+             top_tag, relaxed_wait(top_tag), bank);
 
     ready_percent = 100;
     gen_issue     = 1'b0;
@@ -1594,6 +1666,86 @@
   endtask
 
   // ==========================================================================
+  // Test: relaxed line held back by the grant pattern
+  // ==========================================================================
+
+  // Every tag is issued relaxed and only the lines of the run are completed,
+  // so a delivered tag is the only free one and is offered again at once.
+  // Five lines of the bank fill the output queue before the watched line is
+  // written. Each step then pops one line, which allows one grant, and writes
+  // one new line of the bank below the watched tag. The grant is timed to a
+  // cycle in which a new line is offered, measured on a lone line as four
+  // edges ahead of its delivery. A pointer that moves every cycle alternates
+  // the new line with the watched one, so the watched line is offered only
+  // while the queue is full or its bank is masked. A held offer is taken by
+  // the first grant.
+  task automatic test_relaxed_hold();
+    int     bank;
+    int     watched;
+    int     line_tag;
+    int     link;
+    longint offer_delay;
+    longint pop_edge;
+
+    bank    = 1;
+    watched = bank * 256 + 255;
+    issue_every_tag(100, "relaxed_hold");
+
+    // Lone line of the bank, for the cycle of its first offer
+    ready_mode    = READY_COUNTED;
+    pop_from_edge = 0;
+    pop_budget    = 1;
+    take_from_pool(bank * 256);
+    queue_completion(0, bank * 256, 4'b0000, 1'b1, 0);
+    wait_delivered(bank * 256, 100);
+    offer_delay = model.last_latency - 4;
+    issue_one(6'($urandom()), 1'b1, 0, line_tag);
+    if (line_tag != bank * 256)
+      fail($sformatf("relaxed_hold: tag %0d issued again as tag %0d", bank * 256, line_tag));
+
+    // Output queue full, host port held
+    queue_completion(0, line_tag, 4'b0000, 1'b1, 0);
+    for (int index = 1; index < 5; index++) begin
+      take_from_pool(bank * 256 + index);
+      queue_completion(index, bank * 256 + index, 4'b0000, 1'b1, 0);
+    end
+    wait_links_empty(200, "relaxed_hold queue fill");
+    step(20);
+    take_from_pool(watched);
+    queue_completion(0, watched, 4'b0000, 1'b1, 0);
+    wait_sent(watched, 100);
+    step(20);
+
+    // One pop and one new line per step
+    line_tag = bank * 256 + 5;
+    take_from_pool(line_tag);
+    link = 1;
+    forever begin
+      queue_completion(link, line_tag, 4'b0000, 1'b1, 0);
+      wait_sent(line_tag, 100);
+      pop_edge = model.sent_edge[line_tag] + offer_delay - 1;
+      while (pop_edge < edge_number + 2)
+        pop_edge += 2;
+      pop_from_edge = pop_edge;
+      pop_budget    = 1;
+      while (pop_budget > 0)
+        next_cycle();
+      if (!model.outstanding[watched] || relaxed_wait(watched) > RELAXED_WAIT_BOUND)
+        break;
+      issue_one(6'($urandom()), 1'b1, 0, line_tag);
+      if (line_tag / 256 != bank)
+        fail($sformatf("relaxed_hold: tag %0d issued, a tag of bank %0d expected", line_tag, bank));
+      link = (link + 1) % 4;
+    end
+    $display("relaxed_hold: tag %0d waited behind %0d relaxed lines of bank %0d",
+             watched, relaxed_wait(watched), bank);
+
+    ready_mode = READY_PERCENT;
+    drain_pools("relaxed_hold drain");
+    check_quiet("relaxed_hold", 1'b1);
+  endtask
+
+  // ==========================================================================
   // Test: in-order return, one bank per link, then the crossbar sweep
   // ==========================================================================
 
@@ -3431,6 +3583,7 @@
       "backpressure":  test_backpressure();
       "single_append": test_single_append();
       "relaxed_bank":  test_relaxed_bank();
+      "relaxed_hold":  test_relaxed_hold();
       "inorder":       test_inorder();
       "reset":         test_reset();
       "mbist":         test_mbist();
@@ -3472,8 +3625,14 @@
     malformed_sent   = 0;
     pop_budget       = 0;
     pop_from_edge    = 0;
-    watch_tag        = -1;
-    watch_overtakes  = 0;
+    relaxed_wait_max = 0;
+    for (int bank = 0; bank < 4; bank++)
+      relaxed_delivered[bank] = 0;
+    for (int tag = 0; tag < NUM_TAGS; tag++) begin
+      relaxed_mark[tag]     = 0;
+      relaxed_waited[tag]   = 0;
+      relaxed_reported[tag] = 1'b0;
+    end
     policy_bank      = -1;
     policy_all_strict = 1'b0;
     policy_domains   = 1;
