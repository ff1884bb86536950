Deliberate test bug: the interrupt mask is a plain read-write bit of CTRL bit 5, so a release 1.2
write of CTRL with bit 5 at 0 (0x00, 0x03) clears it (Design review, DR-29).

diff -ruN a/build/irq_mask/src/rtl/pimc_regfile.sv b/build/irq_mask/src/rtl/pimc_regfile.sv
--- a/build/irq_mask/src/rtl/pimc_regfile.sv	2026-12-25 10:04:29.266010295 +0000
+++ b/build/irq_mask/src/rtl/pimc_regfile.sv	2026-12-25 10:04:29.372145256 +0000
@@ -220,10 +220,8 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       irq_mask <= 1'b0;
-    end else if (write_ctrl && acc_wdata[6]) begin
-      irq_mask <= 1'b0;
-    end else if (write_ctrl && acc_wdata[5]) begin
-      irq_mask <= 1'b1;
+    end else if (write_ctrl) begin
+      irq_mask <= acc_wdata[5];
     end
   end
 
