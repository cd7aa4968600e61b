diff -ruN a/rtl/bank/l1d_bank_merge.v b/rtl/bank/l1d_bank_merge.v
--- a/rtl/bank/l1d_bank_merge.v
+++ b/rtl/bank/l1d_bank_merge.v
@@ -59,6 +59,7 @@
   reg [3:0]  count;
 
   wire       last;
+  wire       hold;
   wire       end_free;
   wire       finish;
   wire       start;
@@ -70,6 +71,7 @@
 
   assign next_set = next_set_q;
   assign last = (count == 4'd15);
+  assign hold = (count == 4'd14) && end_valid;
   assign end_free = !end_valid || end_go;
   assign finish = active && last && end_free;
   assign start = next_valid && start_ok && (!active || finish);
@@ -128,7 +130,8 @@
     end
   end
 
-  // Read and write each word in turn, then hold at the last write for the end slot
+  // Read and write each word in turn. Hold at the last read while the end slot is taken, because
+  // a held write would merge again from macro outputs that its own first write has changed.
   always @(posedge clk) begin
     if (!rst_n) begin
       active <= 1'b0;
@@ -138,7 +141,7 @@
       count <= 4'd0;
     end else if (finish) begin
       active <= 1'b0;
-    end else if (active && !last) begin
+    end else if (active && !last && !hold) begin
       count <= count + 4'd1;
     end
   end
