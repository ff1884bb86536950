diff -ruN a/rtl/pimc.sv b/rtl/pimc.sv
--- a/rtl/pimc.sv	2026-12-25 09:26:26.824517209 +0000
+++ b/rtl/pimc.sv	2026-12-25 09:26:26.921753124 +0000
@@ -189,7 +189,7 @@
     .bist_done         (bist_done),
     .bist_pass         (bist_pass),
     .bist_fail         (bist_result),
-    .irq               (irq_core)
+    .irq_line          (irq_core)
   );
 
   // MEMORY BIST
diff -ruN a/rtl/pimc_regfile.sv b/rtl/pimc_regfile.sv
--- a/rtl/pimc_regfile.sv	2026-12-25 09:26:26.824850295 +0000
+++ b/rtl/pimc_regfile.sv	2026-12-25 09:26:26.921581608 +0000
@@ -37,7 +37,7 @@
   input  logic        bist_done,
   input  logic        bist_pass,
   input  logic [9:0]  bist_fail,
-  output logic        irq
+  output logic        irq_line
 );
 
   // ADDRESS MAP
@@ -70,7 +70,7 @@
   // RESET VALUES
 
   localparam logic [15:0] BLOCK_ID              = 16'h5043;
-  localparam logic [15:0] BLOCK_VERSION         = 16'h0001;
+  localparam logic [15:0] BLOCK_VERSION         = 16'h0002;
   localparam logic [7:0]  DEFAULT_DELAY         = 8'd2;
   localparam logic [3:0]  DEFAULT_LAMBDA        = 4'd7;
   localparam logic [7:0]  DEFAULT_CKPT_INTERVAL = 8'd1;
@@ -187,6 +187,7 @@
   // CAUSE AND INTERRUPT
 
   logic [10:0] cause;
+  logic        irq;
   logic        divergence_event;
 
   assign divergence_event = ev_rollback || ev_restart;
@@ -210,6 +211,30 @@
     end
   end
 
+  // INTERRUPT MASK AND LINE
+  // A write that sets both bits clears the mask. The line has a register of its own, so that the ring
+  // side's synchroniser samples a flop and never the mask's gate.
+
+  logic irq_mask;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      irq_mask <= 1'b0;
+    end else if (write_ctrl && acc_wdata[6]) begin
+      irq_mask <= 1'b0;
+    end else if (write_ctrl && acc_wdata[5]) begin
+      irq_mask <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      irq_line <= 1'b0;
+    end else begin
+      irq_line <= irq && !irq_mask;
+    end
+  end
+
   // COUNTERS
 
   logic [31:0] samples;
@@ -280,7 +305,7 @@
     case (acc_addr)
       ADDR_ID:            read_value = BLOCK_ID;
       ADDR_VERSION:       read_value = BLOCK_VERSION;
-      ADDR_CTRL:          read_value = {14'd0, cfg_adapt, cfg_enable};
+      ADDR_CTRL:          read_value = {10'd0, irq_mask, 3'd0, cfg_adapt, cfg_enable};
       ADDR_STATUS:        read_value = {9'd0, bist_pass, bist_done, bist_busy, st_ckpt_valid, st_state};
       ADDR_CAUSE:         read_value = {5'd0, cause};
       ADDR_IRQ:           read_value = {15'd0, irq};
