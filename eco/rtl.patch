--- a/rtl/rob_bank_tags.sv
+++ b/rtl/rob_bank_tags.sv
@@ -136,12 +136,22 @@
   // short compare this way, and the pointer still moves past the dropped tag.
   assign pick_retiring = retire_valid && (retire_tag == pick_tag);
 
+  // The offered candidate is held until the retire request takes it, so an
+  // offer that the retire grant does not take is not lost. The pointer
+  // already stands above the held tag, so the pick after the retire starts
+  // there. The held tag leaves the candidates only by its retire.
+  logic offer_taken;
+  logic offer_hold;
+
+  assign offer_taken = retire_valid && (retire_tag == relaxed_tag);
+  assign offer_hold  = relaxed_valid && !offer_taken;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       pointer       <= 8'h00;
       relaxed_valid <= 1'b0;
       relaxed_tag   <= 8'h00;
-    end else begin
+    end else if (!offer_hold) begin
       relaxed_valid <= pick_valid && !pick_retiring;
       if (pick_valid) begin
         pointer     <= pick_tag + 8'h01;
