`timescale 1ns/1ps
// Four-state check that the block outputs are known once both resets have been applied.
module pimc_reset_x_tb;

  // Minimum reset lengths from the specification, section Resets.
  parameter real CORE_RESET_NS = 40.0;
  parameter real RING_RESET_NS = 20.0;
  parameter real WATCH_NS = 2000.0;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;

  initial forever #0.5425 clk_core = ~clk_core;

  // The ring clock starts at an odd phase, so its edges fall at no fixed point of the core cycle.
  initial begin
    #3.7;
    forever #5.0 clk_ring = ~clk_ring;
  end

  initial begin
    #1.3;
    forever #5.0 clk_scan = ~clk_scan;
  end

  // DEVICE UNDER TEST
  logic        rst_core_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic [7:0]  scan_out;
  logic        dl0_tready;
  logic        dl1_tready;
  logic        ul_in_tready;
  logic [31:0] ul_out_tdata;
  logic        ul_out_tvalid;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        irq_divergence;

  pimc dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .dl0_tdata      (32'h0),
    .dl0_tvalid     (1'b0),
    .dl0_tready     (dl0_tready),
    .dl1_tdata      (32'h0),
    .dl1_tvalid     (1'b0),
    .dl1_tready     (dl1_tready),
    .ul_in_tdata    (32'h0),
    .ul_in_tvalid   (1'b0),
    .ul_in_tready   (ul_in_tready),
    .ul_out_tdata   (ul_out_tdata),
    .ul_out_tvalid  (ul_out_tvalid),
    .ul_out_tready  (1'b1),
    .ring_in_data   (8'h00),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .irq_divergence (irq_divergence)
  );

  // WATCHED OUTPUTS
  localparam int OUTPUTS = 9;
  string names [OUTPUTS] = '{"dl0_tready", "dl1_tready", "ul_in_tready", "ul_out_tvalid", "ul_out_tdata",
                             "ring_out_frame", "ring_out_data", "irq_divergence", "scan_out"};
  logic [OUTPUTS-1:0] unknown;
  int                 first_seen [OUTPUTS];
  bit                 watching = 1'b0;
  int                 samples = 0;

  always_comb begin
    unknown[0] = $isunknown(dl0_tready);
    unknown[1] = $isunknown(dl1_tready);
    unknown[2] = $isunknown(ul_in_tready);
    unknown[3] = $isunknown(ul_out_tvalid);
    unknown[4] = $isunknown(ul_out_tdata);
    unknown[5] = $isunknown(ring_out_frame);
    unknown[6] = $isunknown(ring_out_data);
    unknown[7] = $isunknown(irq_divergence);
    unknown[8] = $isunknown(scan_out);
  end

  initial begin
    foreach (first_seen[i])
      first_seen[i] = -1;
  end

  // Sample on every change and at both clocks, so a short X between edges is seen too.
  always @(unknown or posedge clk_core or posedge clk_ring) begin
    if (watching) begin
      samples++;
      foreach (first_seen[i])
        if (unknown[i] && first_seen[i] < 0)
          first_seen[i] = int'($realtime);
    end
  end

  // SEQUENCE
  // Run from the power-up X for a while with the pins high, then assert both resets at an odd phase
  // and release each after its minimum length.
  real release_ns;
  int  failures;
  int  unknown_before;

  // The RTL's assertions see only X before the first reset, so they are held off until both pins are released.
  initial begin
    $assertoff(0, dut);
    #30.3;
    unknown_before = $countones(unknown);
    $display("xcheck: %0d of %0d outputs X or Z before the reset", unknown_before, OUTPUTS);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      #(RING_RESET_NS) rst_ring_n = 1'b1;
      #(CORE_RESET_NS) rst_core_n = 1'b1;
    join
    release_ns = $realtime;
    $asserton(0, dut);
    watching = 1'b1;
    #(WATCH_NS);
    watching = 1'b0;

    // A run in which nothing was X before the reset is not four-state and proves nothing.
    failures = 0;
    if (unknown_before == 0) begin
      $display("xcheck: no output was X before the reset, so the run is not four-state");
      failures++;
    end
    foreach (first_seen[i]) begin
      if (first_seen[i] >= 0) begin
        $display("xcheck: %s is X or Z at %0d ns", names[i], first_seen[i]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("CHECK xcheck: PASS %0d outputs known for %0.0f ns after release at %0.1f ns (%0d samples)",
               OUTPUTS, WATCH_NS, release_ns, samples);
    end else begin
      $display("CHECK xcheck: FAIL %0d of %0d outputs X or Z after release at %0.1f ns", failures, OUTPUTS, release_ns);
      $error("outputs unknown after reset");
    end
    $finish;
  end

endmodule
