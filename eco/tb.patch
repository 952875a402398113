diff --git a/tb/rob_model.sv b/tb/rob_model.sv
index c257a1e..a183b76 100644
--- a/tb/rob_model.sv
+++ b/tb/rob_model.sv
@@ -10,6 +10,10 @@ package rob_model_pkg;
   localparam int NUM_BANKS   = 4;
   localparam int MAX_DOMAINS = 64;
 
+  // ORDER_CTRL word offset and its one field
+  localparam logic [5:0] ORDER_CTRL_WORD  = 6'h0E;
+  localparam int         FORCE_STRICT_BIT = 24;
+
   // Expected host line of one tag
   typedef struct {
     logic [15:0]  host_id;
@@ -26,6 +30,13 @@ package rob_model_pkg;
     bit           fails_domain;
   } line_t;
 
+  // Value of FORCE_STRICT from the edge after the one given
+  typedef struct {
+    longint edge_number;
+    bit     value;
+    bit     cleared;
+  } order_change_t;
+
   class rob_model;
 
     int     num_domains;
@@ -37,9 +48,14 @@ package rob_model_pkg;
     line_t  line [NUM_TAGS];
     longint sent_edge [NUM_TAGS];
     longint delivered_edge [NUM_TAGS];
+    longint issue_edge [NUM_TAGS];
     int     strict_queue [MAX_DOMAINS][$];
     bit     domain_failed [MAX_DOMAINS];
 
+    order_change_t order_changes [$];
+    int            forced_count;
+    int            overtake_count;
+
     int     outstanding_count;
     int     stuck_count;
     int     spurious_count;
@@ -49,9 +65,11 @@ package rob_model_pkg;
     longint last_latency;
 
     function new();
-      num_domains = 32;
-      errors      = 0;
-      max_reports = 20;
+      num_domains    = 32;
+      errors         = 0;
+      max_reports    = 20;
+      forced_count   = 0;
+      overtake_count = 0;
       clear();
     endfunction
 
@@ -75,6 +93,7 @@ package rob_model_pkg;
         bank_outstanding[bank] = 0;
       outstanding_count = 0;
       stuck_count       = 0;
+      order_changes.delete();
       clear_discards();
     endfunction
 
@@ -91,7 +110,47 @@ package rob_model_pkg;
       return outstanding_count - stuck_count;
     endfunction
 
-    // Issue handshake
+    // ORDER_CTRL
+    // A handshake at an edge takes the field as it was before that edge,
+    // and so does the read data of a transfer whose data phase ends there.
+    function bit force_strict_at(longint edge_number);
+      for (int index = order_changes.size() - 1; index >= 0; index--)
+        if (order_changes[index].edge_number < edge_number)
+          return order_changes[index].value;
+      return 1'b0;
+    endfunction
+
+    function logic [31:0] order_ctrl_read(longint edge_number);
+      logic [31:0] value;
+      value                   = 32'h0;
+      value[FORCE_STRICT_BIT] = force_strict_at(edge_number);
+      return value;
+    endfunction
+
+    // A clear by test_mode at the edge of a write wins, whichever the bench
+    // reports first.
+    function void register_write(longint edge_number, logic [31:0] addr, logic [31:0] data);
+      order_change_t change;
+      if (addr[7:2] != ORDER_CTRL_WORD)
+        return;
+      if (order_changes.size() > 0 && order_changes[$].edge_number == edge_number
+          && order_changes[$].cleared)
+        return;
+      change.edge_number = edge_number;
+      change.value       = data[FORCE_STRICT_BIT];
+      change.cleared     = 1'b0;
+      order_changes.push_back(change);
+    endfunction
+
+    function void clear_force_strict(longint edge_number);
+      order_change_t change;
+      change.edge_number = edge_number;
+      change.value       = 1'b0;
+      change.cleared     = 1'b1;
+      order_changes.push_back(change);
+    endfunction
+
+    // Issue handshake, with the relaxed flag as requested
     function void issue(longint edge_number, int tag, logic [15:0] host_id,
                         logic [5:0] domain, logic relaxed);
       int order;
@@ -102,14 +161,17 @@ package rob_model_pkg;
       sent[tag]               = 1'b0;
       line[tag].host_id       = host_id;
       line[tag].domain        = domain;
-      line[tag].relaxed       = relaxed;
+      line[tag].relaxed       = relaxed && !force_strict_at(edge_number);
       line[tag].check_context = 1'b1;
       line[tag].fails_domain  = 1'b0;
+      issue_edge[tag]         = edge_number;
       outstanding_count++;
       bank_outstanding[tag / 256]++;
+      if (relaxed && !line[tag].relaxed)
+        forced_count++;
 
       order = ordering_domain(domain);
-      if (!relaxed) begin
+      if (!line[tag].relaxed) begin
         strict_queue[order].push_back(tag);
         if (domain_failed[order])
           stuck_count++;
@@ -179,6 +241,9 @@ package rob_model_pkg;
 
       // Order within the domain
       order = ordering_domain(line[tag].domain);
+      if (line[tag].relaxed && strict_queue[order].size() > 0
+          && issue_edge[strict_queue[order][0]] < issue_edge[tag])
+        overtake_count++;
       if (!line[tag].relaxed) begin
         if (domain_failed[order])
           report(edge_number, $sformatf("tag %0d delivered from stopped domain %0d", tag, order));
diff --git a/tb/rob_tb.sv b/tb/rob_tb.sv
index 554e375..af05957 100644
--- a/tb/rob_tb.sv
+++ b/tb/rob_tb.sv
@@ -26,6 +26,7 @@ module rob_tb;
   localparam logic [31:0] REG_ERR_PARITY      = 32'h2C;
   localparam logic [31:0] REG_ERR_LOG         = 32'h30;
   localparam logic [31:0] REG_CLEAR           = 32'h34;
+  localparam logic [31:0] REG_ORDER_CTRL      = 32'h38;
 
   localparam int STATUS_IDLE         = 0;
   localparam int STATUS_FATAL        = 1;
@@ -34,6 +35,7 @@ module rob_tb;
   localparam int STATUS_INJECT_ARMED = 6;
 
   localparam logic [31:0] INJECT_FIELDS = 32'h00FF_FF7F;
+  localparam logic [31:0] FORCE_STRICT  = 32'h0100_0000;
 
   // Traffic generator bank choice
   localparam int BANKS_ROTATE = 0;
@@ -1002,6 +1004,8 @@ module rob_tb;
   endfunction
 
   function automatic void sample_cycle();
+    if (test_mode === 1'b1)
+      model.clear_force_strict(edge_number + 1);
     if (!checks_armed)
       return;
     check_reset_window();
@@ -1075,6 +1079,7 @@ module rob_tb;
     logic [2:0]  size;
     int          waits;
     logic [31:0] rdata;
+    longint      taken_edge;
     longint      done_edge;
   } ahb_t;
 
@@ -1087,7 +1092,8 @@ module rob_tb;
     item.size  = 3'b010;
     item.waits = 0;
     item.rdata = 32'h0;
-    item.done_edge = 0;
+    item.taken_edge = 0;
+    item.done_edge  = 0;
     return item;
   endfunction
 
@@ -1112,6 +1118,23 @@ module rob_tb;
     ahb_hwdata = 32'($urandom());
   endfunction
 
+  // Register model of a completed transfer of ours. An address phase before
+  // edge 3 of the release is not taken, and a write whose data phase ends
+  // at E1 is undone by the reset.
+  function automatic void register_done(ahb_t item);
+    if (!rst_n || item.taken_edge < release_edge + REG_TAKE_EDGE)
+      return;
+    if (item.write)
+      model.register_write(item.done_edge, item.addr, item.wdata);
+    else if (item.addr[7:2] == ORDER_CTRL_WORD) begin
+      if (item.rdata !== model.order_ctrl_read(item.done_edge))
+        fail($sformatf("ORDER_CTRL at 0x%02h reads %h at edge %0d, expected %h", item.addr[7:0],
+                       item.rdata, item.done_edge, model.order_ctrl_read(item.done_edge)));
+    end else if (item.rdata[FORCE_STRICT_BIT] !== 1'b0)
+      fail($sformatf("register 0x%02h reads %h, bit %0d set", item.addr[7:0], item.rdata,
+                     FORCE_STRICT_BIT));
+  endfunction
+
   // Pipelined transfers, each address phase overlapping the previous data phase
   task automatic ahb_run(ref ahb_t transfers [$]);
     int address_slot;
@@ -1169,6 +1192,8 @@ module rob_tb;
             transfers[data_slot].rdata = ahb_hrdata;
           if (ahb_hresp !== 1'b0)
             fail("ahb_hresp not OKAY");
+          if (transfers[data_slot].kind == AHB_OURS)
+            register_done(transfers[data_slot]);
           progress_edge = edge_number;
         end
         data_slot = -1;
@@ -1176,6 +1201,7 @@ module rob_tb;
           if (transfers[address_slot].kind == AHB_OURS || transfers[address_slot].kind == AHB_OTHER) begin
             data_slot  = address_slot;
             waits_left = transfers[address_slot].waits;
+            transfers[address_slot].taken_edge = edge_number + 1;
           end
           address_slot = -1;
         end
@@ -2866,9 +2892,10 @@ module rob_tb;
     for (logic [31:0] addr = REG_ERR_CORRECTED; addr <= REG_ERR_LOG; addr += 4)
       expect_register(addr, 32'h0, 32'hFFFF_FFFF, "reset value");
 
-    // Unmapped offsets read zero and ignore writes
-    for (logic [31:0] addr = 32'h38; addr < 32'h100; addr += 4) begin
-      ahb_write(addr, 32'hFFFF_FFFF);
+    // Unmapped offsets read zero and ignore writes, and so do the bits of
+    // ORDER_CTRL other than FORCE_STRICT
+    for (logic [31:0] addr = REG_ORDER_CTRL; addr < 32'h100; addr += 4) begin
+      ahb_write(addr, (addr == REG_ORDER_CTRL) ? ~FORCE_STRICT : 32'hFFFF_FFFF);
       expect_register(addr, 32'h0, 32'hFFFF_FFFF, "unmapped offset");
     end
     expect_register(REG_INJECT, 32'h0, INJECT_FIELDS, "after unmapped writes");
@@ -2988,6 +3015,9 @@ module rob_tb;
     ahb_write(REG_CLEAR, 32'h04);
     expect_register(REG_ERR_SPURIOUS, 32'd0, 32'hFFFF_FFFF, "CLEAR bit 2");
     check_quiet("regs", 1'b1);
+
+    // ORDER_CTRL accesses, and the field cleared and held by test_mode
+    force_strict_registers();
   endtask
 
   // ==========================================================================
@@ -3922,6 +3952,431 @@ module rob_tb;
     check_quiet("buffer_hit", 1'b1);
   endtask
 
+  // ==========================================================================
+  // Test: ORDER_CTRL.FORCE_STRICT
+  // ==========================================================================
+
+  // A request for the issue port, taken into issued_tags at its handshake
+  function automatic void queue_request(logic [5:0] domain, logic relaxed, longint not_before);
+    issue_t request;
+    request.host_id    = 16'($urandom());
+    request.domain     = domain;
+    request.relaxed    = relaxed;
+    request.pooled     = 1'b0;
+    request.not_before = not_before;
+    issue_queue.push_back(request);
+  endfunction
+
+  task automatic wait_requests(int count, int timeout, string what);
+    int waited;
+    waited = 0;
+    while (issued_tags.size() < count) begin
+      next_cycle();
+      waited++;
+      if (waited > timeout) begin
+        fail($sformatf("%s: %0d of %0d requests taken in %0d cycles", what, issued_tags.size(),
+                       count, timeout));
+        finish_bench();
+      end
+    end
+  endtask
+
+  // A relaxed line leaves while the strict head of its domain waits
+  task automatic expect_overtake(int tag, int head, string what);
+    wait_delivered(tag, 300);
+    if (!model.outstanding[head])
+      fail($sformatf("%s: head %0d left before tag %0d could pass it", what, head, tag));
+  endtask
+
+  // A strict line waits for the head of its domain once its completion is in
+  task automatic expect_held(int tag, int head, string what);
+    wait_sent(tag, 200);
+    step(60);
+    if (!model.outstanding[tag])
+      fail($sformatf("%s: tag %0d left ahead of the head %0d of its domain", what, tag, head));
+    if (!model.outstanding[head])
+      fail($sformatf("%s: head %0d left without its completion", what, head));
+  endtask
+
+  // Domain value of the same ordering domain, the index-th alias
+  function automatic logic [5:0] alias_domain(int domain, int index);
+    return 6'((domain + num_domains * index) % 64);
+  endfunction
+
+  task automatic pulse_test_mode(int delay, int cycles);
+    step(delay);
+    test_mode = 1'b1;
+    step(cycles);
+    test_mode = 1'b0;
+  endtask
+
+  task automatic force_strict_registers();
+    ahb_t        transfers [$];
+    ahb_t        item;
+    logic [31:0] expected [$];
+    int          reads;
+
+    expect_register(REG_ORDER_CTRL, 32'h0, 32'hFFFF_FFFF, "ORDER_CTRL reset value");
+
+    // Reads right after writes, other bits, aliases, a read ahead of a write
+    transfers.delete();
+    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ORDER_CTRL, 32'hFFFF_FFFF));
+    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
+    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ORDER_CTRL, ~FORCE_STRICT));
+    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
+    transfers.push_back(ahb_item(AHB_OURS, 1'b1, 32'h0000_0F38, FORCE_STRICT));
+    transfers.push_back(ahb_item(AHB_OURS, 1'b0, 32'hFFFF_FF38, 32'h0));
+    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
+    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ORDER_CTRL, 32'h0));
+    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
+    ahb_run(transfers);
+    expected = '{FORCE_STRICT, 32'h0, FORCE_STRICT, FORCE_STRICT, 32'h0};
+    reads    = 0;
+    foreach (transfers[index]) begin
+      if (transfers[index].write)
+        continue;
+      if (transfers[index].rdata !== expected[reads])
+        fail($sformatf("ORDER_CTRL: read %0d of the sequence gives %h, expected %h",
+                       reads, transfers[index].rdata, expected[reads]));
+      reads++;
+    end
+
+    // Bit 24 at every other offset, with the field set and bit 24 of the bus
+    // data high in each read's address phase
+    transfers.delete();
+    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ORDER_CTRL, FORCE_STRICT));
+    for (logic [31:0] addr = 32'h0; addr < 32'h100; addr += 4) begin
+      if (addr == REG_ORDER_CTRL)
+        continue;
+      transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ID, 32'hFFFF_FFFF));
+      transfers.push_back(ahb_item(AHB_OURS, 1'b0, addr, 32'h0));
+    end
+    ahb_run(transfers);
+
+    // Bit 24 of the write data selects nothing in a read after a write elsewhere
+    transfers.delete();
+    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_INJECT, 32'h0100_0000));
+    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_INJECT, 32'h0));
+    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_CLEAR, 32'h0100_0000));
+    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ERR_CORRECTED, 32'h0));
+    ahb_run(transfers);
+    if ((transfers[1].rdata & INJECT_FIELDS) !== 32'h0 || transfers[3].rdata !== 32'h0)
+      fail($sformatf("reads after writes with bit 24 set: INJECT %h, ERR_CORRECTED %h",
+                     transfers[1].rdata, transfers[3].rdata));
+    expect_register(REG_ORDER_CTRL, FORCE_STRICT, 32'hFFFF_FFFF, "after writes elsewhere");
+
+    // Another slave's wait states between a write and a read, and that
+    // slave's transfers at offset 0x38
+    transfers.delete();
+    item       = ahb_item(AHB_OTHER, 1'b1, REG_ORDER_CTRL, 32'h0);
+    item.waits = 3;
+    transfers.push_back(item);
+    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
+    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ORDER_CTRL, 32'h0));
+    item       = ahb_item(AHB_OTHER, 1'b1, REG_ORDER_CTRL, FORCE_STRICT);
+    item.waits = 2;
+    transfers.push_back(item);
+    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
+    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ORDER_CTRL, FORCE_STRICT));
+    item       = ahb_item(AHB_OTHER, 1'b0, REG_ORDER_CTRL, 32'h0);
+    item.waits = 4;
+    transfers.push_back(item);
+    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
+    ahb_run(transfers);
+    if (transfers[1].rdata !== FORCE_STRICT || transfers[4].rdata !== 32'h0
+        || transfers[7].rdata !== FORCE_STRICT)
+      fail($sformatf("ORDER_CTRL through wait states reads %h %h %h, expected %h 0 %h",
+                     transfers[1].rdata, transfers[4].rdata, transfers[7].rdata,
+                     FORCE_STRICT, FORCE_STRICT));
+
+    // test_mode clears the field while a read waits behind wait states, and
+    // the read returns the value at its own edge
+    transfers.delete();
+    item       = ahb_item(AHB_OTHER, 1'b0, REG_ID, 32'h0);
+    item.waits = 6;
+    transfers.push_back(item);
+    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
+    fork
+      ahb_run(transfers);
+      pulse_test_mode(3, 1);
+    join
+    if (transfers[1].rdata !== 32'h0)
+      fail($sformatf("ORDER_CTRL reads %h after test_mode", transfers[1].rdata));
+
+    // Held at 0 while test_mode is high
+    test_mode = 1'b1;
+    transfers.delete();
+    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ORDER_CTRL, FORCE_STRICT));
+    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
+    ahb_run(transfers);
+    step(2);
+    test_mode = 1'b0;
+    if (transfers[1].rdata !== 32'h0)
+      fail($sformatf("ORDER_CTRL reads %h after a write with test_mode high", transfers[1].rdata));
+    expect_register(REG_ORDER_CTRL, 32'h0, 32'hFFFF_FFFF, "after test_mode");
+  endtask
+
+  // Strict head of domain 3 held back. Relaxed tags issued before the set
+  // pass it, tags issued as relaxed while the field is set wait behind it,
+  // even after the field is cleared, and relaxed tags issued after the clear
+  // pass it again.
+  task automatic force_strict_classes();
+    int head;
+    int tag;
+    int early [$];
+    int forced [$];
+    int late [$];
+
+    issue_one(6'd3, 1'b0, 0, head);
+    issue_one(alias_domain(3, 1), 1'b1, 0, tag);
+    early.push_back(tag);
+    issue_one(6'd3, 1'b1, 0, tag);
+    early.push_back(tag);
+    queue_completion(0, early[0], 4'b0000, 1'b1, 0);
+    ahb_write(REG_ORDER_CTRL, FORCE_STRICT);
+    for (int index = 0; index < 3; index++) begin
+      issue_one(alias_domain(3, index), 1'b1, 0, tag);
+      forced.push_back(tag);
+    end
+    for (int index = 2; index >= 0; index--)
+      queue_completion(index + 1, forced[index], 4'b0000, 1'b1, 0);
+    queue_completion(0, early[1], 4'b0000, 1'b1, 0);
+    foreach (early[index])
+      expect_overtake(early[index], head, "relaxed before the set");
+    foreach (forced[index])
+      expect_held(forced[index], head, "forced strict");
+
+    ahb_write(REG_ORDER_CTRL, 32'h0);
+    for (int index = 0; index < 2; index++) begin
+      issue_one(alias_domain(3, 2 - index), 1'b1, 0, tag);
+      late.push_back(tag);
+      queue_completion(2 * index, tag, 4'b0000, 1'b1, 0);
+    end
+    foreach (late[index])
+      expect_overtake(late[index], head, "relaxed after the clear");
+    foreach (forced[index])
+      if (!model.outstanding[forced[index]])
+        fail($sformatf("forced strict tag %0d left ahead of its head after the clear", forced[index]));
+
+    queue_completion(3, head, 4'b0000, 1'b1, 0);
+    foreach (forced[index])
+      wait_delivered(forced[index], 300);
+  endtask
+
+  // A write of ORDER_CTRL whose data phase ends at the edge of an issue
+  // handshake: that request takes the old value, the next one the new value
+  task automatic force_strict_same_edge();
+    ahb_t transfers [$];
+    int   head;
+    int   at_write;
+    int   after_write;
+    int   waited;
+
+    issue_one(6'd7, 1'b0, 0, head);
+    for (int value = 1; value >= 0; value--) begin
+      waited = 0;
+      while (host_issue_ready !== 1'b1) begin
+        next_cycle();
+        waited++;
+        if (waited > 200) begin
+          fail("same edge: no tag offered");
+          finish_bench();
+        end
+      end
+      queue_request(6'd7, 1'b1, edge_number + 2);
+      queue_request(6'd7, 1'b1, 0);
+      transfers.delete();
+      transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ORDER_CTRL, value ? FORCE_STRICT : 32'h0));
+      ahb_run(transfers);
+      wait_requests(2, 100, "same edge");
+      at_write    = issued_tags.pop_front();
+      after_write = issued_tags.pop_front();
+      $display("force_strict: write of %0d ended at edge %0d, tags %0d and %0d issued at edges %0d and %0d",
+               value, transfers[0].done_edge, at_write, after_write,
+               model.issue_edge[at_write], model.issue_edge[after_write]);
+      if (model.issue_edge[at_write] != transfers[0].done_edge
+          || model.issue_edge[after_write] != transfers[0].done_edge + 1)
+        fail("same edge: handshakes not at the edge of the write and the one after");
+      queue_completion(1, after_write, 4'b0000, 1'b1, 0);
+      queue_completion(2, at_write, 4'b0000, 1'b1, 0);
+      if (value) begin
+        expect_overtake(at_write, head, "request at the edge of the set");
+        expect_held(after_write, head, "request after the set");
+      end else begin
+        expect_overtake(after_write, head, "request after the clear");
+        expect_held(at_write, head, "request at the edge of the clear");
+      end
+    end
+    queue_completion(0, head, 4'b0000, 1'b1, 0);
+    wait_until_drained(400, "same edge");
+  endtask
+
+  // A test_mode pulse clears the field between two relaxed requests
+  task automatic force_strict_test_mode();
+    int head;
+    int forced;
+    int relaxed;
+
+    issue_one(6'd9, 1'b0, 0, head);
+    ahb_write(REG_ORDER_CTRL, FORCE_STRICT);
+    issue_one(6'd9, 1'b1, 0, forced);
+    pulse_test_mode(1, 2);
+    issue_one(6'd9, 1'b1, 0, relaxed);
+    expect_register(REG_ORDER_CTRL, 32'h0, 32'hFFFF_FFFF, "after a test_mode pulse");
+    queue_completion(0, relaxed, 4'b0000, 1'b1, 0);
+    queue_completion(1, forced, 4'b0000, 1'b1, 0);
+    expect_overtake(relaxed, head, "relaxed after test_mode");
+    expect_held(forced, head, "forced strict before test_mode");
+    queue_completion(2, head, 4'b0000, 1'b1, 0);
+    wait_until_drained(400, "test_mode");
+  endtask
+
+  task automatic test_force_strict();
+    int forced;
+    int overtakes;
+
+    generator_defaults();
+    force_strict_registers();
+    force_strict_classes();
+    force_strict_same_edge();
+    force_strict_test_mode();
+    check_quiet("force_strict directed", 1'b1);
+
+    // Random domains and completion order, with the field set and cleared
+    // while relaxed lines are in flight
+    generator_defaults();
+    gen_relaxed_percent = 50;
+    gen_bank_mode       = BANKS_RANDOM;
+    gen_pick_window     = 32;
+    ready_percent       = 90;
+    gen_issue           = 1'b1;
+    gen_complete        = 1'b1;
+    step(400);
+    forced    = model.forced_count;
+    overtakes = model.overtake_count;
+    ahb_write(REG_ORDER_CTRL, FORCE_STRICT);
+    step(800);
+    forced    = model.forced_count - forced;
+    overtakes = model.overtake_count - overtakes;
+    $display("force_strict: field set, %0d requests made strict, %0d earlier relaxed lines passed a strict one",
+             forced, overtakes);
+    if (forced == 0 || overtakes == 0)
+      fail("force_strict: traffic made no request strict or no earlier relaxed line passed");
+    ahb_write(REG_ORDER_CTRL, 32'h0);
+    forced    = model.forced_count;
+    overtakes = model.overtake_count;
+    step(600);
+    overtakes = model.overtake_count - overtakes;
+    $display("force_strict: field clear, %0d relaxed lines passed a strict one", overtakes);
+    if (model.forced_count != forced || overtakes == 0)
+      fail("force_strict: relaxed ordering did not return after the clear");
+    drain_pools("force_strict drain");
+    check_quiet("force_strict", 1'b1);
+  endtask
+
+  // ==========================================================================
+  // Test: reset with FORCE_STRICT set
+  // ==========================================================================
+
+  // Each round resets in mixed traffic with the field set. The register port
+  // is busy from edge 1 of the release: the transfers at edges 1 and 2 are
+  // not taken, the one at edge 3 reads the field cleared, and odd rounds
+  // set it again at edge 4, ahead of the first handshake at edge 8. Round 2
+  // also writes the field in a data phase that ends at E1, which the reset
+  // undoes.
+  task automatic test_force_strict_reset();
+    ahb_t        transfers [$];
+    logic [31:0] expected;
+    bit          late_write;
+    int          head;
+    int          first;
+    int          second;
+
+    for (int round = 0; round < 4; round++) begin
+      late_write = round[0];
+
+      generator_defaults();
+      gen_relaxed_percent = 50;
+      gen_bank_mode       = BANKS_RANDOM;
+      gen_pick_window     = $urandom_range(32, 1);
+      ready_percent       = $urandom_range(100, 50);
+      gen_issue           = 1'b1;
+      gen_complete        = 1'b1;
+      step($urandom_range(300, 50));
+      ahb_write(REG_ORDER_CTRL, FORCE_STRICT);
+      step($urandom_range(400, 20));
+      expect_register(REG_ORDER_CTRL, FORCE_STRICT, 32'hFFFF_FFFF, "before the reset");
+
+      if (round == 2) begin
+        fork
+          ahb_write(REG_ORDER_CTRL, FORCE_STRICT);
+          begin
+            next_cycle();
+            assert_reset(4);
+          end
+        join
+      end else begin
+        assert_reset(4 + round);
+      end
+
+      // Strict head and two relaxed requests of one domain, waiting for the
+      // first handshakes
+      queue_request(6'd11, 1'b0, 0);
+      queue_request(6'd11, 1'b1, 0);
+      queue_request(alias_domain(11, 1), 1'b1, 0);
+      release_reset();
+
+      transfers.delete();
+      if (late_write) begin
+        transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
+        transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
+        transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
+        transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ORDER_CTRL, FORCE_STRICT));
+        transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
+      end else begin
+        transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ORDER_CTRL, FORCE_STRICT));
+        transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
+        transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
+        transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
+      end
+      ahb_run(transfers);
+      for (int index = 0; index < REG_TAKE_EDGE; index++)
+        if (transfers[index].done_edge != release_edge + index + 2)
+          fail($sformatf("reset round %0d: address phase at edge %0d of the release ended its data phase at edge %0d",
+                         round, index + 1, transfers[index].done_edge - release_edge));
+      expected = late_write ? FORCE_STRICT : 32'h0;
+      if (transfers[2].rdata !== 32'h0 || transfers[$].rdata !== expected)
+        fail($sformatf("reset round %0d: ORDER_CTRL reads %h at edge %0d and %h at edge %0d of the release, expected 0 and %h",
+                       round, transfers[2].rdata, transfers[2].done_edge - release_edge,
+                       transfers[$].rdata, transfers[$].done_edge - release_edge, expected));
+
+      wait_requests(3, 100, "first requests after the reset");
+      head   = issued_tags.pop_front();
+      first  = issued_tags.pop_front();
+      second = issued_tags.pop_front();
+      $display("force_strict_reset round %0d: first handshake at edge %0d of the release, field %0d",
+               round, model.issue_edge[head] - release_edge, late_write);
+      if (model.issue_edge[head] < release_edge + OPEN_EDGE
+          || model.issue_edge[head] > release_edge + READY_EDGE)
+        fail($sformatf("reset round %0d: first issue at edge %0d of the release",
+                       round, model.issue_edge[head] - release_edge));
+      queue_completion(0, second, 4'b0000, 1'b1, 0);
+      queue_completion(1, first, 4'b0000, 1'b1, 0);
+      if (late_write) begin
+        expect_held(first, head, "request with the field set at edge 4");
+        expect_held(second, head, "request with the field set at edge 4");
+      end else begin
+        expect_overtake(first, head, "first request after the reset");
+        expect_overtake(second, head, "first request after the reset");
+      end
+      queue_completion(2, head, 4'b0000, 1'b1, 0);
+      wait_until_drained(400, $sformatf("reset round %0d", round));
+      expect_register(REG_ORDER_CTRL, expected, 32'hFFFF_FFFF, "after the first lines");
+      ahb_write(REG_ORDER_CTRL, 32'h0);
+      check_quiet($sformatf("force_strict_reset round %0d", round), 1'b1);
+    end
+  endtask
+
   // ==========================================================================
   // Main sequence
   // ==========================================================================
@@ -3949,6 +4404,8 @@ module rob_tb;
       "early_beat":    test_early_beat();
       "late_duplicate": test_late_duplicate();
       "buffer_hit":    test_buffer_hit();
+      "force_strict":  test_force_strict();
+      "force_strict_reset": test_force_strict_reset();
       default:         fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -3997,7 +4454,7 @@ module rob_tb;
       link_first_edge[link]     = -1;
       window_beats[link]        = 0;
     end
-    rst_n      = 1'b0;
+    rst_n      = 1'b1;
     scan_en    = 1'b0;
     test_mode  = 1'b0;
     scan_in    = '0;
@@ -4028,6 +4485,11 @@ module rob_tb;
     endcase
 
     // Power-on reset
+    // rst_n falls after time 0 and before the first rising edge. Driven low
+    // from time 0 it has no falling edge when the design starts with the pin
+    // low, and the synchronizer then clears only at edge 1.
+    #(period_ns * 0.25);
+    rst_n = 1'b0;
     repeat (8)
       @(posedge clk);
     #(period_ns * 0.3);
