--- a/rtl/fa_cdc.sv
+++ b/rtl/fa_cdc.sv
@@ -173,12 +173,11 @@
   // copy on the rising request edge
   assign status_copy = status_request_synchronized & ~status_ack;
 
+  // Acknowledge whatever the fabric reset does, so that snapshots keep
+  // crossing while the fabric is in reset. The core reset clears the
+  // acknowledge through the request.
   always_ff @(posedge hclk) begin
-    if (fabric_reset) begin
-      status_ack <= 1'b0;
-    end else begin
-      status_ack <= status_request_synchronized;
-    end
+    status_ack <= status_request_synchronized;
   end
 
   // Clear the status image while the core is in reset, which also removes
