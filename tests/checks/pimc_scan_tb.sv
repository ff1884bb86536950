`timescale 1ns/1ps
// Shift-mode check of the eight scan chains: length, inversion and a random pattern through each.
module pimc_scan_tb;

  parameter int CHAINS = 8;
  parameter int MAX_LENGTH = 8192;
  parameter int PATTERN_EXTRA = 256;

  // CLOCKS
  // Only clk_scan runs in shift mode, and the functional clocks are held low.
  logic clk_scan = 1'b0;

  initial forever #5.0 clk_scan = ~clk_scan;

  // DEVICE UNDER TEST
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  pimc dut (
    .clk_core       (1'b0),
    .clk_ring       (1'b0),
    .clk_scan       (clk_scan),
    .rst_core_n     (1'b1),
    .rst_ring_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .dl0_tdata      (32'h0),
    .dl0_tvalid     (1'b0),
    .dl0_tready     (),
    .dl1_tdata      (32'h0),
    .dl1_tvalid     (1'b0),
    .dl1_tready     (),
    .ul_in_tdata    (32'h0),
    .ul_in_tvalid   (1'b0),
    .ul_in_tready   (),
    .ul_out_tdata   (),
    .ul_out_tvalid  (),
    .ul_out_tready  (1'b1),
    .ring_in_data   (8'h00),
    .ring_in_frame  (1'b0),
    .ring_out_data  (),
    .ring_out_frame (),
    .irq_divergence ()
  );

  // STITCHED LENGTHS
  // +chains=FILE names the stitch report (a header line, then chain, domain, length, first and last flop).
  int  expected_length [CHAINS];
  bit  have_report = 1'b0;

  task automatic read_report(input string path);
    int    file;
    int    chain;
    int    length;
    string domain;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot open the chain report %s", path);
      return;
    end
    void'($fgets(line, file));
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %s %d", chain, domain, length) == 3 && chain >= 0 && chain < CHAINS)
        expected_length[chain] = length;
    end
    $fclose(file);
    have_report = 1'b1;
  endtask

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge, half a period from the shifting edge.
  bit history [CHAINS][$];
  int cycle = 0;

  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(negedge clk_scan);
    seen = scan_out;
    scan_in = bits;
    for (int chain = 0; chain < CHAINS; chain++)
      history[chain].push_back(bits[chain]);
    cycle++;
  endtask

  // SEQUENCE
  int   flush_length;
  int   found_length [CHAINS];
  logic [CHAINS-1:0] baseline;
  logic [CHAINS-1:0] seen;
  logic [CHAINS-1:0] bits;
  int   marker_cycle;
  int   longest;
  int   mismatches [CHAINS];
  int   failures;
  int   unsigned seed;
  string report_path;

  initial begin
    foreach (expected_length[chain])
      expected_length[chain] = -1;
    if ($value$plusargs("chains=%s", report_path))
      read_report(report_path);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    // Flush every chain with zeros, long enough for the longest chain the report or the bound allows.
    flush_length = MAX_LENGTH;
    if (have_report) begin
      flush_length = 0;
      foreach (expected_length[chain])
        if (expected_length[chain] > flush_length)
          flush_length = expected_length[chain];
      flush_length += 8;
    end
    for (int step = 0; step < flush_length; step++)
      shift('0, seen);

    // A single one marks the chain length, and the flushed level gives the inversion.
    shift('1, baseline);
    marker_cycle = cycle;
    foreach (found_length[chain])
      found_length[chain] = -1;
    for (int step = 1; step <= flush_length; step++) begin
      shift('0, seen);
      for (int chain = 0; chain < CHAINS; chain++)
        if (found_length[chain] < 0 && !$isunknown(baseline[chain]) && seen[chain] !== baseline[chain])
          found_length[chain] = step;
    end

    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(baseline[chain])) begin
        $display("scan: chain %0d output is still X after %0d zeros", chain, flush_length);
        failures++;
      end else if (found_length[chain] < 0) begin
        $display("scan: chain %0d marker not seen within %0d cycles", chain, flush_length);
        failures++;
      end else if (baseline[chain] !== 1'(found_length[chain] % 2)) begin
        $display("scan: chain %0d has %0d flops but the flushed output is %b", chain, found_length[chain], baseline[chain]);
        failures++;
      end
      if (have_report && found_length[chain] != expected_length[chain]) begin
        $display("scan: chain %0d is %0d flops long, the stitch reports %0d", chain, found_length[chain], expected_length[chain]);
        failures++;
      end
      if (found_length[chain] > longest)
        longest = found_length[chain];
    end

    // Random pattern: scan_out must repeat scan_in one chain length later, inverted on odd lengths.
    foreach (mismatches[chain])
      mismatches[chain] = 0;
    for (int step = 0; step < longest + PATTERN_EXTRA; step++) begin
      bits = CHAINS'($urandom(seed));
      seed = seed * 1103515245 + 12345;
      shift(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        int source;
        length = found_length[chain];
        source = cycle - 1 - length;
        if (length > 0 && source >= marker_cycle)
          if (seen[chain] !== (history[chain][source] ^ 1'(length % 2)))
            mismatches[chain]++;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d %s, %0d pattern mismatches", chain, found_length[chain],
               (found_length[chain] % 2) ? "inverting" : "non-inverting", mismatches[chain]);
      if (mismatches[chain] != 0)
        failures++;
    end

    if (failures == 0) begin
      $display("CHECK scan: PASS %0d chains, %0d flops, longest %0d", CHAINS,
               found_length.sum(), longest);
    end else begin
      $display("CHECK scan: FAIL %0d faults over %0d chains", failures, CHAINS);
      $error("scan shift check failed");
    end
    $finish;
  end

endmodule
