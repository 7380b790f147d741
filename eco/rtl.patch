diff -ru a/rtl/iqc_cdc_access.v b/rtl/iqc_cdc_access.v
--- a/rtl/iqc_cdc_access.v
+++ b/rtl/iqc_cdc_access.v
@@ -3,7 +3,8 @@
 // or the estimator, and the answer is held on access_rdata while the
 // acknowledge level is high. If the request falls while an answer is still
 // outstanding, the register side has been reset and abandoned the access, so
-// the answer is dropped without an acknowledge.
+// the answer is dropped without an acknowledge. STATUS[31:16] counts the
+// coefficient bank swaps since the core reset, modulo 65,536.
 module iqc_cdc_access (
     input  wire        clk,
     input  wire        rst_n,
@@ -18,6 +19,7 @@
 
     input  wire        frame_error,
     output reg         frame_error_clear,
+    input  wire        upd_swap,
 
     output reg         rb_coef_req,
     output reg         rb_acc_req,
@@ -103,11 +105,23 @@
         end
     end
 
+    // Update count: one per bank swap, cleared by the core reset alone. A
+    // STATUS read served in the cycle of a swap returns the count before it.
+    reg [15:0] update_count;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            update_count <= 16'd0;
+        end else if (upd_swap) begin
+            update_count <= update_count + 16'd1;
+        end
+    end
+
     // Read data has no reset. After a core reset the register side may still
     // take it for an acknowledge it saw just before, so it must hold.
     always @(posedge clk) begin
         if (start & select_status) begin
-            access_rdata <= {30'd0, core_ready, frame_error};
+            access_rdata <= {update_count, 14'd0, core_ready, frame_error};
         end else if (answer) begin
             access_rdata <= wait_coef ? rb_coef_data : rb_acc_data;
         end
diff -ru a/rtl/neston_iqc.v b/rtl/neston_iqc.v
--- a/rtl/neston_iqc.v
+++ b/rtl/neston_iqc.v
@@ -332,6 +332,7 @@
         .access_rdata      (access_rdata),
         .frame_error       (frame_error),
         .frame_error_clear (frame_error_clear),
+        .upd_swap          (upd_swap),
         .rb_coef_req       (rb_coef_req),
         .rb_acc_req        (rb_acc_req),
         .rb_slot           (rb_slot),
