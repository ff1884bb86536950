diff -ruN a/model/pimc_model.py b/model/pimc_model.py
--- a/model/pimc_model.py	2026-12-25 09:46:58.849106067 +0000
+++ b/model/pimc_model.py	2026-12-25 09:47:03.196440986 +0000
@@ -273,7 +273,7 @@
         if addr == ID:
             return 0x5043
         if addr == VERSION:
-            return 0x0001
+            return 0x0002
         if addr == CTRL:
             return int(self.enable) | (int(self.adapt) << 1)
         if addr == STATUS:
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
diff -ruN a/tb/pimc_tb.sv b/tb/pimc_tb.sv
--- a/tb/pimc_tb.sv	2026-12-25 09:46:58.843342065 +0000
+++ b/tb/pimc_tb.sv	2026-12-25 10:37:34.469671807 +0000
@@ -158,6 +158,7 @@
   bit reset_judged = 0;           // no port is judged before the first reset has acted
   int core_cycle = 0;
   int ring_cycle = 0;
+  realtime core_edge_time = 0.0;
 
   int transfer_cycle[$];
   int ul_transfers = 0;
@@ -176,6 +177,7 @@
 
   always @(posedge clk_core) begin
     core_cycle = core_cycle + 1;
+    core_edge_time = $realtime;
 
     if (rst_core_n === 1'b1 && reset_judged) begin
       if (out_presented && ul_out_tvalid !== 1'b1)
@@ -359,6 +361,8 @@
   endtask
 
   // CASE DATA
+  // The bench runs from the project's root and reads the cases that its copy of the model wrote.
+  localparam string CASE_FOLDER = "build/irq_mask/src/tests/cases/";
   localparam int MAX_UPLINK = 32768;
   localparam int MAX_DOWNLINK = 40000;
   localparam int MAX_REGS = 256;
@@ -392,7 +396,7 @@
   task automatic load_case(input string name, output bit ok);
     string directory;
     bit found;
-    directory = {"tests/cases/", name, "/"};
+    directory = {CASE_FOLDER, name, "/"};
     ok = 1;
     foreach (dl0_words[i]) begin
       dl0_words[i] = 32'h0;
@@ -1067,7 +1071,7 @@
           if (word !== {1'b1, 1'b0, 6'd4, 8'h33, 16'hC3A5} || at != stamp + 1)
             fail($sformatf("frame passing a pending response came out as %08h after %0d cycles", word,
                            at - stamp));
-        end else if (word !== {8'h00, REG_VERSION, 16'h0001}) begin
+        end else if (word !== {8'h00, REG_VERSION, register_reset(REG_VERSION)}) begin
           fail($sformatf("response beside a passing frame is %08h", word));
         end else begin
           seen_response = 1;
@@ -1563,6 +1567,336 @@
              answered_done, answered_error);
   endtask
 
+  // INTERRUPT MASK
+  // A release 1.2 driver writes 0 to bits 5 and 6 of CTRL, and none of its writes may undo the mask (DR-29).
+  localparam logic [15:0] CTRL_RUN = CTRL_ENABLE | CTRL_ADAPT;
+  localparam int LINE_WAIT_CYCLES = 12;    // clk_ring cycles a timed check waits for the line before it fails
+  localparam int RACE_TRIALS = 15;
+  localparam int RACE_FRAME_EDGES = 9;     // clk_ring edges from the anchor to the mask write
+  localparam int RACE_FIRST_OFFSET = 30;   // clk_core cycles from the anchor to the first trial's uplink sample
+
+  bit    line_low_required = 0;
+  string line_low_context = "";
+  int    line_rises = 0;
+  int    line_change_ring = 0;
+
+  always @(irq_divergence) begin
+    line_change_ring = ring_cycle;
+    if (irq_divergence === 1'b1)
+      line_rises++;
+    if (line_low_required && reset_judged && irq_divergence !== 1'b0)
+      fail_rule("masked line", $sformatf("%s: irq_divergence is %b while it must stay low", line_low_context,
+                                         irq_divergence));
+  end
+
+  task automatic hold_line_low(input string context_text);
+    if (irq_divergence !== 1'b0)
+      fail($sformatf("%s: irq_divergence is %b, expected low", context_text, irq_divergence));
+    line_low_context = context_text;
+    line_low_required = 1;
+  endtask
+
+  // Counts the clk_ring edges, from one clk_core cycle after the line's edge, until the line shows the level.
+  task automatic line_delay(input logic expected, input int ring_from, input string context_text);
+    int delay;
+    while (irq_divergence !== expected && ring_cycle - ring_from < LINE_WAIT_CYCLES)
+      ring_edges(1);
+    delay = line_change_ring - ring_from;
+    if (irq_divergence !== expected)
+      fail($sformatf("irq mask: %s: irq_divergence still %b after 1 clk_core and %0d clk_ring cycles", context_text,
+                     irq_divergence, LINE_WAIT_CYCLES));
+    else if (delay > IRQ_FOLLOW_CYCLES)
+      fail($sformatf("irq mask: %s: irq_divergence %s 1 clk_core and %0d clk_ring cycles after its edge, limit %0d",
+                     context_text, expected ? "rose" : "fell", delay, IRQ_FOLLOW_CYCLES));
+    else
+      $display("irq mask: %s: irq_divergence %s 1 clk_core and %0d clk_ring cycles after its edge", context_text,
+               expected ? "rose" : "fell", delay < 0 ? 0 : delay);
+  endtask
+
+  // The pins show no core edge of a ring write, so the bench takes as its edge the fourth clk_core edge after the
+  // clk_ring edge that follows request byte 3: the request rises there, three stages pass it and the write takes
+  // one cycle. A slower handshake therefore reads as a slower line.
+  task automatic write_ctrl_timed(input logic [15:0] value, input logic expected, input string context_text);
+    if (irq_divergence !== !expected)
+      fail($sformatf("%s: irq_divergence is %b before the write", context_text, irq_divergence));
+    fork
+      ring.write_reg(REG_CTRL, value);
+      begin
+        int ring_from;
+        do
+          @(posedge clk_ring);
+        while (ring_in_frame !== 1'b1);
+        ring_edges(4);
+        core_edges(5);
+        ring_from = ring_cycle;
+        line_delay(expected, ring_from, context_text);
+      end
+    join
+  endtask
+
+  // Asserts the core reset and times the fall of the line from the assertion.
+  task automatic core_reset_timed(input string context_text);
+    fork
+      pulse_reset(1, 0, RESET_CORE_MIN_NS);
+      begin
+        int ring_from;
+        @(negedge rst_core_n);
+        #(period_ns);
+        ring_from = ring_cycle;
+        line_delay(1'b0, ring_from, context_text);
+        hold_line_low(context_text);
+      end
+    join
+  endtask
+
+  // The first request whose byte 0 arrives RING_TAKE_CYCLES after the core reset release must be performed.
+  int core_released_ring = 0;
+
+  always @(posedge rst_core_n)
+    core_released_ring = ring_cycle;
+
+  task automatic wait_core_take();
+    while (ring_cycle - core_released_ring < RING_TAKE_CYCLES - 1 || rst_core_n !== 1'b1)
+      ring_edges(1);
+    ring.settle(0);
+  endtask
+
+  // Waits for the end of BIST, polling STATUS as run_bist does.
+  task automatic wait_bist_end();
+    logic [15:0] status;
+    int polls;
+    status = 16'h0010;
+    polls = 0;
+    while (status[4] && polls < 400 && !aborted) begin
+      ring_edges(10);
+      ring.read_reg(REG_STATUS, status);
+      polls++;
+    end
+    if (status[4])
+      abort("irq mask: BIST does not end");
+  endtask
+
+  // An anchor in the middle of the clk_core cycle keeps the count of clk_core edges from it to the request fixed, so
+  // that the mask write lands on the same clk_core edge after the anchor in every trial.
+  task automatic ring_anchor();
+    do
+      ring_edges(1);
+    while ($realtime - core_edge_time < 0.4 * period_ns || $realtime - core_edge_time >= 0.7 * period_ns);
+  endtask
+
+  // One trial of the sweep below: the mask is set (or cleared) by a write aimed at the event of an injected failure.
+  task automatic mask_race_trial(inout int sample, input int trial, input bit set_mask, output bit rose);
+    string context_text;
+    int rises;
+    int offset;
+    if (set_mask)
+      context_text = $sformatf("irq mask: mask set at the event, trial %0d", trial);
+    else
+      context_text = $sformatf("irq mask: mask cleared at the event, trial %0d", trial);
+    ring.write_reg(REG_IRQ, 16'h0001);
+    ring.write_reg(REG_CTRL, (set_mask ? CTRL_MASK_CLEAR : CTRL_MASK_SET) | CTRL_RUN);
+    play_samples(sample, sample + 1);
+    sample += 1;
+    ring.write_reg(REG_CTRL, CTRL_RUN | CTRL_INJECT);
+    rises = line_rises;
+    offset = RACE_FIRST_OFFSET - trial - settle;
+    ring_anchor();
+    fork
+      begin
+        ring_edges(RACE_FRAME_EDGES);
+        ring.write_reg(REG_CTRL, (set_mask ? CTRL_MASK_SET : CTRL_MASK_CLEAR) | CTRL_RUN);
+      end
+      begin
+        core_edges(offset);
+        play_samples(sample, sample + 1);
+      end
+    join
+    sample += 1;
+    play_samples(sample, sample + 1);
+    sample += 1;
+    ring.expect_reg(REG_IRQ, 16'h0001, 16'hFFFF, context_text);
+    ring.expect_reg(REG_CTRL, set_mask ? (CTRL_MASK_SET | CTRL_RUN) : CTRL_RUN, 16'hFFFF, context_text);
+    expect_irq_pin(!set_mask, context_text);
+    rose = (line_rises != rises);
+  endtask
+
+  // A mask write is swept in single clk_core steps across the cycle in which an injected failure sets IRQ[0]. The
+  // frame starts at a fixed clk_ring edge after an anchor, and the uplink sample whose update fails moves one
+  // clk_core cycle earlier per trial. A mask set before the event leaves the line low throughout, and one set well
+  // after it lets the line rise for at least a clk_ring cycle. The first trial must therefore see no rise and the
+  // last one must, which shows that some trial met the event in its own cycle, and a trial after one that rose must
+  // rise too, since its line register is high over a longer window. The trials before the first rise are then
+  // repeated with the mask cleared at the event.
+  task automatic test_mask_race(inout int sample);
+    int first_rise;
+    bit rose;
+    first_rise = -1;
+    for (int trial = 0; trial < RACE_TRIALS && !aborted; trial++) begin
+      mask_race_trial(sample, trial, 1'b1, rose);
+      if (rose && first_rise < 0)
+        first_rise = trial;
+      else if (!rose && first_rise >= 0)
+        fail($sformatf("irq mask: the line rose in race trial %0d but not in trial %0d", first_rise, trial));
+    end
+    if (first_rise <= 0)
+      fail($sformatf("irq mask: the mask writes did not straddle the event (first rise in trial %0d)", first_rise));
+    for (int trial = 0; trial < first_rise && !aborted; trial++)
+      mask_race_trial(sample, trial, 1'b0, rose);
+    $display("irq mask: mask set at the event in %0d trials, first brief rise in trial %0d, cleared in trials 0 to %0d",
+             RACE_TRIALS, first_rise, first_rise - 1);
+  endtask
+
+  task automatic test_irq_mask();
+    bit ok;
+    int sample;
+    int rises;
+    int stall;
+    int gap;
+
+    reset_block();
+    stall = ul_sink.stall_percent;
+    gap = uplink_gap_max;
+    ul_sink.stall_percent = 0;
+    uplink_gap_max = 0;
+
+    // read-back while disabled
+    ring.expect_reg(REG_VERSION, 16'h0002, 16'hFFFF, "irq mask: release 1.3");
+    ring.expect_reg(REG_CTRL, 16'h0000, 16'hFFFF, "irq mask: after reset");
+    ring.write_reg(REG_CTRL, CTRL_MASK_SET);
+    ring.expect_reg(REG_CTRL, CTRL_MASK_SET, 16'hFFFF, "irq mask: set while disabled");
+    hold_line_low("irq mask: masked with release 1.2 writes");
+
+    // the case's registers, written as release 1.2 writes them, end with CTRL = 0x0003
+    setup_case("workload", ok);
+    if (!ok)
+      return;
+    ring.expect_reg(REG_CTRL, CTRL_MASK_SET | CTRL_RUN, 16'hFFFF, "irq mask: after the case's enable");
+    play_samples(0, 16);
+    ul_sink.compare = 0;
+
+    // an event while masked
+    ring.write_reg(REG_CTRL, CTRL_RUN | CTRL_INJECT);
+    play_samples(16, 20);
+    ring.expect_reg(REG_IRQ, 16'h0001, 16'hFFFF, "irq mask: event while masked");
+    ring.expect_reg(REG_CTRL, CTRL_MASK_SET | CTRL_RUN, 16'hFFFF, "irq mask: event while masked");
+    sample = 20;
+
+    // release 1.2 writes with IRQ[0] pending
+    ring.write_reg(REG_CTRL, CTRL_ENABLE);
+    ring.expect_reg(REG_CTRL, CTRL_MASK_SET | CTRL_ENABLE, 16'hFFFF, "irq mask: adapt off");
+    ring.write_reg(REG_CTRL, CTRL_RUN);
+    ring.expect_reg(REG_CTRL, CTRL_MASK_SET | CTRL_RUN, 16'hFFFF, "irq mask: adapt on");
+    ring.write_reg(REG_CTRL, CTRL_RUN | CTRL_RESTART);
+    ring.expect_reg(REG_CTRL, CTRL_MASK_SET | CTRL_RUN, 16'hFFFF, "irq mask: restart");
+    play_samples(sample, sample + 2);
+    sample += 2;
+    ring.write_reg(REG_CTRL, 16'h0000);
+    ring.expect_reg(REG_CTRL, CTRL_MASK_SET, 16'hFFFF, "irq mask: disable");
+    ring.write_reg(REG_CTRL, CTRL_BIST);
+    ring.expect_reg(REG_STATUS, 16'h0015, 16'h0077, "irq mask: BIST started");
+    ring.expect_reg(REG_CTRL, CTRL_MASK_SET, 16'hFFFF, "irq mask: BIST start");
+    ring.write_reg(REG_CTRL, CTRL_ADAPT | CTRL_BIST | CTRL_RESTART | CTRL_INJECT);
+    ring.expect_reg(REG_CTRL, CTRL_MASK_SET | CTRL_ADAPT, 16'hFFFF, "irq mask: CTRL written while BIST runs");
+    ring.write_reg(REG_CTRL, 16'h0000);
+    wait_bist_end();
+    ring.write_reg(REG_CTRL, CTRL_RUN);
+    ring.expect_reg(REG_CTRL, CTRL_MASK_SET | CTRL_RUN, 16'hFFFF, "irq mask: enable after BIST");
+    ring.expect_reg(REG_IRQ, 16'h0001, 16'hFFFF, "irq mask: after the release 1.2 writes");
+    play_samples(sample, sample + 4);
+    sample += 4;
+
+    // ring reset alone in mid-traffic, masked
+    fork
+      play_samples(sample, sample + 8);
+      begin
+        wait_transfers(sample + 2);
+        core_edges(draw(90));
+        pulse_reset(0, 1, RESET_RING_MIN_NS);
+        ring_recover();
+        ring.expect_reg(REG_CTRL, CTRL_MASK_SET | CTRL_RUN, 16'hFFFF, "irq mask: first access after a ring reset");
+      end
+    join
+    sample += 8;
+    line_low_required = 0;
+
+    // clear, set and both bits, with IRQ[0] pending
+    write_ctrl_timed(CTRL_MASK_CLEAR | CTRL_RUN, 1'b1, "mask cleared with IRQ[0] pending");
+    ring.expect_reg(REG_CTRL, CTRL_RUN, 16'hFFFF, "irq mask: cleared");
+    write_ctrl_timed(CTRL_MASK_SET | CTRL_RUN, 1'b0, "mask set while the line is high");
+    ring.expect_reg(REG_CTRL, CTRL_MASK_SET | CTRL_RUN, 16'hFFFF, "irq mask: set");
+    ring.expect_reg(REG_IRQ, 16'h0001, 16'hFFFF, "irq mask: set");
+    write_ctrl_timed(CTRL_MASK_SET | CTRL_MASK_CLEAR | CTRL_RUN, 1'b1, "set and clear in one write");
+    ring.expect_reg(REG_CTRL, CTRL_RUN, 16'hFFFF, "irq mask: set and clear in one write");
+
+    // ring reset alone in mid-traffic, line high
+    fork
+      play_samples(sample, sample + 8);
+      begin
+        wait_transfers(sample + 2);
+        core_edges(draw(90));
+        rises = line_rises;
+        pulse_reset(0, 1, RESET_RING_MIN_NS);
+        while (ring_release_edges < RING_TAKE_CYCLES - 1 + IRQ_FOLLOW_CYCLES)
+          ring_edges(1);
+        if (irq_divergence !== 1'b1 || line_rises == rises)
+          fail($sformatf("irq mask: irq_divergence is %b %0d clk_ring cycles after a ring reset, risen again %0d times",
+                         irq_divergence, ring_release_edges, line_rises - rises));
+        ring.settle(0);
+        ring.lenient = 0;
+        ring.expect_reg(REG_CTRL, CTRL_RUN, 16'hFFFF, "irq mask: after a ring reset with the line high");
+      end
+    join
+    sample += 8;
+
+    // core reset alone in mid-traffic, masked
+    write_ctrl_timed(CTRL_MASK_SET | CTRL_RUN, 1'b0, "mask set before a core reset");
+    hold_line_low("irq mask: core reset with the mask set");
+    fork
+      play_samples(sample, sample + 8);
+      begin
+        wait_transfers(sample + 2);
+        core_edges(draw(90));
+        stop_play = 1;
+        pulse_reset(1, 0, RESET_CORE_MIN_NS);
+        wait_core_take();
+        ring.expect_reg(REG_CTRL, 16'h0000, 16'hFFFF, "irq mask: first access after a core reset");
+      end
+    join
+    stop_play = 0;
+    ring.expect_reg(REG_IRQ, 16'h0000, 16'hFFFF, "irq mask: after a core reset");
+    line_low_required = 0;
+
+    // mask writes at the event
+    setup_case("workload", ok);
+    if (!ok)
+      return;
+    ring.write_reg(REG_REPEAT_WINDOW, 16'h0000);
+    play_samples(0, 16);
+    sample = 16;
+    test_mask_race(sample);
+
+    // core reset alone in mid-traffic, line high after the last trial
+    fork
+      play_samples(sample, sample + 8);
+      begin
+        wait_transfers(sample + 2);
+        core_edges(draw(90));
+        stop_play = 1;
+        core_reset_timed("core reset with the line high");
+        wait_core_take();
+        ring.write_reg(REG_CTRL, CTRL_MASK_SET);
+        ring.expect_reg(REG_CTRL, CTRL_MASK_SET, 16'hFFFF, "irq mask: first write after a core reset");
+      end
+    join
+    stop_play = 0;
+    line_low_required = 0;
+
+    ul_sink.compare = 1;
+    ul_sink.stall_percent = stall;
+    uplink_gap_max = gap;
+    reset_block();
+  endtask
+
   // MEMORY BIST
   // Starts BIST from the ring and streams both carriers and the uplink until it ends.
   task automatic run_bist(output logic [15:0] status, output logic [15:0] fails);
@@ -1736,7 +2070,10 @@
         test_ring();
         ul_sink.stall_percent = 25;
         test_cases("ring");
+        test_irq_mask();
       end
+      "irq_mask":
+        test_irq_mask();
       "resets":
         test_resets();
       "bist": begin
diff -ruN a/tb/pimc_tb_pkg.sv b/tb/pimc_tb_pkg.sv
--- a/tb/pimc_tb_pkg.sv	2026-12-25 09:46:58.843410140 +0000
+++ b/tb/pimc_tb_pkg.sv	2026-12-25 09:47:07.756467539 +0000
@@ -33,6 +33,8 @@
   localparam logic [15:0] CTRL_BIST   = 16'h0004;
   localparam logic [15:0] CTRL_RESTART = 16'h0008;
   localparam logic [15:0] CTRL_INJECT = 16'h0010;
+  localparam logic [15:0] CTRL_MASK_SET   = 16'h0020;
+  localparam logic [15:0] CTRL_MASK_CLEAR = 16'h0040;
 
   localparam int STATE_BIST = 5;
 
@@ -86,7 +88,7 @@
   function automatic logic [15:0] register_reset(input logic [7:0] addr);
     case (addr)
       REG_ID:            return 16'h5043;
-      REG_VERSION:       return 16'h0001;
+      REG_VERSION:       return 16'h0002;
       REG_DELAY0:        return 16'h0002;
       REG_DELAY1:        return 16'h0002;
       REG_LAMBDA:        return 16'h0007;
@@ -131,7 +133,7 @@
   localparam int RING_TAKE_CYCLES    = 4;     // clk_ring edges from a reset release to the first byte 0 taken
   localparam int TREADY_LOW_EDGES    = 2;     // clk_core edges after the core reset release with tready still low
   localparam int TREADY_HIGH_EDGES   = 5;     // by this edge after the release tready must be high
-  localparam int IRQ_FOLLOW_CYCLES   = 3;     // clk_ring cycles for irq_divergence to follow IRQ[0]
+  localparam int IRQ_FOLLOW_CYCLES   = 3;     // clk_ring cycles after one clk_core cycle for irq_divergence to follow
 
   localparam real RESET_CORE_MIN_NS = 40.0;
   localparam real RESET_RING_MIN_NS = 20.0;
diff -ruN a/tests/cases/ring/scenario.hex b/tests/cases/ring/scenario.hex
--- a/tests/cases/ring/scenario.hex	2026-12-25 09:46:58.847198993 +0000
+++ b/tests/cases/ring/scenario.hex	2026-12-25 09:47:16.805492342 +0000
@@ -1,7 +1,7 @@
 0000000000000085
 0000000000000010
 0500000200005043
-0500000201000001
+0500000201000002
 0500000202000000
 0500000203000000
 0500000204000000
@@ -76,7 +76,7 @@
 01000017000f0400
 0100001700020000
 0500001700005043
-0500001701000001
+0500001701000002
 0500001702000000
 0500001703000000
 0500001704000000
