diff -ru a/rtl/iqc_cdc_access.v b/rtl/iqc_cdc_access.v
--- a/rtl/iqc_cdc_access.v
+++ b/rtl/iqc_cdc_access.v
@@ -4,7 +4,8 @@
 // acknowledge level is high. If the request falls while an answer is still
 // outstanding, the register side has been reset and abandoned the access, so
 // the answer is dropped without an acknowledge. STATUS[31:16] counts the
-// coefficient bank swaps since the core reset, modulo 65,536.
+// coefficient bank swaps since the core reset, modulo 65,536, and
+// STATUS[15:8] the bad blocks, saturating at 255.
 module iqc_cdc_access (
     input  wire        clk,
     input  wire        rst_n,
@@ -20,6 +21,7 @@
     input  wire        frame_error,
     output reg         frame_error_clear,
     input  wire        upd_swap,
+    input  wire        blk_abort,
 
     output reg         rb_coef_req,
     output reg         rb_acc_req,
@@ -117,11 +119,24 @@
         end
     end
 
+    // Bad block count: one per framing error, held at 255, cleared by the
+    // core reset alone. A STATUS read served in the cycle of a bad block
+    // returns the count before it.
+    reg [7:0] bad_block_count;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            bad_block_count <= 8'd0;
+        end else if (blk_abort & ~&bad_block_count) begin
+            bad_block_count <= bad_block_count + 8'd1;
+        end
+    end
+
     // Read data has no reset. After a core reset the register side may still
     // take it for an acknowledge it saw just before, so it must hold.
     always @(posedge clk) begin
         if (start & select_status) begin
-            access_rdata <= {update_count, 14'd0, core_ready, frame_error};
+            access_rdata <= {update_count, bad_block_count, 6'd0, core_ready, frame_error};
         end else if (answer) begin
             access_rdata <= wait_coef ? rb_coef_data : rb_acc_data;
         end
diff -ru a/rtl/neston_iqc.v b/rtl/neston_iqc.v
--- a/rtl/neston_iqc.v
+++ b/rtl/neston_iqc.v
@@ -333,6 +333,7 @@
         .frame_error       (frame_error),
         .frame_error_clear (frame_error_clear),
         .upd_swap          (upd_swap),
+        .blk_abort         (blk_abort),
         .rb_coef_req       (rb_coef_req),
         .rb_acc_req        (rb_acc_req),
         .rb_slot           (rb_slot),
