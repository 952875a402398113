diff --git a/rtl/rob_alloc.sv b/rtl/rob_alloc.sv
index 72bc07b..4d3e2b1 100644
--- a/rtl/rob_alloc.sv
+++ b/rtl/rob_alloc.sv
@@ -14,6 +14,7 @@ module rob_alloc
   input  logic [HOST_ID_W-1:0]                   host_issue_host_id,
   input  logic [DOMAIN_W-1:0]                    host_issue_domain,
   input  logic                                   host_issue_relaxed,
+  input  logic                                   force_strict,
   output logic                                   host_issue_ready,
   output logic [TAG_W-1:0]                       host_issue_tag,
 
@@ -53,6 +54,13 @@ module rob_alloc
 
   assign handshake = host_issue_valid && ready_q;
 
+  // Class of the request. One term feeds every register that holds the
+  // class, so the banks, the tag context and the ordering control always
+  // agree on it.
+  logic issue_class_relaxed;
+
+  assign issue_class_relaxed = host_issue_relaxed && !force_strict;
+
   // Issue register
   // The ordering control sees an issue one edge after its handshake, so the
   // issue inputs meet a register at the pins.
@@ -68,7 +76,7 @@ module rob_alloc
     issue_tag     <= offer_tag_q;
     issue_host_id <= host_issue_host_id;
     issue_domain  <= host_issue_domain;
-    issue_relaxed <= host_issue_relaxed;
+    issue_relaxed <= issue_class_relaxed;
   end
 
   // ---------------------------------------------------------------------------
@@ -237,7 +245,7 @@ module rob_alloc
     for (int bank = 0; bank < NUM_BANKS; bank++) begin
       if (handshake && (offer_bank == BANK_W'(bank))) begin
         alloc_tag_q[bank]     <= offer_tag_q[BANK_TAG_W-1:0];
-        alloc_relaxed_q[bank] <= host_issue_relaxed;
+        alloc_relaxed_q[bank] <= issue_class_relaxed;
       end
     end
   end
diff --git a/rtl/rob_regs.sv b/rtl/rob_regs.sv
index ec5ce94..dba1737 100644
--- a/rtl/rob_regs.sv
+++ b/rtl/rob_regs.sv
@@ -8,6 +8,7 @@ module rob_regs
   input  logic                                 clk,
   input  logic                                 reset,
   input  logic                                 sync_n,
+  input  logic                                 test_mode,
 
   input  logic                                 ahb_hsel,
   // verilator lint_off UNUSEDSIGNAL
@@ -32,6 +33,7 @@ module rob_regs
   input  logic [NUM_BANKS-1:0]                 ctx_bist_fail,
   output logic                                 bist_start,
   output logic                                 hold_ports,
+  output logic                                 force_strict,
 
   output logic [NUM_BANKS-1:0]                 inject_arm_bank,
   output logic                                 inject_arm_ctx,
@@ -69,6 +71,10 @@ module rob_regs
   localparam logic [5:0] ADDR_COUNTER     = 6'h05;
   localparam logic [5:0] ADDR_ERR_LOG     = 6'h0C;
   localparam logic [5:0] ADDR_CLEAR       = 6'h0D;
+  localparam logic [5:0] ADDR_ORDER_CTRL  = 6'h0E;
+
+  // Bit of FORCE_STRICT in ORDER_CTRL
+  localparam int FORCE_STRICT_BIT = 24;
 
   localparam logic [AHB_DATA_W-1:0] ID_VALUE = 32'h524F_0000 | AHB_DATA_W'(NUM_DOMAINS);
 
@@ -102,10 +108,12 @@ module rob_regs
   logic write_bist;
   logic write_inject;
   logic write_clear;
+  logic write_order;
 
   assign write_bist   = write_commit && pending_addr == ADDR_BIST_CTRL;
   assign write_inject = write_commit && pending_addr == ADDR_INJECT;
   assign write_clear  = write_commit && pending_addr == ADDR_CLEAR;
+  assign write_order  = write_commit && pending_addr == ADDR_ORDER_CTRL;
 
   // Next values are formed for three views of the write data: the bus itself
   // for the registers, and all zeros and all ones for the read data (see
@@ -182,6 +190,36 @@ module rob_regs
     bist_refused  <= bist_refused_next[0];
   end
 
+  // ==========================================================================
+  // Ordering control
+  // ==========================================================================
+
+  // FORCE_STRICT makes every request accepted at the issue port strict. It
+  // is cleared by the register reset and held at 0 while test_mode is high,
+  // since test_mode keeps the register reset low and the field is on no
+  // scan chain. A request accepted at the edge of a write sees the old
+  // value.
+  logic             force_strict_q;
+  logic [VIEWS-1:0] force_strict_next;
+
+  always_comb begin
+    for (int view = 0; view < VIEWS; view++) begin
+      force_strict_next[view] = force_strict_q;
+      if (write_order) begin
+        force_strict_next[view] = write_view[view][FORCE_STRICT_BIT];
+      end
+      if (reset || test_mode) begin
+        force_strict_next[view] = 1'b0;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    force_strict_q <= force_strict_next[0];
+  end
+
+  assign force_strict = force_strict_q;
+
   // ==========================================================================
   // Error injection
   // ==========================================================================
@@ -374,6 +412,7 @@ module rob_regs
   logic [AHB_DATA_W-1:0]                         result_word;
   logic [VIEWS-1:0][AHB_DATA_W-1:0]              inject_word;
   logic [VIEWS-1:0][AHB_DATA_W-1:0]              log_word;
+  logic [VIEWS-1:0][AHB_DATA_W-1:0]              order_word;
   logic [VIEWS-1:0]                              bist_busy_next;
   logic [SOURCES-1:0][VIEWS-1:0][AHB_DATA_W-1:0] read_value;
   logic [SOURCES-1:0][AHB_DATA_W-1:0]            read_select;
@@ -410,6 +449,9 @@ module rob_regs
       log_word[view][TAG_W +: LINK_W] = log_held_link_next[view];
       log_word[view][TAG_W+LINK_W]    = log_held_parity_next[view];
       log_word[view][AHB_DATA_W-1]    = log_held_next[view];
+
+      order_word[view]                   = '0;
+      order_word[view][FORCE_STRICT_BIT] = force_strict_next[view];
     end
   end
 
@@ -427,7 +469,8 @@ module rob_regs
                                  | ({AHB_DATA_W{addr == ADDR_STATUS}}      & status_word[view])
                                  | ({AHB_DATA_W{addr == ADDR_BIST_RESULT}} & result_word)
                                  | ({AHB_DATA_W{addr == ADDR_INJECT}}      & inject_word[view])
-                                 | ({AHB_DATA_W{addr == ADDR_ERR_LOG}}     & log_word[view]);
+                                 | ({AHB_DATA_W{addr == ADDR_ERR_LOG}}     & log_word[view])
+                                 | ({AHB_DATA_W{addr == ADDR_ORDER_CTRL}}  & order_word[view]);
         for (int index = 0; index < NUM_COUNTERS; index++) begin
           read_value[source][view] = read_value[source][view]
                                    | ({AHB_DATA_W{addr == ADDR_COUNTER + 6'(index)}}
@@ -440,7 +483,8 @@ module rob_regs
       status_select[5] = write_clear ? ahb_hwdata[NUM_COUNTERS] : ahb_hwdata[0];
       read_select[source] = ({AHB_DATA_W{addr == ADDR_STATUS}}  & status_select)
                           | ({AHB_DATA_W{addr == ADDR_INJECT}}  & ahb_hwdata)
-                          | ({AHB_DATA_W{addr == ADDR_ERR_LOG}} & {AHB_DATA_W{ahb_hwdata[NUM_COUNTERS]}});
+                          | ({AHB_DATA_W{addr == ADDR_ERR_LOG}} & {AHB_DATA_W{ahb_hwdata[NUM_COUNTERS]}})
+                          | ({AHB_DATA_W{addr == ADDR_ORDER_CTRL}} & {AHB_DATA_W{ahb_hwdata[FORCE_STRICT_BIT]}});
       for (int index = 0; index < NUM_COUNTERS; index++) begin
         read_select[source] = read_select[source]
                             | ({AHB_DATA_W{addr == ADDR_COUNTER + 6'(index)}} & {AHB_DATA_W{ahb_hwdata[index]}});
diff --git a/rtl/rob_top.sv b/rtl/rob_top.sv
index ae98e4f..2543ea5 100644
--- a/rtl/rob_top.sv
+++ b/rtl/rob_top.sv
@@ -254,6 +254,7 @@ module rob_top
   logic                                 free_valid;
   logic [TAG_W-1:0]                     free_tag;
   logic                                 all_free;
+  logic                                 force_strict;
 
   rob_alloc u_alloc (
     .clk                (clk),
@@ -263,6 +264,7 @@ module rob_top
     .host_issue_host_id (host_issue_host_id),
     .host_issue_domain  (host_issue_domain),
     .host_issue_relaxed (host_issue_relaxed),
+    .force_strict       (force_strict),
     .host_issue_ready   (host_issue_ready),
     .host_issue_tag     (host_issue_tag),
     .order_room         (order_room),
@@ -687,6 +689,7 @@ module rob_top
     .clk               (clk),
     .reset             (reset),
     .sync_n            (sync_n),
+    .test_mode         (test_mode),
     .ahb_hsel          (ahb_hsel),
     .ahb_haddr         (ahb_haddr),
     .ahb_hsize         (ahb_hsize),
@@ -707,6 +710,7 @@ module rob_top
     .ctx_bist_fail     (ctx_bist_fail),
     .bist_start        (bist_start),
     .hold_ports        (hold_ports),
+    .force_strict      (force_strict),
     .inject_arm_bank   (inject_arm_bank),
     .inject_arm_ctx    (inject_arm_ctx),
     .inject_double     (inject_double),
