`timescale 1ns/1ps
// Self-checking top-level testbench of the PIM canceller.
module pimc_tb;
  import pimc_tb_pkg::*;

  // CLOCKS
  real period_ns = 1.085;
  bit   core_clock_running = 1;   // cleared to show that test mode needs no clk_core
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.085;
    forever begin
      #(period_ns / 2.0);
      if (core_clock_running)
        clk_core = ~clk_core;
    end
  end

  // The ring clock starts at an odd phase, so its edges walk across the core cycle.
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
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic [31:0] dl0_tdata;
  logic        dl0_tvalid;
  logic        dl0_tready;
  logic [31:0] dl1_tdata;
  logic        dl1_tvalid;
  logic        dl1_tready;
  logic [31:0] ul_in_tdata;
  logic        ul_in_tvalid;
  logic        ul_in_tready;
  logic [31:0] ul_out_tdata;
  logic        ul_out_tvalid;
  logic        ul_out_tready;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        irq_divergence;

  // Both resets fall before the first clock edge. A level that is low from time 0 gives the synchronisers no
  // edge, and from a random start they could release the domains for one edge before the clock sets them.
  initial begin
    #0.1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
  end

  pimc dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .dl0_tdata      (dl0_tdata),
    .dl0_tvalid     (dl0_tvalid),
    .dl0_tready     (dl0_tready),
    .dl1_tdata      (dl1_tdata),
    .dl1_tvalid     (dl1_tvalid),
    .dl1_tready     (dl1_tready),
    .ul_in_tdata    (ul_in_tdata),
    .ul_in_tvalid   (ul_in_tvalid),
    .ul_in_tready   (ul_in_tready),
    .ul_out_tdata   (ul_out_tdata),
    .ul_out_tvalid  (ul_out_tvalid),
    .ul_out_tready  (ul_out_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .irq_divergence (irq_divergence)
  );

  // BENCH UNITS
  pimc_ring_master ring (
    .clk            (clk_ring),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  pimc_stream_source dl0_source (
    .clk    (clk_core),
    .tdata  (dl0_tdata),
    .tvalid (dl0_tvalid),
    .tready (dl0_tready)
  );

  pimc_stream_source dl1_source (
    .clk    (clk_core),
    .tdata  (dl1_tdata),
    .tvalid (dl1_tvalid),
    .tready (dl1_tready)
  );

  pimc_stream_source ul_source (
    .clk    (clk_core),
    .tdata  (ul_in_tdata),
    .tvalid (ul_in_tvalid),
    .tready (ul_in_tready)
  );

  pimc_stream_sink ul_sink (
    .clk    (clk_core),
    .tdata  (ul_out_tdata),
    .tvalid (ul_out_tvalid),
    .tready (ul_out_tready)
  );

  // RUN SETTINGS
  string       test_name = "workload";
  int          seed = 1;
  int          sample_limit = 0;          // 0 plays every sample of a case
  bit          replay = 0;                // play each case a second time after a new enable
  logic [31:0] random_state = 32'h1;

  bit back_to_back = 0;                   // next uplink sample waits with tvalid high
  int uplink_gap_max = 3;                 // cycles after tready high before the next sample
  int uplink_period = 0;                  // fixed uplink sample period in cycles, 0 for none
  int phase_mode = 0;                     // downlink phase: 0 random, 1 stepped through the period
  int phase_step = 1;
  bit print_update_figure = 0;
  bit print_suppression = 0;

  // No downlink word may be in flight at the pairing transfer, nor at the start of the next update.
  localparam int PAIRING_GAP = 40;
  localparam int WRITE_SETTLE = 8;
  localparam int SUPPRESSION_FROM = 1000;

  function automatic int draw(input int limit);
    return random_below(random_state, limit);
  endfunction

  // CYCLE COUNT AND UPLINK TIMING
  bit reset_judged = 0;           // no port is judged before the first reset has acted
  int core_cycle = 0;
  int ring_cycle = 0;
  realtime core_edge_time = 0.0;

  int transfer_cycle[$];
  int ul_transfers = 0;
  int last_transfer_cycle = 0;
  bit after_transfer = 0;
  bit update_open = 0;
  int update_start = 0;
  int update_max = 0;
  int update_min = 1 << 30;
  int update_count = 0;
  int expect_interval = 0;        // transfer to tready interval while disabled or in BIST
  bit out_presented = 0;
  int latency_max = 0;
  int latency_min = 1 << 30;
  int latency_count = 0;

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    core_edge_time = $realtime;

    if (rst_core_n === 1'b1 && reset_judged) begin
      if (out_presented && ul_out_tvalid !== 1'b1)
        fail_rule("ul_out hold", "ul_out_tvalid fell before its word was taken");
      if (!out_presented && ul_out_tvalid === 1'b1) begin
        if (transfer_cycle.size() == 0) begin
          fail_rule("ul_out count", "ul_out_tvalid rose without an uplink sample");
        end else begin
          int latency;
          latency = core_cycle - transfer_cycle.pop_front();
          if (latency > latency_max)
            latency_max = latency;
          if (latency < latency_min)
            latency_min = latency;
          latency_count++;
          if (latency != UPLINK_LATENCY)
            fail_rule("latency", $sformatf("uplink sample left after %0d cycles", latency));
        end
        out_presented = 1;
      end
      if (ul_out_tvalid === 1'b1 && ul_out_tready === 1'b1)
        out_presented = 0;

      if (after_transfer) begin
        if (ul_in_tready !== 1'b0)
          fail_rule("tready after transfer", "ul_in_tready high in the cycle after a transfer");
        after_transfer = 0;
      end else if (update_open && ul_in_tready === 1'b1) begin
        int cycles;
        cycles = core_cycle - update_start;
        if (cycles > update_max)
          update_max = cycles;
        if (cycles < update_min)
          update_min = cycles;
        update_count++;
        if (expect_interval > 0 && cycles != expect_interval)
          fail_rule("idle interval", $sformatf("ul_in_tready high again %0d cycles after a transfer, expected %0d",
                                               cycles, expect_interval));
        update_open = 0;
      end

      if (ul_in_tvalid === 1'b1 && ul_in_tready === 1'b1) begin
        transfer_cycle.push_back(core_cycle);
        ul_transfers++;
        last_transfer_cycle = core_cycle;
        update_start = core_cycle;
        update_open = 1;
        after_transfer = 1;
      end
    end
  end

  always @(posedge clk_ring)
    ring_cycle = ring_cycle + 1;

  function automatic void forget_uplink();
    transfer_cycle.delete();
    after_transfer = 0;
    update_open = 0;
    out_presented = 0;
  endfunction

  // RESET RULES
  int   core_reset_edges = 0;      // clk_core edges since rst_core_n fell
  int   core_release_edges = 1000; // clk_core edges since rst_core_n rose
  int   ring_reset_edges = 0;
  int   ring_release_edges = 1000;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      core_release_edges++;
    end
    if (reset_judged) begin
      if (rst_core_n === 1'b0) begin
        if (dl0_tready !== 1'b0 || dl1_tready !== 1'b0 || ul_in_tready !== 1'b0)
          fail_rule("tready in reset", "a tready is high while rst_core_n is low");
        if (core_reset_edges >= 2 && (ul_out_tvalid !== 1'b0 || ul_out_tdata !== 32'h0))
          fail_rule("ul_out in reset", "ul_out not low and 0 in core reset");
      end else if (core_release_edges <= TREADY_LOW_EDGES) begin
        if (dl0_tready !== 1'b0 || dl1_tready !== 1'b0 || ul_in_tready !== 1'b0)
          fail_rule("tready release", $sformatf("a tready is high %0d edges after the core reset release", core_release_edges));
      end else if (core_release_edges >= TREADY_HIGH_EDGES) begin
        if (dl0_tready !== 1'b1 || dl1_tready !== 1'b1)
          fail_rule("dl tready", "dl tready low while the core is out of reset");
      end
    end
  end

  // tready must fall with the reset itself, before any clock edge.
  always @(negedge rst_core_n) begin
    #0.001;
    if (reset_judged && (dl0_tready !== 1'b0 || dl1_tready !== 1'b0 || ul_in_tready !== 1'b0))
      fail_rule("tready assertion", "a tready did not fall at the assertion of rst_core_n");
  end

  always @(posedge clk_ring) begin
    if (rst_ring_n === 1'b0) begin
      ring_reset_edges++;
      ring_release_edges = 0;
      if (reset_judged && ring_reset_edges >= 2 && (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00))
        fail_rule("ring reset idle", "ring_out not idle in ring reset");
      if (reset_judged && ring_reset_edges >= 2 && irq_divergence !== 1'b0)
        fail_rule("irq in ring reset", "irq_divergence high in ring reset");
    end else begin
      ring_reset_edges = 0;
      ring_release_edges++;
    end
  end

  // WAITS
  task automatic core_edge();
    @(posedge clk_core);
    #0.001;
  endtask

  task automatic core_edges(input int count);
    repeat (count)
      core_edge();
  endtask

  task automatic ring_edges(input int count);
    repeat (count) begin
      @(posedge clk_ring);
      #0.001;
    end
  endtask

  bit aborted = 0;
  bit stop_play = 0;              // ends the case player at the next edge, for a core reset in mid-traffic

  function automatic void abort(input string message);
    fail(message);
    aborted = 1;
  endfunction

  // RESETS
  task automatic clear_streams();
    dl0_source.clear();
    dl1_source.clear();
    ul_source.clear();
    ul_sink.clear();
    forget_uplink();
  endtask

  // Assert at an arbitrary point of the cycle and release after the given time.
  task automatic pulse_reset(input bit core, input bit ring_node, input real length_ns);
    #(0.013 * real'(draw(70)));
    if (core) begin
      rst_core_n = 1'b0;
      clear_streams();
    end
    if (ring_node) begin
      rst_ring_n = 1'b0;
      ring.lenient = 1;
    end
    #(length_ns);
    if (core)
      rst_core_n = 1'b1;
    if (ring_node)
      rst_ring_n = 1'b1;
  endtask

  // After a release, wait until the ring node takes frames again and forget what a cut frame left.
  task automatic ring_recover();
    while (ring_release_edges < RING_TAKE_CYCLES - 1 || rst_ring_n !== 1'b1)
      ring_edges(1);
    ring.settle(0);
    ring.lenient = 0;
  endtask

  task automatic reset_block();
    pulse_reset(1, 1, RESET_CORE_MIN_NS);
    reset_judged = 1;
    ul_sink.active = 1;
    ring_recover();
    core_edges(TREADY_HIGH_EDGES);
  endtask

  // CASE DATA
  localparam int MAX_UPLINK = 32768;
  localparam int MAX_DOWNLINK = 40000;
  localparam int MAX_REGS = 256;
  localparam int MAX_SCENARIO = 4096;

  logic [31:0] dl0_words [0:MAX_DOWNLINK];
  logic [31:0] dl1_words [0:MAX_DOWNLINK];
  logic [31:0] ul_in_words [0:MAX_UPLINK];
  logic [31:0] ul_out_words [0:MAX_UPLINK];
  logic [23:0] reg_words [0:MAX_REGS];
  logic [63:0] scenario_words [0:MAX_SCENARIO];

  int dl_count[2];
  int ul_count = 0;
  int reg_count = 0;
  int scenario_count = 0;
  int lead = 0;
  int stop_word[2];
  int next_word[2];

  task automatic load_file(input string path, output bit ok);
    int descriptor;
    descriptor = $fopen(path, "r");
    ok = (descriptor != 0);
    if (ok)
      $fclose(descriptor);
    else
      fail($sformatf("case file %s is missing", path));
  endtask

  task automatic load_case(input string name, output bit ok);
    string directory;
    bit found;
    directory = {"tests/cases/", name, "/"};
    ok = 1;
    foreach (dl0_words[i]) begin
      dl0_words[i] = 32'h0;
      dl1_words[i] = 32'h0;
    end
    reg_words[0] = 24'h0;
    scenario_words[0] = 64'h0;

    load_file({directory, "dl0.hex"}, found);
    if (found) $readmemh({directory, "dl0.hex"}, dl0_words);
    ok &= found;
    load_file({directory, "dl1.hex"}, found);
    if (found) $readmemh({directory, "dl1.hex"}, dl1_words);
    ok &= found;
    load_file({directory, "ul_in.hex"}, found);
    if (found) $readmemh({directory, "ul_in.hex"}, ul_in_words);
    ok &= found;
    load_file({directory, "ul_out.hex"}, found);
    if (found) $readmemh({directory, "ul_out.hex"}, ul_out_words);
    ok &= found;
    load_file({directory, "regs.hex"}, found);
    if (found) $readmemh({directory, "regs.hex"}, reg_words);
    ok &= found;
    load_file({directory, "scenario.hex"}, found);
    if (found) $readmemh({directory, "scenario.hex"}, scenario_words);
    ok &= found;
    if (!ok)
      return;

    dl_count[0] = int'(dl0_words[0]);
    dl_count[1] = int'(dl1_words[0]);
    ul_count = int'(ul_in_words[0]);
    reg_count = int'(reg_words[0]);
    scenario_count = int'(scenario_words[0]);
    if (dl_count[0] > MAX_DOWNLINK || dl_count[1] > MAX_DOWNLINK || ul_count > MAX_UPLINK ||
        reg_count > MAX_REGS || scenario_count > MAX_SCENARIO || int'(ul_out_words[0]) != ul_count) begin
      fail($sformatf("case %s: bad entry counts", name));
      ok = 0;
      return;
    end

    lead = 0;
    stop_word[0] = dl_count[0];
    stop_word[1] = dl_count[1];
    for (int i = 1; i <= scenario_count; i++) begin
      logic [7:0] kind;
      logic [31:0] arg;
      kind = scenario_words[i][63:56];
      arg = scenario_words[i][31:0];
      if (kind == 8'd0)
        lead = int'(arg);
      if (kind == 8'd2 && int'(arg[31:8]) < stop_word[arg[0]])
        stop_word[arg[0]] = int'(arg[31:8]);
    end
    $display("case %s: %0d uplink samples, %0d and %0d downlink words, lead %0d, %0d scenario entries",
             name, ul_count, dl_count[0], dl_count[1], lead, scenario_count);
  endtask

  function automatic int scenario_kind(input int i);
    return int'(scenario_words[i][63:56]);
  endfunction

  function automatic int scenario_sample(input int i);
    return int'(scenario_words[i][55:32]);
  endfunction

  function automatic logic [31:0] scenario_arg(input int i);
    return scenario_words[i][31:0];
  endfunction

  function automatic bit scenario_has(input int sample, input int kind);
    for (int i = 1; i <= scenario_count; i++)
      if (scenario_sample(i) == sample && scenario_kind(i) == kind)
        return 1;
    return 0;
  endfunction

  // DOWNLINK PACING
  function automatic bit push_downlink(input int carrier);
    int index;
    index = next_word[carrier];
    if (index >= stop_word[carrier])
      return 0;
    if (carrier == 0)
      dl0_source.push(dl0_words[index + 1]);
    else
      dl1_source.push(dl1_words[index + 1]);
    next_word[carrier] = index + 1;
    return 1;
  endfunction

  task automatic wait_downlink_idle();
    int waited;
    waited = 0;
    while (!(dl0_source.idle() && dl1_source.idle())) begin
      core_edge();
      waited++;
      if (waited > 100000) begin
        abort("downlink words not taken");
        return;
      end
    end
  endtask

  // RING ACCESS FROM THE CASE
  task automatic wait_uplink_ready();
    int waited;
    waited = 0;
    while (ul_in_tready !== 1'b1 && !stop_play) begin
      core_edge();
      waited++;
      if (waited > 20000) begin
        abort("ul_in_tready stays low");
        return;
      end
    end
  endtask

  task automatic apply_registers();
    for (int i = 1; i <= reg_count; i++)
      ring.write_reg(reg_words[i][23:16], reg_words[i][15:0]);
  endtask

  task automatic scenario_before(input int sample);
    for (int i = 1; i <= scenario_count; i++) begin
      if (scenario_sample(i) != sample)
        continue;
      case (scenario_kind(i))
        1: begin
          wait_uplink_ready();
          ring.write_reg(scenario_arg(i)[23:16], scenario_arg(i)[15:0]);
        end
        3: begin
          for (int k = 0; k < int'(scenario_arg(i)); k++) begin
            void'(push_downlink(0));
            void'(push_downlink(1));
          end
          wait_downlink_idle();
          core_edges(PAIRING_GAP);
        end
        default: ;
      endcase
    end
  endtask

  task automatic scenario_after_transfer(input int sample);
    for (int i = 1; i <= scenario_count; i++)
      if (scenario_sample(i) == sample && scenario_kind(i) == 4)
        ul_sink.hold(int'(scenario_arg(i)));
  endtask

  task automatic scenario_reads(input int sample);
    for (int i = 1; i <= scenario_count; i++)
      if (scenario_sample(i) == sample && scenario_kind(i) == 5)
        ring.expect_reg(scenario_arg(i)[31:24], scenario_arg(i)[15:0], 16'hFFFF,
                        $sformatf("after sample %0d", sample));
  endtask

  // UPLINK
  function automatic void offer_sample(input int sample, input logic [31:0] word, input logic [31:0] expected);
    ul_source.push(word);
    ul_sink.expect_word(sample, expected, word);
  endfunction

  task automatic wait_transfers(input int count);
    int waited;
    waited = 0;
    while (ul_source.sent < count && !stop_play) begin
      core_edge();
      waited++;
      if (waited > 20000 + ul_sink.hold_cycles) begin
        abort($sformatf("uplink sample %0d not taken", count - 1));
        return;
      end
    end
  endtask

  task automatic drain_output();
    int waited;
    waited = 0;
    while (ul_sink.outstanding() != 0) begin
      core_edge();
      waited++;
      if (waited > 20000 + ul_sink.hold_cycles) begin
        abort($sformatf("%0d uplink samples never left", ul_sink.outstanding()));
        return;
      end
    end
  endtask

  // CASE PLAYER
  // setup_case writes the registers and the lead, play_samples runs a range of samples.
  int  case_samples = 0;
  bit  prepushed = 0;
  int  settle = 0;

  task automatic setup_case(input string name, output bit ok);
    load_case(name, ok);
    if (!ok) begin
      aborted = 1;
      return;
    end
    case_samples = ul_count;
    if (sample_limit > 0 && sample_limit < case_samples)
      case_samples = sample_limit;

    clear_streams();
    apply_registers();
    next_word[0] = 0;
    next_word[1] = 0;
    for (int k = 0; k < lead; k++) begin
      void'(push_downlink(0));
      void'(push_downlink(1));
    end
    wait_downlink_idle();
    core_edges(PAIRING_GAP);
    ul_sink.power_from = (case_samples >= SUPPRESSION_FROM + 100) ? SUPPRESSION_FROM : case_samples / 2;
    ul_sink.output_power = 0.0;
    ul_sink.input_power = 0.0;
    ul_sink.power_count = 0;
    prepushed = 0;
  endtask

  bit play_pending = 0;
  int play_first = 0;
  int play_last = 0;

  task automatic play_samples(input int first, input int last);
    play_first = first;
    play_last = last;
    play_pending = 1;
    wait (play_pending == 0);
  endtask

  initial
    forever begin
      wait (play_pending == 1);
      serve_samples(play_first, play_last);
      play_pending = 0;
    end

  task automatic serve_samples(input int first, input int last);
    for (int n = first; n < last && !aborted; n++) begin
      int phase[2];
      bit due[2];
      int cycle;
      bit ended;

      if (!prepushed) begin
        scenario_before(n);
        if (uplink_period == 0) begin
          wait_uplink_ready();
          core_edges(settle + draw(uplink_gap_max + 1));
        end
        settle = 0;
        offer_sample(n, ul_in_words[n + 1], ul_out_words[n + 1]);
      end
      wait_transfers(n + 1);
      if (aborted || stop_play)
        break;
      scenario_after_transfer(n);

      for (int k = 0; k < 2; k++) begin
        due[k] = (next_word[k] == lead + n);
        if (phase_mode == 1)
          phase[k] = (n * phase_step + 37 * k) % (uplink_period - WRITE_SETTLE);
        else if (back_to_back)
          phase[k] = draw(40);
        else
          phase[k] = draw(100);
      end

      prepushed = back_to_back && n + 1 < last && !scenario_has(n + 1, 1) && !scenario_has(n + 1, 3) &&
                  !scenario_has(n, 5);
      if (prepushed)
        offer_sample(n + 1, ul_in_words[n + 2], ul_out_words[n + 2]);

      cycle = 0;
      forever begin
        if (due[0] && phase[0] <= cycle) begin
          void'(push_downlink(0));
          due[0] = 0;
        end
        if (due[1] && phase[1] <= cycle) begin
          void'(push_downlink(1));
          due[1] = 0;
        end
        core_edge();
        cycle++;
        if (stop_play)
          return;
        ended = prepushed ? (ul_source.sent > n + 1) : (ul_in_tready === 1'b1);
        if (ended && uplink_period > 0 && !prepushed)
          ended = (cycle >= uplink_period - 1);
        if (ended && (phase_mode == 0 || (!due[0] && !due[1]))) begin
          if (due[0] || due[1])
            settle = WRITE_SETTLE;
          if (due[0])
            void'(push_downlink(0));
          if (due[1])
            void'(push_downlink(1));
          break;
        end
        if (cycle > 20000 + ul_sink.hold_cycles) begin
          abort($sformatf("update of sample %0d does not end", n));
          break;
        end
      end
      if (aborted)
        break;

      scenario_reads(n);
      if (ul_sink.mismatches >= 20)
        abort("too many output mismatches");
    end
  endtask

  task automatic finish_case(input string name);
    if (!aborted)
      drain_output();
    if (!aborted && ul_source.sent != case_samples)
      fail($sformatf("case %s: %0d uplink transfers for %0d samples", name, ul_source.sent, case_samples));
    $display("case %s: %0d samples played, %0d outputs compared, %0d mismatches", name, ul_source.sent,
             ul_sink.received, ul_sink.mismatches);
  endtask

  task automatic play_case(input string name);
    bit ok;
    setup_case(name, ok);
    if (!ok)
      return;
    play_samples(0, case_samples);
    finish_case(name);
  endtask

  // PASS-THROUGH TRAFFIC
  // Disabled or in BIST, every uplink sample leaves unchanged.
  task automatic stream_unchanged(input int samples, input bit with_downlink);
    int first;
    int stall;
    first = ul_source.sent;
    stall = ul_sink.stall_percent;
    ul_sink.stall_percent = 0;
    expect_interval = IDLE_INTERVAL;
    for (int n = 0; n < samples && !aborted; n++) begin
      logic [31:0] word;
      word = next_random(random_state);
      wait_uplink_ready();
      core_edges(draw(4));
      offer_sample(n, word, word);
      if (with_downlink) begin
        int burst;
        burst = 1 + draw(MAX_DOWNLINK_BURST);
        for (int k = 0; k < burst; k++) begin
          dl0_source.push(next_random(random_state));
          dl1_source.push(next_random(random_state));
        end
      end
      wait_transfers(first + n + 1);
    end
    drain_output();
    core_edges(IDLE_INTERVAL);
    expect_interval = 0;
    ul_sink.stall_percent = stall;
  endtask

  // FIGURES
  task automatic print_figures();
    if (print_update_figure && update_count > 0)
      $display("FIGURE update_cycles %0d", update_max);
    if (latency_count > 0) begin
      $display("FIGURE uplink_latency_cycles %0d", latency_max);
      $display("FIGURE uplink_latency_spread_cycles %0d", latency_max - latency_min);
    end
    if (print_suppression) begin
      if (ul_sink.power_count > 0 && ul_sink.output_power > 0.0)
        $display("FIGURE suppression_db %.2f", 10.0 * $log10(ul_sink.input_power / ul_sink.output_power));
      else
        fail("no output power for the suppression figure");
    end
  endtask

  // TESTS
  function automatic string next_item(inout string list);
    string item;
    int split;
    split = -1;
    for (int i = 0; i < list.len(); i++)
      if (list[i] == ",") begin
        split = i;
        break;
      end
    if (split < 0) begin
      item = list;
      list = "";
    end else begin
      item = list.substr(0, split - 1);
      list = list.substr(split + 1, list.len() - 1);
    end
    return item;
  endfunction

  // Model cases, each from a clean reset.
  task automatic test_cases(input string default_cases);
    string list;
    string name;
    if (!$value$plusargs("case=%s", list))
      list = default_cases;
    while (list.len() > 0 && !aborted) begin
      name = next_item(list);
      reset_block();
      play_case(name);
      if (!aborted)
        check_enable_clears();
      if (!aborted && replay) begin
        // A case leaves the registers that its scenario wrote, so every one goes back to its reset value.
        for (int i = 0; i < REGISTER_COUNT; i++)
          if (register_mask(register_addr(i)) != 16'h0 && register_addr(i) != REG_CTRL)
            ring.write_reg(register_addr(i), register_reset(register_addr(i)));
        ring.write_reg(REG_CAUSE, 16'hFFFF);
        ring.write_reg(REG_IRQ, 16'hFFFF);
        $display("case %s: played again after a new enable, without a reset", name);
        play_case(name);
      end
    end
  endtask

  // Enabling again clears the counters and event records of the case, but not CAUSE or IRQ.
  task automatic check_enable_clears();
    logic [15:0] cause;
    logic [15:0] pending;
    ring.read_reg(REG_CAUSE, cause);
    ring.read_reg(REG_IRQ, pending);
    ring.write_reg(REG_CTRL, 16'h0000);
    ring.expect_reg(REG_STATUS, 16'h0000, 16'h0007, "disabled after the case");

    // restart and inject are ignored while disabled and in the write that sets enable, which a replay shows
    ring.write_reg(REG_CTRL, CTRL_RESTART | CTRL_INJECT);
    ring.expect_reg(REG_CTRL, 16'h0000, 16'hFFFF, "restart and inject while disabled");
    ring.write_reg(REG_CTRL, CTRL_ENABLE | CTRL_ADAPT | CTRL_RESTART | CTRL_INJECT);
    ring.expect_reg(REG_CTRL, CTRL_ENABLE | CTRL_ADAPT, 16'hFFFF, "restart and inject with enable");
    for (int r = int'(REG_SAMPLES_LO); r <= int'(REG_EVENT_CAUSE); r++)
      ring.expect_reg(8'(r), 16'h0000, 16'hFFFF, "after enabling again");
    ring.expect_reg(REG_CAUSE, cause, 16'hFFFF, "CAUSE after enabling again");
    ring.expect_reg(REG_IRQ, pending, 16'hFFFF, "IRQ after enabling again");
    ring.write_reg(REG_CTRL, 16'h0000);
  endtask

  task automatic expect_irq_pin(input logic expected, input string context_text);
    ring_edges(IRQ_FOLLOW_CYCLES);
    if (irq_divergence !== expected)
      fail($sformatf("%s: irq_divergence is %b, IRQ[0] is %b", context_text, irq_divergence, expected));
  endtask

  task automatic read_value(input logic [7:0] addr, output logic [15:0] value);
    ring.read_reg(addr, value);
  endtask

  // REGISTER RING
  task automatic test_ring();
    logic [15:0] value;
    logic [15:0] written[256];
    logic [7:0]  unmapped[12] = '{8'h17, 8'h19, 8'h1A, 8'h1F, 8'h20, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hA5, 8'hFE, 8'hFF};
    logic [15:0] patterns[5] = '{16'hFFFF, 16'h0000, 16'h5A5A, 16'hA5A5, 16'h0F0F};
    bit ok;

    // reset values
    for (int i = 0; i < REGISTER_COUNT; i++)
      ring.expect_reg(register_addr(i), register_reset(register_addr(i)), 16'hFFFF, "reset value");

    // unmapped addresses
    foreach (unmapped[i]) begin
      logic [1:0] status;
      bit timed_out;
      ring.access(1'b0, unmapped[i], 16'h0, value, status, timed_out);
      if (!timed_out && (status != RING_UNMAPPED || value !== 16'h0000))
        fail($sformatf("read of unmapped %02h: status %0d data %04h", unmapped[i], status, value));
      ring.write_reg(unmapped[i], 16'(next_random(random_state)));
    end

    // read-only registers ignore writes
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      logic [7:0] addr;
      addr = register_addr(i);
      if (register_mask(addr) == 16'h0 && addr != REG_CAUSE && addr != REG_IRQ) begin
        ring.write_reg(addr, 16'hFFFF);
        ring.expect_reg(addr, register_reset(addr), 16'hFFFF, "read-only after a write");
      end
    end

    // configuration registers, one at a time
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      logic [7:0] addr;
      addr = register_addr(i);
      if (register_mask(addr) == 16'h0 || addr == REG_CTRL)
        continue;
      foreach (patterns[p]) begin
        logic [15:0] stored;
        stored = patterns[p] & register_mask(addr);
        if (addr == REG_LAMBDA)
          stored = (stored < 3) ? 16'd3 : (stored > 10) ? 16'd10 : stored;
        if ((addr == REG_DELAY0 || addr == REG_DELAY1) && stored < 2)
          stored = 16'd2;
        ring.write_reg(addr, patterns[p]);
        ring.expect_reg(addr, stored, 16'hFFFF, "configuration write");
      end
    end

    // all configuration registers at once
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      logic [7:0] addr;
      addr = register_addr(i);
      if (register_mask(addr) == 16'h0 || addr == REG_CTRL)
        continue;
      written[addr] = 16'(next_random(random_state)) & register_mask(addr);
      if (addr == REG_LAMBDA)
        written[addr] = 16'(3 + draw(8));
      if ((addr == REG_DELAY0 || addr == REG_DELAY1) && written[addr] < 2)
        written[addr] = 16'd2;
      ring.write_reg(addr, written[addr]);
    end
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      logic [7:0] addr;
      addr = register_addr(i);
      if (register_mask(addr) == 16'h0 || addr == REG_CTRL)
        ring.expect_reg(addr, register_reset(addr), 16'hFFFF, "beside configuration writes");
      else
        ring.expect_reg(addr, written[addr], 16'hFFFF, "all configuration written");
    end
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      logic [7:0] addr;
      addr = register_addr(i);
      if (register_mask(addr) != 16'h0 && addr != REG_CTRL)
        ring.write_reg(addr, register_reset(addr));
    end

    // CTRL stores adapt and ignores bist_start with enable
    ring.write_reg(REG_CTRL, CTRL_ADAPT);
    ring.expect_reg(REG_CTRL, CTRL_ADAPT, 16'hFFFF, "CTRL adapt");
    ring.write_reg(REG_CTRL, CTRL_ENABLE | CTRL_BIST);
    ring.expect_reg(REG_CTRL, CTRL_ENABLE, 16'hFFFF, "CTRL enable with bist_start");
    ring.expect_reg(REG_STATUS, 16'h0000, 16'h0070, "no BIST after bist_start with enable");
    ring.write_reg(REG_CTRL, 16'h0000);
    ring.expect_reg(REG_STATUS, 16'h0000, 16'h0007, "disabled");

    // forwarding of frames for other nodes
    for (int i = 0; i < 6; i++) begin
      logic [5:0] hop;
      hop = 6'(1 + draw(63));
      ring.expect_forward({1'b1, 1'(draw(2)), hop, 8'(draw(256)), 16'(next_random(random_state))});
    end
    ring.expect_forward({1'b1, 1'b1, 6'd1, REG_REPEAT_WINDOW, 16'h1357});
    ring.expect_reg(REG_REPEAT_WINDOW, 16'h0040, 16'hFFFF, "after a write for the next node");
    for (int i = 0; i < 4; i++)
      ring.expect_forward({1'b0, 1'(draw(2)), 2'(draw(3)), 4'h0, 8'(draw(256)), 16'(next_random(random_state))});
    for (int i = 0; i < 4; i++)
      ring.expect_loose_forward(8'(1 + draw(255)));

    test_ring_collisions();
    test_ring_events(ok);
    test_scan_clock();
  endtask

  // In test mode both clock roots take clk_scan, so the register ring and file work with clk_core stopped.
  task automatic test_scan_clock();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    ring.lenient = 1;
    clear_streams();
    ring_edges(4);
    test_mode = 1'b1;
    core_clock_running = 0;
    ring_edges(2);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    ring_edges(RING_TAKE_CYCLES);
    ring.settle(0);
    ring.lenient = 0;
    // The crossing's synchronisers now run at 100 MHz, so the functional response time does not apply.
    ring.response_limit = 2 * RING_RESPONSE_TIME;
    ring.expect_reg(REG_ID, 16'h5043, 16'hFFFF, "test mode");
    ring.write_reg(REG_REPEAT_WINDOW, 16'h2C3A);
    ring.expect_reg(REG_REPEAT_WINDOW, 16'h2C3A, 16'hFFFF, "test mode");
    test_scan_ring_reset();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    ring.lenient = 1;
    ring_edges(2);
    test_mode = 1'b0;
    core_clock_running = 1;
    ring.response_limit = RING_RESPONSE_TIME;
    reset_block();
  endtask

  // With both domains on clk_scan a ring reset can cut the crossing's request after a single cycle, shorter than
  // any functional clk_ring cycle. The reset is swept over every clk_scan cycle of a write, and the access that
  // follows each cut must still be answered with status 0 and the old or the new value.
  task automatic test_scan_ring_reset();
    logic [15:0] value;
    int kept_old;
    int took_new;
    kept_old = 0;
    took_new = 0;
    for (int step = 0; step < 16 && !aborted; step++) begin
      logic [15:0] old_value;
      logic [15:0] new_value;
      logic [15:0] rdata;
      logic [1:0] status;
      bit timed_out;
      old_value = 16'h2C3A + 16'(step);
      new_value = 16'h5100 | 16'(step);
      ring.write_reg(REG_REPEAT_WINDOW, old_value);
      ring.lenient = 1;
      fork
        ring.access(1'b1, REG_REPEAT_WINDOW, new_value, rdata, status, timed_out, 24);
        begin
          repeat (step + 1)
            @(negedge clk_scan);
          rst_ring_n = 1'b0;
          #25.0;
          rst_ring_n = 1'b1;
        end
      join
      ring_edges(RING_TAKE_CYCLES);
      ring.settle(0);
      ring.lenient = 0;
      ring.access(1'b0, REG_REPEAT_WINDOW, 16'h0000, value, status, timed_out);
      if (!timed_out && (status != RING_DONE || (value !== old_value && value !== new_value)))
        fail($sformatf("test mode: ring reset at step %0d, then REPEAT_WINDOW read %04h with status %0d", step,
                       value, status));
      if (value === new_value)
        took_new++;
      else
        kept_old++;
    end
    $display("ring: ring reset in test mode at 16 steps of a write: %0d kept the old value, %0d took the new one",
             kept_old, took_new);
  endtask

  // A second request while a response is due is dropped, and a passing frame delays the response.
  task automatic test_ring_collisions();
    int first_stamp;
    int last_stamp;
    int stamp;
    logic [31:0] frame;

    ring.expect_quiet("before collisions");
    ring.send_frame({1'b1, 1'b0, 6'd0, REG_ID, 16'h0000}, first_stamp, last_stamp);
    ring.send_frame({1'b1, 1'b1, 6'd0, REG_REPEAT_WINDOW, 16'h2468}, first_stamp, stamp);
    ring_edges(RING_RESPONSE_LIMIT);
    if (ring.frame_word.size() != 1)
      fail($sformatf("two requests back to back gave %0d responses", ring.frame_word.size()));
    else if (ring.frame_word[0] !== {8'h00, REG_ID, 16'h5043})
      fail($sformatf("first of two requests answered %08h", ring.frame_word[0]));
    ring.flush();
    ring.expect_quiet("after two requests");
    ring.expect_reg(REG_REPEAT_WINDOW, 16'h0040, 16'hFFFF, "request dropped behind a pending response");

    ring.send_frame({1'b1, 1'b0, 6'd0, REG_VERSION, 16'h0000}, first_stamp, last_stamp);
    frame = {1'b1, 1'b0, 6'd5, 8'h33, 16'hC3A5};
    ring.send_frame(frame, stamp, last_stamp);
    ring_edges(RING_RESPONSE_LIMIT);
    begin
      bit seen_response;
      seen_response = 0;
      while (ring.frame_word.size() != 0) begin
        logic [31:0] word;
        int at;
        word = ring.frame_word.pop_front();
        at = ring.frame_stamp.pop_front();
        if (word[31]) begin
          if (word !== {1'b1, 1'b0, 6'd4, 8'h33, 16'hC3A5} || at != stamp + 1)
            fail($sformatf("frame passing a pending response came out as %08h after %0d cycles", word,
                           at - stamp));
        end else if (word !== {8'h00, REG_VERSION, register_reset(REG_VERSION)}) begin
          fail($sformatf("response beside a passing frame is %08h", word));
        end else begin
          seen_response = 1;
        end
      end
      if (!seen_response)
        fail("no response while another frame passed");
    end
    ring.expect_quiet("after a passing frame");

    // a frame that arrives while the response leaves is dropped
    fork
      ring.expect_reg(REG_ID, 16'h5043, 16'hFFFF, "read with a frame arriving during its response");
      begin
        wait (ring.rx_count == 1);
        ring.send_frame({1'b1, 1'b1, 6'd2, 8'h44, 16'h7E81}, stamp, last_stamp);
      end
    join
    ring_edges(6);
    ring.expect_quiet("after a frame sent into a response");
  endtask

  // RW1C bits, the interrupt, the counters and the event records, on workload traffic.
  task automatic test_ring_events(output bit ok);
    logic [15:0] value;
    logic [15:0] cause;
    logic [15:0] events;
    string name;
    int sample;

    if (!$value$plusargs("case=%s", name))
      name = "workload";
    reset_block();
    setup_case(name, ok);
    if (!ok)
      return;
    play_samples(0, 48);
    ring.expect_reg(REG_SAMPLES_LO, 16'd48, 16'hFFFF, "samples counted");
    ring.expect_reg(REG_SAMPLES_HI, 16'd0, 16'hFFFF, "samples counted");

    // a requested restart counts nothing and raises nothing
    ring.read_reg(REG_CAUSE, cause);
    ring.write_reg(REG_CTRL, CTRL_ENABLE | CTRL_ADAPT | CTRL_RESTART);
    ring.expect_reg(REG_CTRL, CTRL_ENABLE | CTRL_ADAPT, 16'hFFFF, "restart reads 0");
    ul_sink.compare = 0;
    play_samples(48, 56);
    ring.expect_reg(REG_RESTARTS, 16'd0, 16'hFFFF, "after a requested restart");
    ring.expect_reg(REG_ROLLBACKS, 16'd0, 16'hFFFF, "after a requested restart");
    ring.expect_reg(REG_IRQ, 16'd0, 16'hFFFF, "after a requested restart");
    ring.expect_reg(REG_CAUSE, cause, 16'hFFFF, "after a requested restart");
    expect_irq_pin(1'b0, "after a requested restart");

    // an injected failure
    ring.write_reg(REG_CTRL, CTRL_ENABLE | CTRL_ADAPT | CTRL_INJECT);
    ring.expect_reg(REG_CTRL, CTRL_ENABLE | CTRL_ADAPT, 16'hFFFF, "inject reads 0");
    play_samples(56, 60);
    ring.read_reg(REG_CAUSE, cause);
    if (!cause[CAUSE_INJECTED])
      fail($sformatf("CAUSE %04h without injected after CTRL.inject", cause));
    ring.expect_reg(REG_IRQ, 16'h0001, 16'hFFFF, "after an injected failure");
    expect_irq_pin(1'b1, "after an injected failure");
    ring.read_reg(REG_ROLLBACKS, events);
    ring.read_reg(REG_RESTARTS, value);
    if (events + value != 16'd1)
      fail($sformatf("one injected failure gave %0d rollbacks and %0d restarts", events, value));
    ring.read_reg(REG_EVENT_CAUSE, value);
    if (!value[CAUSE_INJECTED])
      fail($sformatf("EVENT_CAUSE %04h without injected", value));
    ring.read_reg(REG_EVENT_SAMPLE, value);
    if (value < 16'd57 || value > 16'd59)
      fail($sformatf("EVENT_SAMPLE %0d for an inject written before sample 56", value));

    // RW1C writes of 0 and 1
    ring.write_reg(REG_CAUSE, 16'h0000);
    ring.expect_reg(REG_CAUSE, cause, 16'hFFFF, "CAUSE after writing 0");
    ring.write_reg(REG_CAUSE, 16'h0001 << CAUSE_INJECTED);
    ring.expect_reg(REG_CAUSE, cause & ~(16'h0001 << CAUSE_INJECTED), 16'hFFFF, "CAUSE after clearing injected");
    ring.write_reg(REG_CAUSE, 16'hFFFF);
    ring.expect_reg(REG_CAUSE, 16'h0000, 16'hFFFF, "CAUSE after clearing all");
    ring.write_reg(REG_IRQ, 16'h0000);
    ring.expect_reg(REG_IRQ, 16'h0001, 16'hFFFF, "IRQ after writing 0");
    ring.write_reg(REG_IRQ, 16'hFFFE);
    ring.expect_reg(REG_IRQ, 16'h0001, 16'hFFFF, "IRQ after writing 1 to reserved bits");
    ring.write_reg(REG_IRQ, 16'h0001);
    ring.expect_reg(REG_IRQ, 16'h0000, 16'hFFFF, "IRQ after clearing");
    expect_irq_pin(1'b0, "after clearing IRQ");

    sample = 60;
    test_irq_race(sample);
    test_inject_sweep(sample);

    // an event left pending for the enable check and the core reset below
    ring.write_reg(REG_CTRL, CTRL_ENABLE | CTRL_ADAPT | CTRL_INJECT);
    play_samples(sample, sample + 3);
    ring.expect_reg(REG_IRQ, 16'h0001, 16'hFFFF, "after the last injected failure");

    // enable clears the counters and records, not CAUSE or IRQ
    ring.read_reg(REG_CAUSE, cause);
    ring.read_reg(REG_IRQ, value);
    ring.write_reg(REG_CTRL, 16'h0000);
    ring.write_reg(REG_CTRL, CTRL_ENABLE | CTRL_ADAPT);
    for (int r = int'(REG_SAMPLES_LO); r <= int'(REG_EVENT_CAUSE); r++)
      ring.expect_reg(8'(r), 16'h0000, 16'hFFFF, "after enable");
    ring.expect_reg(REG_CAUSE, cause, 16'hFFFF, "CAUSE after enable");
    ring.expect_reg(REG_IRQ, value, 16'hFFFF, "IRQ after enable");
    ul_sink.compare = 1;

    // a core reset returns IRQ to 0, and the pin follows
    expect_irq_pin(1'b1, "before a core reset");
    rst_core_n = 1'b0;
    clear_streams();
    expect_irq_pin(1'b0, "in core reset");
    rst_core_n = 1'b1;
    reset_block();
  endtask

  // An inject written at every phase of an update must fail exactly one checked sample. A REPEAT_WINDOW
  // of 4 turns a second failure into a cold restart, which the counters show.
  task automatic test_inject_sweep(inout int sample);
    int single;
    int trials;
    single = 0;
    trials = 0;
    ring.write_reg(REG_REPEAT_WINDOW, 16'h0004);
    for (int trial = 0; trial < 66 && !aborted; trial++) begin
      logic [15:0] rollbacks_before;
      logic [15:0] restarts_before;
      logic [15:0] rollbacks_after;
      logic [15:0] restarts_after;
      int request_at;
      int transfer_at;

      play_samples(sample, sample + 4);
      sample += 4;
      ring.read_reg(REG_ROLLBACKS, rollbacks_before);
      ring.read_reg(REG_RESTARTS, restarts_before);
      request_at = 0;
      transfer_at = 0;
      fork
        begin
          core_edges(2 * trial);
          request_at = core_cycle;
          ring.write_reg(REG_CTRL, CTRL_ENABLE | CTRL_ADAPT | CTRL_INJECT);
        end
        begin
          play_samples(sample, sample + 1);
          transfer_at = last_transfer_cycle;
        end
      join
      sample += 1;
      play_samples(sample, sample + 4);
      sample += 4;
      ring.read_reg(REG_ROLLBACKS, rollbacks_after);
      ring.read_reg(REG_RESTARTS, restarts_after);

      trials++;
      if (restarts_after != restarts_before || rollbacks_after - rollbacks_before > 16'd1)
        fail($sformatf("inject %0d cycles after a transfer gave %0d rollbacks and %0d restarts",
                       request_at - transfer_at, rollbacks_after - rollbacks_before,
                       restarts_after - restarts_before));
      else if (rollbacks_after == rollbacks_before)
        fail($sformatf("inject %0d cycles after a transfer was lost, no sample failed",
                       request_at - transfer_at));
      else
        single++;
    end
    $display("inject sweep: %0d of %0d trials failed one sample", single, trials);
    ring.write_reg(REG_REPEAT_WINDOW, 16'h0040);
  endtask

  // The IRQ clear is swept across the event of an injected failure. A clear whose response left before the
  // failing sample was taken must leave IRQ at 1, and one sent after that update ended must clear it.
  task automatic test_irq_race(inout int sample);
    int kept;
    int cleared;
    kept = 0;
    cleared = 0;
    ring.write_reg(REG_REPEAT_WINDOW, 16'h0000);
    for (int trial = 0; trial < 24 && !aborted; trial++) begin
      int offset;
      int transfer_at;
      int update_end_at;
      int request_at;
      int response_at;
      logic [15:0] value;

      play_samples(sample, sample + 3);
      sample += 3;
      ring.write_reg(REG_CTRL, CTRL_ENABLE | CTRL_ADAPT | CTRL_INJECT);
      offset = -120 + 11 * trial;
      request_at = 0;
      response_at = 0;
      transfer_at = 0;
      update_end_at = 0;
      fork
        begin
          if (offset > 0)
            core_edges(offset);
          request_at = core_cycle;
          ring.write_reg(REG_IRQ, 16'h0001);
          response_at = core_cycle;
        end
        begin
          if (offset < 0)
            core_edges(-offset);
          play_samples(sample, sample + 1);
          transfer_at = last_transfer_cycle;
          update_end_at = core_cycle;
        end
      join
      sample += 1;
      play_samples(sample, sample + 1);
      sample += 1;
      ring.read_reg(REG_IRQ, value);
      if (response_at < transfer_at && value !== 16'h0001)
        fail($sformatf("IRQ event lost to a clear that ended %0d cycles before its sample", transfer_at - response_at));
      if (request_at > update_end_at && value !== 16'h0000)
        fail($sformatf("IRQ clear %0d cycles after the event did not clear", request_at - update_end_at));
      expect_irq_pin(value[0], "IRQ race");
      if (value[0])
        kept++;
      else
        cleared++;
      ring.write_reg(REG_IRQ, 16'h0001);
    end
    $display("IRQ race: %0d trials left IRQ set, %0d cleared it", kept, cleared);
    ring.write_reg(REG_REPEAT_WINDOW, 16'h0040);
  endtask

  // RESETS
  // Each reset alone in mid-traffic, then each reset in every cycle of a ring access.
  task automatic test_resets();
    string name;
    bit ok;
    logic [15:0] value;

    if (!$value$plusargs("case=%s", name))
      name = "back_to_back";

    // first access and first transfer after the reset of both
    check_first_after_core_reset();

    // ring reset alone in mid-traffic
    reset_block();
    setup_case(name, ok);
    if (!ok)
      return;
    fork
      play_samples(0, case_samples);
      begin
        wait_transfers(21);
        core_edges(draw(90));
        $display("resets: ring reset %0d cycles after the transfer of sample 20", core_cycle - last_transfer_cycle);
        pulse_reset(0, 1, RESET_RING_MIN_NS);
        ring_recover();
        ring.expect_reg(REG_CTRL, reg_ctrl_of_case(), 16'hFFFF, "configuration after a ring reset");
      end
    join
    finish_case(name);

    // core reset alone in mid-traffic
    reset_block();
    setup_case(name, ok);
    fork
      play_samples(0, case_samples);
      begin
        wait_transfers(16);
        core_edges(draw(90));
        $display("resets: core reset %0d cycles after the transfer of sample 15", core_cycle - last_transfer_cycle);
        stop_play = 1;
        pulse_reset(1, 0, RESET_CORE_MIN_NS);
      end
    join
    stop_play = 0;
    check_first_after_core_reset();
    for (int i = 0; i < REGISTER_COUNT; i++)
      ring.expect_reg(register_addr(i), register_reset(register_addr(i)), 16'hFFFF, "after a core reset");
    stream_unchanged(12, 1);
    reset_block();
    play_case(name);

    test_reset_handshake();
    test_ring_in_core_reset();
    test_frame_in_ring_reset();
    test_ring_release();
  endtask

  // A frame that arrives while the node is in reset is lost.
  task automatic test_frame_in_ring_reset();
    int first_stamp;
    int last_stamp;
    rst_ring_n = 1'b0;
    ring.lenient = 1;
    ring_edges(1);
    ring.send_frame({1'b1, 1'b0, 6'd2, 8'h21, 16'h0F0F}, first_stamp, last_stamp);
    ring_edges(2);
    rst_ring_n = 1'b1;
    ring_recover();
    ring_edges(6);
    ring.expect_quiet("after a frame sent in ring reset");
    ring.expect_reg(REG_ID, 16'h5043, 16'hFFFF, "after a frame sent in ring reset");
  endtask

  // The ring reset synchroniser releases the node on the third clk_ring edge after the pin rises, so a frame for
  // the next node whose byte 0 is taken at the second or third edge is lost and one taken at the fourth is
  // forwarded. Bytes 1 to 3 are zero, which makes them idle bytes whatever the node does with them.
  task automatic test_ring_release();
    for (int edge_index = 2; edge_index <= RING_TAKE_CYCLES && !aborted; edge_index++) begin
      int first_stamp;
      int last_stamp;
      @(negedge clk_ring);
      rst_ring_n = 1'b0;
      ring.lenient = 1;
      ring_edges(3);
      @(negedge clk_ring);
      rst_ring_n = 1'b1;
      ring.settle(0);
      ring.lenient = 0;
      repeat (edge_index - 2)
        @(negedge clk_ring);
      ring.send_frame({1'b1, 1'b0, 6'd1, 8'h00, 16'h0000}, first_stamp, last_stamp);
      ring_edges(4);
      if (edge_index < RING_TAKE_CYCLES) begin
        if (ring.frame_word.size() != 0)
          fail($sformatf("ring: a frame taken at edge %0d after the ring reset release was forwarded", edge_index));
      end else if (ring.frame_word.size() != 1 || ring.frame_word[0] !== 32'h8000_0000 ||
                   ring.frame_stamp[0] != first_stamp + 1) begin
        fail($sformatf("ring: a frame taken at edge %0d after the ring reset release was not forwarded",
                       edge_index));
      end
      ring.flush();
    end
    ring.expect_reg(REG_ID, 16'h5043, 16'hFFFF, "after the ring reset release steps");
  endtask

  // With the core held in reset the node still forwards frames and answers its own requests with status 1.
  task automatic test_ring_in_core_reset();
    logic [15:0] rdata;
    logic [1:0] status;
    bit timed_out;
    rst_core_n = 1'b0;
    clear_streams();
    ring_edges(2);
    ring.expect_forward({1'b1, 1'b1, 6'd3, REG_CTRL, 16'h0001});
    ring.expect_forward({1'b0, 1'b0, 2'd0, 4'h0, REG_ID, 16'h5043});
    ring.expect_loose_forward(8'h5A);
    ring.access(1'b0, REG_ID, 16'h0000, rdata, status, timed_out);
    if (!timed_out && (status != RING_ERROR || rdata !== 16'h0000))
      fail($sformatf("read of ID in core reset: status %0d data %04h", status, rdata));
    ring.access(1'b1, REG_GAMMA_MIN, 16'h1234, rdata, status, timed_out);
    if (!timed_out && status != RING_ERROR)
      fail($sformatf("write in core reset: status %0d", status));
    rst_core_n = 1'b1;
    while (core_release_edges < TREADY_HIGH_EDGES)
      core_edge();
    ring_edges(RING_TAKE_CYCLES);
    ring.expect_reg(REG_GAMMA_MIN, 16'h0100, 16'hFFFF, "after a write in core reset");
  endtask

  function automatic logic [15:0] reg_ctrl_of_case();
    for (int i = reg_count; i >= 1; i--)
      if (reg_words[i][23:16] == REG_CTRL)
        return reg_words[i][15:0] & 16'h0003;
    return 16'h0000;
  endfunction

  // An uplink sample waiting through the reset is taken at the first edge with tready high, and a ring
  // request whose byte 0 arrives RING_TAKE_CYCLES after the release is performed.
  task automatic check_first_after_core_reset();
    logic [31:0] word;
    int released_at;
    int ring_released_at;
    word = next_random(random_state);
    clear_streams();
    rst_core_n = 1'b0;
    #(0.01 * real'(draw(100)));
    offer_sample(0, word, word);
    #(RESET_CORE_MIN_NS);
    rst_core_n = 1'b1;
    reset_judged = 1;
    released_at = core_cycle;
    ring_released_at = ring_cycle;
    fork
      begin
        while (ring_cycle - ring_released_at < RING_TAKE_CYCLES - 1)
          ring_edges(1);
        ring.settle(0);
        ring.expect_reg(REG_ID, 16'h5043, 16'hFFFF, "first access after the core reset");
      end
      begin
        wait_transfers(1);
        if (last_transfer_cycle - released_at > TREADY_HIGH_EDGES)
          fail($sformatf("first uplink transfer %0d cycles after the core reset release",
                         last_transfer_cycle - released_at));
        drain_output();
      end
    join
  endtask

  // The reset is asserted at each step of a ring access. Its outcome must match the table of the interface.
  task automatic test_reset_handshake();
    logic [15:0] value;
    int kept_old;
    int took_new;
    int answered_done;
    int answered_error;
    kept_old = 0;
    took_new = 0;
    answered_done = 0;
    answered_error = 0;

    // ring reset, in every clk_ring cycle from byte 0 to past the response
    for (int step = 0; step < 32 && !aborted; step++) begin
      logic [15:0] old_value;
      logic [15:0] new_value;
      logic [15:0] rdata;
      logic [1:0] status;
      bit timed_out;
      int start_cycle;
      old_value = 16'h0040 + 16'(step);
      new_value = 16'h8000 | 16'(step * 263);
      ring.write_reg(REG_REPEAT_WINDOW, old_value);
      start_cycle = ring_cycle;
      fork
        ring.access(1'b1, REG_REPEAT_WINDOW, new_value, rdata, status, timed_out, 24);
        begin
          while (ring_cycle - start_cycle < step / 2)
            ring_edges(1);
          if (step % 2 == 1)
            #5.0;
          ring.lenient = 1;
          pulse_reset(0, 1, RESET_RING_MIN_NS);
        end
      join
      ring_recover();
      ring.read_reg(REG_REPEAT_WINDOW, value);
      if (value !== old_value && value !== new_value)
        fail($sformatf("ring reset at step %0d left REPEAT_WINDOW %04h, neither %04h nor %04h", step, value,
                       old_value, new_value));
      if (step < 6 && value !== old_value)
        fail($sformatf("ring reset while the request arrived still wrote REPEAT_WINDOW (step %0d)", step));
      if (value === new_value)
        took_new++;
      else
        kept_old++;
    end
    $display("resets: ring reset at 32 steps of a write: %0d kept the old value, %0d took the new one", kept_old,
             took_new);
    ring.write_reg(REG_REPEAT_WINDOW, 16'h0040);

    // core reset, in every clk_core cycle of the access
    for (int step = 0; step < 150 && !aborted; step++) begin
      logic [15:0] rdata;
      logic [1:0] status;
      bit timed_out;
      bit write;
      int start_cycle;
      bit early;
      write = step[0];
      early = 0;
      start_cycle = core_cycle;
      fork
        begin
          ring.access(write, write ? REG_GAMMA_MIN : REG_ID, write ? 16'hBEEF : 16'h0000, rdata, status, timed_out);
        end
        begin
          core_edges(step);
          early = (step < 30);
          pulse_reset(1, 0, RESET_CORE_MIN_NS);
        end
      join
      if (timed_out)
        fail($sformatf("core reset at step %0d: the access got no response", step));
      else if (status == RING_ERROR && !write && rdata !== 16'h0000)
        fail($sformatf("core reset at step %0d: error response with read data %04h", step, rdata));
      else if (status == RING_DONE && !write && rdata !== 16'h5043)
        fail($sformatf("core reset at step %0d: read ID %04h", step, rdata));
      else if (status != RING_ERROR && status != RING_DONE)
        fail($sformatf("core reset at step %0d: status %0d", step, status));
      else if (early && status != RING_ERROR)
        fail($sformatf("core reset before the request was complete (step %0d) answered with status %0d", step,
                       status));
      if (!timed_out && status == RING_DONE)
        answered_done++;
      else if (!timed_out && status == RING_ERROR)
        answered_error++;
      while (core_release_edges < TREADY_HIGH_EDGES || rst_core_n !== 1'b1)
        core_edge();
      ring_edges(RING_TAKE_CYCLES);
      ring.expect_reg(REG_GAMMA_MIN, 16'h0100, 16'hFFFF, $sformatf("core reset at step %0d", step));
    end
    $display("resets: core reset at 150 steps of an access: %0d answered with status 0, %0d with status 1",
             answered_done, answered_error);
  endtask

  // INTERRUPT MASK
  // A release 1.2 driver writes 0 to bits 5 and 6 of CTRL, and none of its writes may undo the mask (DR-29).
  localparam logic [15:0] CTRL_RUN = CTRL_ENABLE | CTRL_ADAPT;
  localparam int LINE_WAIT_CYCLES = 12;    // clk_ring cycles a timed check waits for the line before it fails
  localparam int RACE_TRIALS = 15;
  localparam int RACE_FRAME_EDGES = 9;     // clk_ring edges from the anchor to the mask write
  localparam int RACE_FIRST_OFFSET = 30;   // clk_core cycles from the anchor to the first trial's uplink sample

  bit    line_low_required = 0;
  string line_low_context = "";
  int    line_rises = 0;
  int    line_change_ring = 0;

  always @(irq_divergence) begin
    line_change_ring = ring_cycle;
    if (irq_divergence === 1'b1)
      line_rises++;
    if (line_low_required && reset_judged && irq_divergence !== 1'b0)
      fail_rule("masked line", $sformatf("%s: irq_divergence is %b while it must stay low", line_low_context,
                                         irq_divergence));
  end

  task automatic hold_line_low(input string context_text);
    if (irq_divergence !== 1'b0)
      fail($sformatf("%s: irq_divergence is %b, expected low", context_text, irq_divergence));
    line_low_context = context_text;
    line_low_required = 1;
  endtask

  // Counts the clk_ring edges, from one clk_core cycle after the line's edge, until the line shows the level.
  task automatic line_delay(input logic expected, input int ring_from, input string context_text);
    int delay;
    while (irq_divergence !== expected && ring_cycle - ring_from < LINE_WAIT_CYCLES)
      ring_edges(1);
    delay = line_change_ring - ring_from;
    if (irq_divergence !== expected)
      fail($sformatf("irq mask: %s: irq_divergence still %b after 1 clk_core and %0d clk_ring cycles", context_text,
                     irq_divergence, LINE_WAIT_CYCLES));
    else if (delay > IRQ_FOLLOW_CYCLES)
      fail($sformatf("irq mask: %s: irq_divergence %s 1 clk_core and %0d clk_ring cycles after its edge, limit %0d",
                     context_text, expected ? "rose" : "fell", delay, IRQ_FOLLOW_CYCLES));
    else
      $display("irq mask: %s: irq_divergence %s 1 clk_core and %0d clk_ring cycles after its edge", context_text,
               expected ? "rose" : "fell", delay < 0 ? 0 : delay);
  endtask

  // The pins show no core edge of a ring write, so the bench takes as its edge the fourth clk_core edge after the
  // clk_ring edge that follows request byte 3: the request rises there, three stages pass it and the write takes
  // one cycle. A slower handshake therefore reads as a slower line.
  task automatic write_ctrl_timed(input logic [15:0] value, input logic expected, input string context_text);
    if (irq_divergence !== !expected)
      fail($sformatf("%s: irq_divergence is %b before the write", context_text, irq_divergence));
    fork
      ring.write_reg(REG_CTRL, value);
      begin
        int ring_from;
        do
          @(posedge clk_ring);
        while (ring_in_frame !== 1'b1);
        ring_edges(4);
        core_edges(5);
        ring_from = ring_cycle;
        line_delay(expected, ring_from, context_text);
      end
    join
  endtask

  // Asserts the core reset and times the fall of the line from the assertion.
  task automatic core_reset_timed(input string context_text);
    fork
      pulse_reset(1, 0, RESET_CORE_MIN_NS);
      begin
        int ring_from;
        @(negedge rst_core_n);
        #(period_ns);
        ring_from = ring_cycle;
        line_delay(1'b0, ring_from, context_text);
        hold_line_low(context_text);
      end
    join
  endtask

  // The first request whose byte 0 arrives RING_TAKE_CYCLES after the core reset release must be performed.
  int core_released_ring = 0;

  always @(posedge rst_core_n)
    core_released_ring = ring_cycle;

  task automatic wait_core_take();
    while (ring_cycle - core_released_ring < RING_TAKE_CYCLES - 1 || rst_core_n !== 1'b1)
      ring_edges(1);
    ring.settle(0);
  endtask

  // Waits for the end of BIST, polling STATUS as run_bist does.
  task automatic wait_bist_end();
    logic [15:0] status;
    int polls;
    status = 16'h0010;
    polls = 0;
    while (status[4] && polls < 400 && !aborted) begin
      ring_edges(10);
      ring.read_reg(REG_STATUS, status);
      polls++;
    end
    if (status[4])
      abort("irq mask: BIST does not end");
  endtask

  // An anchor in the middle of the clk_core cycle keeps the count of clk_core edges from it to the request fixed, so
  // that the mask write lands on the same clk_core edge after the anchor in every trial.
  task automatic ring_anchor();
    do
      ring_edges(1);
    while ($realtime - core_edge_time < 0.4 * period_ns || $realtime - core_edge_time >= 0.7 * period_ns);
  endtask

  // One trial of the sweep below: the mask is set (or cleared) by a write aimed at the event of an injected failure.
  task automatic mask_race_trial(inout int sample, input int trial, input bit set_mask, output bit rose);
    string context_text;
    int rises;
    int offset;
    if (set_mask)
      context_text = $sformatf("irq mask: mask set at the event, trial %0d", trial);
    else
      context_text = $sformatf("irq mask: mask cleared at the event, trial %0d", trial);
    ring.write_reg(REG_IRQ, 16'h0001);
    ring.write_reg(REG_CTRL, (set_mask ? CTRL_MASK_CLEAR : CTRL_MASK_SET) | CTRL_RUN);
    play_samples(sample, sample + 1);
    sample += 1;
    ring.write_reg(REG_CTRL, CTRL_RUN | CTRL_INJECT);
    rises = line_rises;
    offset = RACE_FIRST_OFFSET - trial - settle;
    ring_anchor();
    fork
      begin
        ring_edges(RACE_FRAME_EDGES);
        ring.write_reg(REG_CTRL, (set_mask ? CTRL_MASK_SET : CTRL_MASK_CLEAR) | CTRL_RUN);
      end
      begin
        core_edges(offset);
        play_samples(sample, sample + 1);
      end
    join
    sample += 1;
    play_samples(sample, sample + 1);
    sample += 1;
    ring.expect_reg(REG_IRQ, 16'h0001, 16'hFFFF, context_text);
    ring.expect_reg(REG_CTRL, set_mask ? (CTRL_MASK_SET | CTRL_RUN) : CTRL_RUN, 16'hFFFF, context_text);
    expect_irq_pin(!set_mask, context_text);
    rose = (line_rises != rises);
  endtask

  // A mask write is swept in single clk_core steps across the cycle in which an injected failure sets IRQ[0]. The
  // frame starts at a fixed clk_ring edge after an anchor, and the uplink sample whose update fails moves one
  // clk_core cycle earlier per trial. A mask set before the event leaves the line low throughout, and one set well
  // after it lets the line rise for at least a clk_ring cycle. The first trial must therefore see no rise and the
  // last one must, which shows that some trial met the event in its own cycle, and a trial after one that rose must
  // rise too, since its line register is high over a longer window. The trials before the first rise are then
  // repeated with the mask cleared at the event.
  task automatic test_mask_race(inout int sample);
    int first_rise;
    bit rose;
    first_rise = -1;
    for (int trial = 0; trial < RACE_TRIALS && !aborted; trial++) begin
      mask_race_trial(sample, trial, 1'b1, rose);
      if (rose && first_rise < 0)
        first_rise = trial;
      else if (!rose && first_rise >= 0)
        fail($sformatf("irq mask: the line rose in race trial %0d but not in trial %0d", first_rise, trial));
    end
    if (first_rise <= 0)
      fail($sformatf("irq mask: the mask writes did not straddle the event (first rise in trial %0d)", first_rise));
    for (int trial = 0; trial < first_rise && !aborted; trial++)
      mask_race_trial(sample, trial, 1'b0, rose);
    $display("irq mask: mask set at the event in %0d trials, first brief rise in trial %0d, cleared in trials 0 to %0d",
             RACE_TRIALS, first_rise, first_rise - 1);
  endtask

  task automatic test_irq_mask();
    bit ok;
    int sample;
    int rises;
    int stall;
    int gap;

    reset_block();
    stall = ul_sink.stall_percent;
    gap = uplink_gap_max;
    ul_sink.stall_percent = 0;
    uplink_gap_max = 0;

    // read-back while disabled
    ring.expect_reg(REG_VERSION, 16'h0002, 16'hFFFF, "irq mask: release 1.3");
    ring.expect_reg(REG_CTRL, 16'h0000, 16'hFFFF, "irq mask: after reset");
    ring.write_reg(REG_CTRL, CTRL_MASK_SET);
    ring.expect_reg(REG_CTRL, CTRL_MASK_SET, 16'hFFFF, "irq mask: set while disabled");
    hold_line_low("irq mask: masked with release 1.2 writes");

    // the case's registers, written as release 1.2 writes them, end with CTRL = 0x0003
    setup_case("workload", ok);
    if (!ok)
      return;
    ring.expect_reg(REG_CTRL, CTRL_MASK_SET | CTRL_RUN, 16'hFFFF, "irq mask: after the case's enable");
    play_samples(0, 16);
    ul_sink.compare = 0;

    // an event while masked
    ring.write_reg(REG_CTRL, CTRL_RUN | CTRL_INJECT);
    play_samples(16, 20);
    ring.expect_reg(REG_IRQ, 16'h0001, 16'hFFFF, "irq mask: event while masked");
    ring.expect_reg(REG_CTRL, CTRL_MASK_SET | CTRL_RUN, 16'hFFFF, "irq mask: event while masked");
    sample = 20;

    // release 1.2 writes with IRQ[0] pending
    ring.write_reg(REG_CTRL, CTRL_ENABLE);
    ring.expect_reg(REG_CTRL, CTRL_MASK_SET | CTRL_ENABLE, 16'hFFFF, "irq mask: adapt off");
    ring.write_reg(REG_CTRL, CTRL_RUN);
    ring.expect_reg(REG_CTRL, CTRL_MASK_SET | CTRL_RUN, 16'hFFFF, "irq mask: adapt on");
    ring.write_reg(REG_CTRL, CTRL_RUN | CTRL_RESTART);
    ring.expect_reg(REG_CTRL, CTRL_MASK_SET | CTRL_RUN, 16'hFFFF, "irq mask: restart");
    play_samples(sample, sample + 2);
    sample += 2;
    ring.write_reg(REG_CTRL, 16'h0000);
    ring.expect_reg(REG_CTRL, CTRL_MASK_SET, 16'hFFFF, "irq mask: disable");
    ring.write_reg(REG_CTRL, CTRL_BIST);
    ring.expect_reg(REG_STATUS, 16'h0015, 16'h0077, "irq mask: BIST started");
    ring.expect_reg(REG_CTRL, CTRL_MASK_SET, 16'hFFFF, "irq mask: BIST start");
    ring.write_reg(REG_CTRL, CTRL_ADAPT | CTRL_BIST | CTRL_RESTART | CTRL_INJECT);
    ring.expect_reg(REG_CTRL, CTRL_MASK_SET | CTRL_ADAPT, 16'hFFFF, "irq mask: CTRL written while BIST runs");
    ring.write_reg(REG_CTRL, 16'h0000);
    wait_bist_end();
    ring.write_reg(REG_CTRL, CTRL_RUN);
    ring.expect_reg(REG_CTRL, CTRL_MASK_SET | CTRL_RUN, 16'hFFFF, "irq mask: enable after BIST");
    ring.expect_reg(REG_IRQ, 16'h0001, 16'hFFFF, "irq mask: after the release 1.2 writes");
    play_samples(sample, sample + 4);
    sample += 4;

    // ring reset alone in mid-traffic, masked
    fork
      play_samples(sample, sample + 8);
      begin
        wait_transfers(sample + 2);
        core_edges(draw(90));
        pulse_reset(0, 1, RESET_RING_MIN_NS);
        ring_recover();
        ring.expect_reg(REG_CTRL, CTRL_MASK_SET | CTRL_RUN, 16'hFFFF, "irq mask: first access after a ring reset");
      end
    join
    sample += 8;
    line_low_required = 0;

    // clear, set and both bits, with IRQ[0] pending
    write_ctrl_timed(CTRL_MASK_CLEAR | CTRL_RUN, 1'b1, "mask cleared with IRQ[0] pending");
    ring.expect_reg(REG_CTRL, CTRL_RUN, 16'hFFFF, "irq mask: cleared");
    write_ctrl_timed(CTRL_MASK_SET | CTRL_RUN, 1'b0, "mask set while the line is high");
    ring.expect_reg(REG_CTRL, CTRL_MASK_SET | CTRL_RUN, 16'hFFFF, "irq mask: set");
    ring.expect_reg(REG_IRQ, 16'h0001, 16'hFFFF, "irq mask: set");
    write_ctrl_timed(CTRL_MASK_SET | CTRL_MASK_CLEAR | CTRL_RUN, 1'b1, "set and clear in one write");
    ring.expect_reg(REG_CTRL, CTRL_RUN, 16'hFFFF, "irq mask: set and clear in one write");

    // ring reset alone in mid-traffic, line high
    fork
      play_samples(sample, sample + 8);
      begin
        wait_transfers(sample + 2);
        core_edges(draw(90));
        rises = line_rises;
        pulse_reset(0, 1, RESET_RING_MIN_NS);
        while (ring_release_edges < RING_TAKE_CYCLES - 1 + IRQ_FOLLOW_CYCLES)
          ring_edges(1);
        if (irq_divergence !== 1'b1 || line_rises == rises)
          fail($sformatf("irq mask: irq_divergence is %b %0d clk_ring cycles after a ring reset, risen again %0d times",
                         irq_divergence, ring_release_edges, line_rises - rises));
        ring.settle(0);
        ring.lenient = 0;
        ring.expect_reg(REG_CTRL, CTRL_RUN, 16'hFFFF, "irq mask: after a ring reset with the line high");
      end
    join
    sample += 8;

    // core reset alone in mid-traffic, masked
    write_ctrl_timed(CTRL_MASK_SET | CTRL_RUN, 1'b0, "mask set before a core reset");
    hold_line_low("irq mask: core reset with the mask set");
    fork
      play_samples(sample, sample + 8);
      begin
        wait_transfers(sample + 2);
        core_edges(draw(90));
        stop_play = 1;
        pulse_reset(1, 0, RESET_CORE_MIN_NS);
        wait_core_take();
        ring.expect_reg(REG_CTRL, 16'h0000, 16'hFFFF, "irq mask: first access after a core reset");
      end
    join
    stop_play = 0;
    ring.expect_reg(REG_IRQ, 16'h0000, 16'hFFFF, "irq mask: after a core reset");
    line_low_required = 0;

    // mask writes at the event
    setup_case("workload", ok);
    if (!ok)
      return;
    ring.write_reg(REG_REPEAT_WINDOW, 16'h0000);
    play_samples(0, 16);
    sample = 16;
    test_mask_race(sample);

    // core reset alone in mid-traffic, line high after the last trial
    fork
      play_samples(sample, sample + 8);
      begin
        wait_transfers(sample + 2);
        core_edges(draw(90));
        stop_play = 1;
        core_reset_timed("core reset with the line high");
        wait_core_take();
        ring.write_reg(REG_CTRL, CTRL_MASK_SET);
        ring.expect_reg(REG_CTRL, CTRL_MASK_SET, 16'hFFFF, "irq mask: first write after a core reset");
      end
    join
    stop_play = 0;
    line_low_required = 0;

    ul_sink.compare = 1;
    ul_sink.stall_percent = stall;
    uplink_gap_max = gap;
    reset_block();
  endtask

  // MEMORY BIST
  // Starts BIST from the ring and streams both carriers and the uplink until it ends.
  task automatic run_bist(output logic [15:0] status, output logic [15:0] fails);
    int polls;
    int start_cycle;
    int done_cycle;
    ring.write_reg(REG_CTRL, CTRL_BIST);
    start_cycle = core_cycle;
    status = 16'h0010;
    fork
      begin
        ring.expect_reg(REG_STATUS, 16'h0015, 16'h0077, "BIST running");
        ring.write_reg(REG_CTRL, CTRL_ADAPT | CTRL_BIST | CTRL_RESTART | CTRL_INJECT);
        ring.expect_reg(REG_CTRL, CTRL_ADAPT, 16'hFFFF, "CTRL written while BIST runs");
        ring.write_reg(REG_CTRL, 16'h0000);
        polls = 0;
        while (status[4] && polls < 400 && !aborted) begin
          ring_edges(10);
          ring.read_reg(REG_STATUS, status);
          if (status[4] && status[2:0] != 3'(STATE_BIST))
            fail($sformatf("STATUS %04h: BIST busy outside state 5", status));
          polls++;
        end
        if (status[4])
          abort("BIST does not end");
        done_cycle = core_cycle;
      end
      stream_unchanged(60, 1);
    join
    stream_unchanged(4, 1);
    ring.read_reg(REG_STATUS, status);
    ring.read_reg(REG_BIST_FAIL, fails);
    $display("BIST: STATUS %04h, BIST_FAIL %03h", status, fails);
    $display("BIST: done seen %0d core cycles after the start write, at status read %0d", done_cycle - start_cycle,
             polls);
  endtask

  // A core reset stops BIST and clears its flags; a second BIST then runs to the end.
  task automatic test_bist_reset();
    logic [15:0] status;
    logic [15:0] fails;
    reset_block();
    ring.write_reg(REG_CTRL, CTRL_BIST);
    ring.expect_reg(REG_STATUS, 16'h0015, 16'h0077, "BIST started");
    core_edges(100 + draw(1000));
    pulse_reset(1, 0, RESET_CORE_MIN_NS);
    while (core_release_edges < TREADY_HIGH_EDGES)
      core_edge();
    ring_edges(RING_TAKE_CYCLES);
    ring.expect_reg(REG_STATUS, 16'h0000, 16'hFFFF, "after a core reset in BIST");
    ring.expect_reg(REG_BIST_FAIL, 16'h0000, 16'hFFFF, "after a core reset in BIST");
    run_bist(status, fails);
    if (status !== 16'h0060 || fails !== 16'h0000)
      fail($sformatf("BIST after a core reset: STATUS %04h BIST_FAIL %04h", status, fails));
    ring.write_reg(REG_CTRL, CTRL_ENABLE | CTRL_BIST);
    ring.expect_reg(REG_STATUS, 16'h0060, 16'h0070, "bist_start with enable is ignored");
    ring.write_reg(REG_CTRL, 16'h0000);
  endtask

  // The fault named by +bist_fault must show in exactly the BIST_FAIL bits given by +bist_expect.
  task automatic test_bist_fault();
    logic [15:0] status;
    logic [15:0] fails;
    logic [15:0] expected_fails;
    if (!$value$plusargs("bist_expect=%h", expected_fails))
      expected_fails = 16'h0000;
    run_bist(status, fails);
    if (status[6:4] !== {expected_fails == 16'h0, 2'b10} || status[2:0] != 3'd0)
      fail($sformatf("STATUS %04h after BIST with a fault", status));
    if (fails !== expected_fails)
      fail($sformatf("BIST_FAIL %04h, expected %04h", fails, expected_fails));
    if (expected_fails == 16'h0)
      fail("+bist_fault given without +bist_expect");
  endtask

  // LATE PAIRED WORD
  // Carrier 0 falls one word behind, and the missing word arrives 12 cycles after the next transfer while carrier 1
  // writes a burst of 8. Each carrier's memory has its own port, so carrier 0 is read 8 cycles after the transfer
  // and its word is an underrun, although it is written before carrier 1 is read.
  localparam int LATE_LEAD = 4;
  localparam int LATE_SAMPLE = 6;        // update in which the word arrives late
  localparam int LATE_SAMPLES = 12;
  localparam int LATE_CYCLE = 12;        // transfer edge of the late word after the uplink transfer
  localparam int BURST_CYCLE = 6;        // first transfer edge of the burst

  task automatic test_late_word();
    int sent[2];
    int stall;
    logic [15:0] underruns;
    logic [15:0] cause;
    reset_block();
    clear_streams();
    stall = ul_sink.stall_percent;
    ul_sink.stall_percent = 0;
    ul_sink.compare = 0;
    ring.write_reg(REG_DELAY0, 16'd2);
    ring.write_reg(REG_DELAY1, 16'd2);
    ring.write_reg(REG_CTRL, CTRL_ENABLE | CTRL_ADAPT);
    for (int k = 0; k < LATE_LEAD; k++) begin
      dl0_source.push(next_random(random_state));
      dl1_source.push(next_random(random_state));
    end
    sent = '{LATE_LEAD, LATE_LEAD};
    wait_downlink_idle();
    core_edges(PAIRING_GAP);

    for (int n = 0; n < LATE_SAMPLES && !aborted; n++) begin
      logic [31:0] word;
      word = next_random(random_state);
      wait_uplink_ready();
      core_edges(draw(4));
      offer_sample(n, word, word);
      wait_transfers(n + 1);

      if (n == LATE_SAMPLE) begin
        core_edges(BURST_CYCLE - 1);
        for (int k = 0; k < MAX_DOWNLINK_BURST; k++)
          dl1_source.push(next_random(random_state));
        sent[1] += MAX_DOWNLINK_BURST;
        core_edges(LATE_CYCLE - BURST_CYCLE);
        dl0_source.push(next_random(random_state));
        dl0_source.push(next_random(random_state));
        sent[0] += 2;
      end else begin
        if (sent[0] <= LATE_LEAD + n && n != LATE_SAMPLE - 1) begin
          dl0_source.push(next_random(random_state));
          sent[0]++;
        end
        if (sent[1] <= LATE_LEAD + n) begin
          dl1_source.push(next_random(random_state));
          sent[1]++;
        end
      end
      wait_downlink_idle();
    end
    drain_output();

    ring.read_reg(REG_UNDERRUNS, underruns);
    ring.read_reg(REG_CAUSE, cause);
    $display("late word of carrier 0: UNDERRUNS %04h, CAUSE %04h", underruns, cause);
    if (underruns !== 16'd1 || cause[7] !== 1'b1)
      fail("late word of carrier 0: expected exactly one underrun and CAUSE bit 7");
    ring.write_reg(REG_CTRL, 16'h0000);
    ul_sink.compare = 1;
    ul_sink.stall_percent = stall;
  endtask

  task automatic run_test(input string name);
    string fault;
    reset_block();
    case (name)
      "workload": begin
        print_update_figure = 1;
        print_suppression = 1;
        uplink_gap_max = 2;
        test_cases("workload");
      end
      "back_to_back": begin
        print_update_figure = 1;
        back_to_back = 1;
        uplink_gap_max = 0;
        test_cases("back_to_back");
      end
      "delay_limits": begin
        phase_mode = 1;
        phase_step = 7;
        uplink_period = 120;
        test_cases("delay_limits");
      end
      "ring": begin
        test_ring();
        ul_sink.stall_percent = 25;
        test_cases("ring");
        test_irq_mask();
      end
      "irq_mask":
        test_irq_mask();
      "resets":
        test_resets();
      "bist": begin
        if ($value$plusargs("bist_fault=%s", fault)) begin
          test_bist_fault();
        end else begin
          ul_sink.stall_percent = 25;
          test_cases("bist");
          test_bist_reset();
        end
      end
      "stopped": begin
        ul_sink.stall_percent = 25;
        uplink_gap_max = 6;
        test_cases("stopped");
        test_late_word();
      end
      default: begin
        ul_sink.stall_percent = 25;
        uplink_gap_max = 6;
        test_cases(name);
      end
    endcase
  endtask

  // MAIN
  bit finished = 0;

  task automatic end_run();
    if (finished)
      return;
    finished = 1;
    print_figures();
    if (error_count == 0 && !aborted)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("samples=%d", sample_limit));
    replay = $test$plusargs("replay");
    random_state = seed_state(seed, 0);
    ul_sink.random_state = seed_state(seed, 1);
    $display("pimc_tb: test %s, seed %0d, clk_core period %.3f ns", test_name, seed, period_ns);
    run_test(test_name);
    end_run();
  end

  // WATCHDOG
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 2000;
    #(real'(limit_us) * 1000.0);
    abort($sformatf("watchdog: still running after %0d us", limit_us));
    end_run();
  end

endmodule
