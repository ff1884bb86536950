`timescale 1ns/1ps
// Four-state check that every clock gate is open in the core reset and the outputs are known after it.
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

  // CLOCK GATES
  // Every kit clock gate gets a watcher, which checks that its gated clock pulses at each core edge of the
  // window. The window opens at the third core edge after rst_core_n falls, one edge for the phase of the
  // assertion and one for the gate latch, and closes when the pin rises.
  bit    gate_window = 1'b0;
  int    gates = 0;
  int    gates_closed = 0;
  int    gates_unclocked = 0;
  int    window_edges = 0;
  string first_closed = "";
  string first_unclocked = "";
  int    gates_expected = 0;

  initial void'($value$plusargs("gates=%d", gates_expected));

  always @(posedge clk_core)
    if (gate_window)
      window_edges++;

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
      begin
        repeat (2) @(posedge clk_core);
        @(negedge clk_core);
        gate_window = 1'b1;
        wait (rst_core_n);
        gate_window = 1'b0;
      end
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

    // A bench that watches no gate, or fewer than the netlist holds, would pass on a closed gate.
    $display("xcheck: %0d clock gates watched at %0d core edges in reset", gates, window_edges);
    if (gates == 0 || window_edges == 0 || (gates_expected > 0 && gates != gates_expected)) begin
      $display("xcheck: %0d clock gates watched, %0d in the netlist", gates, gates_expected);
      failures++;
    end
    if (gates_closed > 0 || gates_unclocked > 0) begin
      if (gates_closed > 0)
        $display("CHECK xcheck: FAIL clock gate %s closed in reset (%0d of %0d gates closed, %0d more without a clock)",
                 first_closed, gates_closed, gates, gates_unclocked);
      else
        $display("CHECK xcheck: FAIL clock gate %s without a clock in reset (%0d of %0d gates)",
                 first_unclocked, gates_unclocked, gates);
      $error("clock gate closed in reset");
    end else if (failures > 0) begin
      $display("CHECK xcheck: FAIL %0d findings with release at %0.1f ns, see the xcheck lines", failures, release_ns);
      $error("reset check failed");
    end else begin
      $display("CHECK xcheck: PASS %0d outputs known for %0.0f ns after release at %0.1f ns (%0d samples), %0d clock gates open in reset",
               OUTPUTS, WATCH_NS, release_ns, samples, gates);
    end
    $finish;
  end

endmodule

// The watcher follows clk_core itself, not the gate's clock pin, so a gate behind a closed gate fails too.
// At each core edge of the reset window the gated clock must be high 0.25 ns later, inside the high phase.
// Only the first miss of a gate is counted, as closed when its clock pin is high and as without a clock
// when a gate upstream has stopped it.
module pimc_gate_watch (
  input logic CLK,
  input logic ENA,
  input logic GCLK
);

  string gate;
  bit    closed = 1'b0;

  initial begin
    gate = $sformatf("%m");
    gate = gate.substr(20, gate.len() - 15);  // drop "pimc_reset_x_tb.dut." and ".u_reset_watch"
    pimc_reset_x_tb.gates++;
  end

  always @(posedge pimc_reset_x_tb.clk_core) begin
    if (pimc_reset_x_tb.gate_window) begin
      #0.25;
      if (GCLK !== 1'b1 && !closed) begin
        closed = 1'b1;
        if (CLK === 1'b1) begin
          $display("xcheck: clock gate %s closed at %0.3f ns in reset, enable %b", gate, $realtime, ENA);
          if (pimc_reset_x_tb.gates_closed++ == 0)
            pimc_reset_x_tb.first_closed = gate;
        end else begin
          $display("xcheck: clock gate %s without a clock at %0.3f ns in reset, clock pin %b", gate, $realtime, CLK);
          if (pimc_reset_x_tb.gates_unclocked++ == 0)
            pimc_reset_x_tb.first_unclocked = gate;
        end
      end
    end
  end

endmodule

// WATCHED CELLS
// Every clock-gate cell of the kit in the two threshold flavours that the cell models carry.
bind ICGx1_ASAP7_75t_L       pimc_gate_watch u_reset_watch (.CLK, .ENA, .GCLK);
bind ICGx2_ASAP7_75t_L       pimc_gate_watch u_reset_watch (.CLK, .ENA, .GCLK);
bind ICGx2p67DC_ASAP7_75t_L  pimc_gate_watch u_reset_watch (.CLK, .ENA, .GCLK);
bind ICGx3_ASAP7_75t_L       pimc_gate_watch u_reset_watch (.CLK, .ENA, .GCLK);
bind ICGx4_ASAP7_75t_L       pimc_gate_watch u_reset_watch (.CLK, .ENA, .GCLK);
bind ICGx4DC_ASAP7_75t_L     pimc_gate_watch u_reset_watch (.CLK, .ENA, .GCLK);
bind ICGx5_ASAP7_75t_L       pimc_gate_watch u_reset_watch (.CLK, .ENA, .GCLK);
bind ICGx5p33DC_ASAP7_75t_L  pimc_gate_watch u_reset_watch (.CLK, .ENA, .GCLK);
bind ICGx6p67DC_ASAP7_75t_L  pimc_gate_watch u_reset_watch (.CLK, .ENA, .GCLK);
bind ICGx8DC_ASAP7_75t_L     pimc_gate_watch u_reset_watch (.CLK, .ENA, .GCLK);
bind ICGx1_ASAP7_75t_SL      pimc_gate_watch u_reset_watch (.CLK, .ENA, .GCLK);
bind ICGx2_ASAP7_75t_SL      pimc_gate_watch u_reset_watch (.CLK, .ENA, .GCLK);
bind ICGx2p67DC_ASAP7_75t_SL pimc_gate_watch u_reset_watch (.CLK, .ENA, .GCLK);
bind ICGx3_ASAP7_75t_SL      pimc_gate_watch u_reset_watch (.CLK, .ENA, .GCLK);
bind ICGx4_ASAP7_75t_SL      pimc_gate_watch u_reset_watch (.CLK, .ENA, .GCLK);
bind ICGx4DC_ASAP7_75t_SL    pimc_gate_watch u_reset_watch (.CLK, .ENA, .GCLK);
bind ICGx5_ASAP7_75t_SL      pimc_gate_watch u_reset_watch (.CLK, .ENA, .GCLK);
bind ICGx5p33DC_ASAP7_75t_SL pimc_gate_watch u_reset_watch (.CLK, .ENA, .GCLK);
bind ICGx6p67DC_ASAP7_75t_SL pimc_gate_watch u_reset_watch (.CLK, .ENA, .GCLK);
bind ICGx8DC_ASAP7_75t_SL    pimc_gate_watch u_reset_watch (.CLK, .ENA, .GCLK);
