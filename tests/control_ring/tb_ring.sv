// Unit bench of the ring node, the register crossing and the register file.
module tb_ring;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS AND RESETS

  localparam int CORE_MIN_RESET_PS = 40000;
  localparam int RING_MIN_RESET_PS = 20000;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  int core_phase_ps;
  int ring_phase_ps;
  int ring_half_ps;
  int seed = 1;

  // Each process that draws random numbers is seeded from +seed=N, so both
  // simulators give the same run for the same N.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    core_phase_ps = $urandom_range(0, 1084);
    #(core_phase_ps * 1ps);
    forever begin
      #542ps clk_core = 1'b1;
      #543ps clk_core = 1'b0;
    end
  end

  // The ring period is detuned by up to 14 ps so that the phase between
  // the two clocks slides through every value during a run.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed + 1));
    ring_phase_ps = $urandom_range(0, 9999);
    ring_half_ps = 4993 + $urandom_range(0, 14);
    #(ring_phase_ps * 1ps);
    forever begin
      #(ring_half_ps * 1ps) clk_ring = 1'b1;
      #(ring_half_ps * 1ps) clk_ring = 1'b0;
    end
  end

  // DESIGN

  logic rst_core;
  logic rst_ring;

  pimc_reset_sync #(.STAGES(3)) u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (1'b0),
    .rst       (rst_core)
  );

  pimc_reset_sync #(.STAGES(3)) u_ring_reset (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .test_mode (1'b0),
    .rst       (rst_ring)
  );

  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        irq_divergence;

  logic        cdc_req;
  logic        cdc_write;
  logic [7:0]  cdc_addr;
  logic [15:0] cdc_wdata;
  logic        cdc_ack;
  logic [15:0] cdc_rdata;
  logic [1:0]  cdc_status;

  logic        acc_valid;
  logic        acc_write;
  logic [7:0]  acc_addr;
  logic [15:0] acc_wdata;
  logic        acc_done;
  logic [15:0] acc_rdata;
  logic [1:0]  acc_status;

  logic        cfg_enable;
  logic        cfg_adapt;
  logic [7:0]  cfg_delay0;
  logic [7:0]  cfg_delay1;
  logic [3:0]  cfg_lambda_shift;
  logic [2:0]  cfg_shift0;
  logic [2:0]  cfg_shift1;
  logic [2:0]  cfg_shift2;
  logic [7:0]  cfg_ckpt_interval;
  logic [15:0] cfg_repeat_window;
  logic [15:0] cfg_gamma_min;
  logic [15:0] cfg_exc_threshold;
  logic [15:0] cfg_power_limit;
  logic [15:0] cfg_init_energy;
  logic        bist_start;
  logic        restart_req;
  logic        inject_req;
  logic        irq;

  logic [2:0]  st_state = 3'd0;
  logic        st_ckpt_valid = 1'b0;
  logic        sample_tick = 1'b0;
  logic        ev_rollback = 1'b0;
  logic        ev_restart = 1'b0;
  logic        ev_underrun = 1'b0;
  logic [10:0] cause_set = 11'd0;
  logic        bist_busy = 1'b0;
  logic        bist_done = 1'b0;
  logic        bist_pass = 1'b0;
  logic [9:0]  bist_fail = 10'd0;

  pimc_ring_node u_node (
    .clk            (clk_ring),
    .rst            (rst_ring),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .cdc_req        (cdc_req),
    .cdc_write      (cdc_write),
    .cdc_addr       (cdc_addr),
    .cdc_wdata      (cdc_wdata),
    .cdc_ack        (cdc_ack),
    .cdc_rdata      (cdc_rdata),
    .cdc_status     (cdc_status),
    .core_rst       (rst_core),
    .irq_core       (irq),
    .irq_divergence (irq_divergence)
  );

  pimc_ring_cdc u_cdc (
    .clk        (clk_core),
    .rst        (rst_core),
    .cdc_req    (cdc_req),
    .cdc_write  (cdc_write),
    .cdc_addr   (cdc_addr),
    .cdc_wdata  (cdc_wdata),
    .cdc_ack    (cdc_ack),
    .cdc_rdata  (cdc_rdata),
    .cdc_status (cdc_status),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata),
    .acc_status (acc_status)
  );

  pimc_regfile u_regfile (
    .clk               (clk_core),
    .rst               (rst_core),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_done          (acc_done),
    .acc_rdata         (acc_rdata),
    .acc_status        (acc_status),
    .cfg_enable        (cfg_enable),
    .cfg_adapt         (cfg_adapt),
    .cfg_delay0        (cfg_delay0),
    .cfg_delay1        (cfg_delay1),
    .cfg_lambda_shift  (cfg_lambda_shift),
    .cfg_shift0        (cfg_shift0),
    .cfg_shift1        (cfg_shift1),
    .cfg_shift2        (cfg_shift2),
    .cfg_ckpt_interval (cfg_ckpt_interval),
    .cfg_repeat_window (cfg_repeat_window),
    .cfg_gamma_min     (cfg_gamma_min),
    .cfg_exc_threshold (cfg_exc_threshold),
    .cfg_power_limit   (cfg_power_limit),
    .cfg_init_energy   (cfg_init_energy),
    .bist_start        (bist_start),
    .restart_req       (restart_req),
    .inject_req        (inject_req),
    .st_state          (st_state),
    .st_ckpt_valid     (st_ckpt_valid),
    .sample_tick       (sample_tick),
    .ev_rollback       (ev_rollback),
    .ev_restart        (ev_restart),
    .ev_underrun       (ev_underrun),
    .cause_set         (cause_set),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_fail         (bist_fail),
    .irq               (irq)
  );

  // CHECKING

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $realtime, what);
    end
  endtask

  // Register accesses that reach the register file, counted in clk_core.
  int access_count = 0;
  int pulse_bist_start = 0;
  int pulse_restart = 0;
  int pulse_inject = 0;

  always @(posedge clk_core) begin
    if (acc_valid && !rst_core) begin
      access_count++;
    end
    if (bist_start) begin
      pulse_bist_start++;
    end
    if (restart_req) begin
      pulse_restart++;
    end
    if (inject_req) begin
      pulse_inject++;
    end
  end

  // RING MONITOR

  // Input and output are both sampled at the falling edge; the driver
  // changes the input 1 ns after the rising edge.
  localparam int HISTORY = 1 << 16;

  int         ring_cycle = 0;
  logic [7:0] hist_in_data [HISTORY];
  logic       hist_in_frame [HISTORY];
  logic [7:0] hist_out_data [HISTORY];
  logic       hist_out_frame [HISTORY];
  logic       hist_ring_rst [HISTORY];  // ring reset as the node saw it at the edge

  int         resp_count = 0;
  int         resp_cycle [4096];
  logic [7:0] resp_byte0 [4096];
  logic [7:0] resp_addr [4096];
  logic [15:0] resp_data [4096];
  int         frames_cut = 0;

  logic [7:0] parse_bytes [4];
  int         parse_index = 0;
  int         parse_start = 0;

  always @(negedge clk_ring) begin
    hist_in_data[ring_cycle % HISTORY] = ring_in_data;
    hist_in_frame[ring_cycle % HISTORY] = ring_in_frame;
    hist_out_data[ring_cycle % HISTORY] = ring_out_data;
    hist_out_frame[ring_cycle % HISTORY] = ring_out_frame;

    // Response frames leaving the node, forwarded ones included.
    if (ring_out_frame) begin
      if (parse_index != 0) begin
        frames_cut++;
      end
      parse_bytes[0] = ring_out_data;
      parse_index = 1;
      parse_start = ring_cycle;
    end else if (parse_index != 0) begin
      parse_bytes[parse_index] = ring_out_data;
      parse_index++;
      if (parse_index == 4) begin
        parse_index = 0;
        if (!parse_bytes[0][7]) begin
          resp_cycle[resp_count % 4096] = parse_start;
          resp_byte0[resp_count % 4096] = parse_bytes[0];
          resp_addr[resp_count % 4096] = parse_bytes[1];
          resp_data[resp_count % 4096] = {parse_bytes[2], parse_bytes[3]};
          resp_count++;
        end
      end
    end
  end

  always @(posedge clk_ring) begin
    ring_cycle++;
    hist_ring_rst[ring_cycle % HISTORY] = rst_ring;
  end

  // RING DRIVER

  task automatic ring_byte(input logic [7:0] data, input logic frame);
    @(posedge clk_ring);
    #1ns;
    ring_in_data = data;
    ring_in_frame = frame;
  endtask

  task automatic ring_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      ring_byte(8'd0, 1'b0);
    end
  endtask

  task automatic ring_request(input bit write, input logic [5:0] hop, input logic [7:0] addr, input logic [15:0] data);
    ring_byte({1'b1, write, hop}, 1'b1);
    ring_byte(addr, 1'b0);
    ring_byte(data[15:8], 1'b0);
    ring_byte(data[7:0], 1'b0);
  endtask

  int latency_min = 1000;
  int latency_max = 0;
  int request_cycle = 0;        // ring cycle in which byte 0 of the last request was driven
  bit response_may_be_cut = 1'b0;

  // Send one request for this node and wait for its response. The latency is
  // counted from the cycle of request byte 3 at the input to the cycle of
  // response byte 0 at the output.
  task automatic ring_access(input bit write, input logic [7:0] addr, input logic [15:0] data,
                             output logic [1:0] status, output logic [15:0] rdata, output bit answered);
    int first;
    int sent;
    int waited;
    first = resp_count;
    request_cycle = ring_cycle + 1;
    ring_request(write, 6'd0, addr, write ? data : 16'd0);
    sent = ring_cycle;
    waited = 0;
    while (resp_count == first && waited < 200) begin
      ring_byte(8'd0, 1'b0);
      waited++;
    end
    answered = (resp_count != first);
    status = 2'd3;
    rdata = 16'hxxxx;
    if (answered && !response_may_be_cut) begin
      status = resp_byte0[first % 4096][5:4];
      rdata = resp_data[first % 4096];
      check(resp_byte0[first % 4096][6] == write, "response direction bit");
      check(resp_byte0[first % 4096][3:0] == 4'd0, "response byte 0 low bits");
      check(resp_addr[first % 4096] == addr, $sformatf("response address 0x%02h, expected 0x%02h (byte 0 0x%02h, data 0x%04h)",
            resp_addr[first % 4096], addr, resp_byte0[first % 4096], resp_data[first % 4096]));
      if (write) begin
        check(rdata == data, "write response carries the written data");
      end
    end
    if (answered && !response_may_be_cut && status == 2'd0) begin
      if (resp_cycle[first % 4096] - sent < latency_min) begin
        latency_min = resp_cycle[first % 4096] - sent;
      end
      if (resp_cycle[first % 4096] - sent > latency_max) begin
        latency_max = resp_cycle[first % 4096] - sent;
      end
    end
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [15:0] data, input logic [1:0] expect_status);
    logic [1:0]  status;
    logic [15:0] rdata;
    bit          answered;
    ring_access(1'b1, addr, data, status, rdata, answered);
    check(answered, $sformatf("write 0x%02h answered", addr));
    check(status == expect_status, $sformatf("write 0x%02h status %0d, expected %0d", addr, status, expect_status));
  endtask

  task automatic reg_read(input logic [7:0] addr, input logic [15:0] expect_data, input logic [1:0] expect_status);
    logic [1:0]  status;
    logic [15:0] rdata;
    bit          answered;
    ring_access(1'b0, addr, 16'd0, status, rdata, answered);
    check(answered, $sformatf("read 0x%02h answered", addr));
    check(status == expect_status, $sformatf("read 0x%02h status %0d, expected %0d", addr, status, expect_status));
    check(rdata === expect_data, $sformatf("read 0x%02h gave 0x%04h, expected 0x%04h", addr, rdata, expect_data));
  endtask

  task automatic reg_read_value(input logic [7:0] addr, output logic [15:0] value);
    logic [1:0] status;
    bit         answered;
    ring_access(1'b0, addr, 16'd0, status, value, answered);
    check(answered && status == 2'd0, $sformatf("read 0x%02h done", addr));
  endtask

  // REGISTER MODEL

  logic [15:0] model [256];
  bit          model_rw [256];

  function automatic logic [15:0] written_value(input logic [7:0] addr, input logic [15:0] data);
    case (addr)
      8'h02: return {14'd0, data[1:0]};
      8'h06, 8'h07: return {8'd0, (data[7:0] < 8'd2) ? 8'd2 : data[7:0]};
      8'h08: return {12'd0, (data[3:0] < 4'd3) ? 4'd3 : (data[3:0] > 4'd10) ? 4'd10 : data[3:0]};
      8'h09: return data & 16'h0777;
      8'h0A: return {8'd0, data[7:0]};
      default: return data;
    endcase
  endfunction

  function automatic bit is_mapped(input logic [7:0] addr);
    return (addr <= 8'h16) || (addr == 8'h18);
  endfunction

  task automatic model_reset();
    for (int a = 0; a < 256; a++) begin
      model[a] = 16'd0;
      model_rw[a] = 1'b0;
    end
    model[8'h00] = 16'h5043;
    model[8'h01] = 16'h0001;
    model[8'h06] = 16'h0002;
    model[8'h07] = 16'h0002;
    model[8'h08] = 16'h0007;
    model[8'h0A] = 16'h0001;
    model[8'h0B] = 16'h0040;
    model[8'h0C] = 16'h0100;
    model[8'h0D] = 16'h0010;
    model[8'h0E] = 16'h0200;
    model[8'h0F] = 16'h0400;
    for (int a = 8'h06; a <= 8'h0F; a++) begin
      model_rw[a] = 1'b1;
    end
  endtask

  task automatic check_configuration();
    check(cfg_delay0 == model[8'h06][7:0], "cfg_delay0");
    check(cfg_delay1 == model[8'h07][7:0], "cfg_delay1");
    check(cfg_lambda_shift == model[8'h08][3:0], "cfg_lambda_shift");
    check({cfg_shift2, cfg_shift1, cfg_shift0} == {model[8'h09][10:8], model[8'h09][6:4], model[8'h09][2:0]}, "cfg_shift");
    check(cfg_ckpt_interval == ((model[8'h0A][7:0] == 8'd0) ? 8'd1 : model[8'h0A][7:0]), "cfg_ckpt_interval");
    check(cfg_repeat_window == model[8'h0B], "cfg_repeat_window");
    check(cfg_gamma_min == model[8'h0C], "cfg_gamma_min");
    check(cfg_exc_threshold == model[8'h0D], "cfg_exc_threshold");
    check(cfg_power_limit == model[8'h0E], "cfg_power_limit");
    check(cfg_init_energy == model[8'h0F], "cfg_init_energy");
  endtask

  // CORE-SIDE STIMULUS

  task automatic core_pulse(input bit rollback, input bit restart, input bit underrun, input bit tick, input logic [10:0] causes);
    @(negedge clk_core);
    ev_rollback = rollback;
    ev_restart = restart;
    ev_underrun = underrun;
    sample_tick = tick;
    cause_set = causes;
    @(negedge clk_core);
    ev_rollback = 1'b0;
    ev_restart = 1'b0;
    ev_underrun = 1'b0;
    sample_tick = 1'b0;
    cause_set = 11'd0;
  endtask

  // RESETS

  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(CORE_MIN_RESET_PS * 1ps);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    ring_idle(6);
    model_reset();
    check(!$isunknown({ring_out_data, ring_out_frame, irq_divergence, cdc_req, cdc_write, cdc_addr, cdc_wdata,
                       cdc_ack, cdc_rdata, cdc_status, acc_valid, acc_write, acc_addr, acc_wdata, acc_done,
                       acc_rdata, acc_status, irq}), "no unknown output after reset");
    check(!$isunknown({cfg_enable, cfg_adapt, cfg_delay0, cfg_delay1, cfg_lambda_shift, cfg_shift0, cfg_shift1,
                       cfg_shift2, cfg_ckpt_interval, cfg_repeat_window, cfg_gamma_min, cfg_exc_threshold,
                       cfg_power_limit, cfg_init_energy, bist_start, restart_req, inject_req}),
          "no unknown configuration after reset");
  endtask

  // TESTS

  task automatic test_defaults();
    for (int a = 0; a < 256; a++) begin
      if (a == 8'h10 || a == 8'h11) begin
        continue;
      end
      if (is_mapped(a[7:0])) begin
        reg_read(a[7:0], model[a], 2'd0);
      end else if (a < 8'h20 || a[3:0] == 4'h7) begin
        reg_read(a[7:0], 16'd0, 2'd2);
      end
    end
    reg_read(8'h10, 16'd0, 2'd0);
    reg_read(8'h11, 16'd0, 2'd0);
    check_configuration();
    $display("defaults: done");
  endtask

  task automatic test_read_write();
    logic [15:0] value;
    logic [7:0]  addr;

    // every field pattern, clamps included
    for (int round = 0; round < 24; round++) begin
      for (int a = 8'h06; a <= 8'h0F; a++) begin
        value = $urandom();
        if (round < 2) begin
          value = (round == 0) ? 16'h0000 : 16'hFFFF;
        end
        reg_write(a[7:0], value, 2'd0);
        model[a] = written_value(a[7:0], value);
      end
      for (int a = 8'h06; a <= 8'h0F; a++) begin
        reg_read(a[7:0], model[a], 2'd0);
      end
      check_configuration();
    end

    // clamp edges
    for (int v = 0; v < 16; v++) begin
      reg_write(8'h08, 16'(v), 2'd0);
      model[8'h08] = written_value(8'h08, 16'(v));
      reg_read(8'h08, model[8'h08], 2'd0);
    end
    for (int v = 0; v < 4; v++) begin
      reg_write(8'h06, 16'(v), 2'd0);
      model[8'h06] = written_value(8'h06, 16'(v));
      reg_read(8'h06, model[8'h06], 2'd0);
    end
    reg_write(8'h0A, 16'h0000, 2'd0);
    model[8'h0A] = 16'h0000;
    reg_read(8'h0A, 16'h0000, 2'd0);
    check(cfg_ckpt_interval == 8'd1, "CKPT_INTERVAL 0 acts as 1");

    // read-only and unmapped writes
    reg_write(8'h00, 16'h1234, 2'd0);
    reg_write(8'h01, 16'h1234, 2'd0);
    reg_write(8'h03, 16'hFFFF, 2'd0);
    reg_write(8'h12, 16'hFFFF, 2'd0);
    reg_write(8'h18, 16'hFFFF, 2'd0);
    reg_write(8'h17, 16'hFFFF, 2'd2);
    reg_write(8'hFF, 16'hFFFF, 2'd2);
    reg_read(8'h00, 16'h5043, 2'd0);
    reg_read(8'h01, 16'h0001, 2'd0);
    reg_read(8'h03, 16'h0000, 2'd0);
    reg_read(8'h12, 16'h0000, 2'd0);
    reg_read(8'h17, 16'h0000, 2'd2);

    // random mix
    for (int i = 0; i < 200; i++) begin
      addr = 8'h06 + 8'($urandom_range(0, 9));
      if ($urandom_range(0, 1) == 1) begin
        value = $urandom();
        reg_write(addr, value, 2'd0);
        model[addr] = written_value(addr, value);
      end else begin
        reg_read(addr, model[addr], 2'd0);
      end
    end
    check_configuration();
    $display("read and write: done");
  endtask

  // Frames for other nodes and bytes outside frames pass with one cycle of
  // delay; requests lose one hop. Core resets in the middle of the traffic
  // change nothing, and the output is idle at every edge that the ring reset
  // holds.
  task automatic test_pass_through();
    int start_cycle;
    int end_cycle;
    logic [7:0] expect_data;
    logic       expect_frame;
    logic [7:0] data;
    int         ring_reset_edges;
    int         count_before;

    @(negedge clk_ring);
    start_cycle = ring_cycle;
    count_before = access_count;
    fork
      pass_through_stream();
      begin
        for (int r = 0; r < 6; r++) begin
          #(($urandom_range(2000, 6000)) * 1ns);
          if (r % 2 == 0) begin
            rst_core_n = 1'b0;
            #((CORE_MIN_RESET_PS + $urandom_range(0, 30000)) * 1ps);
            rst_core_n = 1'b1;
          end else begin
            rst_ring_n = 1'b0;
            #((RING_MIN_RESET_PS + $urandom_range(0, 30000)) * 1ps);
            rst_ring_n = 1'b1;
          end
        end
      end
    join
    ring_idle(2);
    @(negedge clk_ring);
    end_cycle = ring_cycle;

    ring_reset_edges = 0;
    for (int c = start_cycle; c < end_cycle - 1; c++) begin
      data = hist_in_data[c % HISTORY];
      expect_data = data;
      expect_frame = hist_in_frame[c % HISTORY];
      if (expect_frame && data[7]) begin
        expect_data[5:0] = data[5:0] - 6'd1;
      end
      if (hist_ring_rst[(c + 1) % HISTORY]) begin
        expect_data = 8'd0;
        expect_frame = 1'b0;
        ring_reset_edges++;
      end
      check(hist_out_data[(c + 1) % HISTORY] == expect_data && hist_out_frame[(c + 1) % HISTORY] == expect_frame,
            $sformatf("pass-through at ring cycle %0d", c));
    end
    check(ring_reset_edges > 0, "ring resets fell inside the traffic");
    check(access_count == count_before, "no access from forwarded frames");
    model_reset();
    $display("pass-through: %0d cycles checked, %0d of them in ring reset", end_cycle - start_cycle - 1, ring_reset_edges);
  endtask

  task automatic pass_through_stream();
    for (int i = 0; i < 3000; i++) begin
      case ($urandom_range(0, 5))
        0: ring_request($urandom_range(0, 1), 6'($urandom_range(1, 63)), 8'($urandom()), 16'($urandom()));
        1: begin
          ring_byte({1'b0, 1'($urandom()), 2'($urandom()), 4'd0}, 1'b1);
          ring_byte(8'($urandom()), 1'b0);
          ring_byte(8'($urandom()), 1'b0);
          ring_byte(8'($urandom()), 1'b0);
        end
        2: begin
          // frame cut short by the next frame marker
          ring_byte({1'b1, 1'($urandom()), 6'($urandom_range(1, 63))}, 1'b1);
          ring_byte(8'($urandom()), 1'b0);
        end
        3: ring_byte(8'($urandom()), 1'b0);
        4: ring_byte({1'b1, 1'($urandom()), 6'd1}, 1'b1);
        default: ring_idle($urandom_range(1, 3));
      endcase
    end
  endtask

  task automatic test_status_and_events();
    logic [15:0] value;

    reg_write(8'h02, 16'h0003, 2'd0);
    model[8'h02] = 16'h0003;
    reg_read(8'h02, 16'h0003, 2'd0);
    check(cfg_enable && cfg_adapt, "CTRL enable and adapt");

    // STATUS follows its inputs
    for (int i = 0; i < 16; i++) begin
      @(negedge clk_core);
      st_state = 3'($urandom());
      st_ckpt_valid = 1'($urandom());
      bist_busy = 1'($urandom());
      bist_done = 1'($urandom());
      bist_pass = 1'($urandom());
      bist_fail = 10'($urandom());
      reg_read(8'h03, {9'd0, bist_pass, bist_done, bist_busy, st_ckpt_valid, st_state}, 2'd0);
      reg_read(8'h18, {6'd0, bist_fail}, 2'd0);
    end
    @(negedge clk_core);
    st_state = 3'd0;
    st_ckpt_valid = 1'b0;
    bist_busy = 1'b0;
    bist_done = 1'b0;
    bist_pass = 1'b0;
    bist_fail = 10'd0;

    // counters and event records
    for (int i = 0; i < 37; i++) begin
      core_pulse(1'b0, 1'b0, 1'b0, 1'b1, 11'd0);
    end
    core_pulse(1'b1, 1'b0, 1'b0, 1'b0, 11'h401);
    for (int i = 0; i < 5; i++) begin
      core_pulse(1'b0, 1'b0, 1'b1, 1'b1, 11'h080);
    end
    core_pulse(1'b0, 1'b1, 1'b0, 1'b0, 11'h040);
    reg_read(8'h10, 16'd42, 2'd0);
    reg_read(8'h11, 16'd0, 2'd0);
    reg_read(8'h12, 16'd1, 2'd0);
    reg_read(8'h13, 16'd1, 2'd0);
    reg_read(8'h14, 16'd5, 2'd0);
    reg_read(8'h15, 16'd42, 2'd0);
    reg_read(8'h16, 16'h040, 2'd0);
    reg_read(8'h04, 16'h4C1, 2'd0);
    reg_read(8'h05, 16'h0001, 2'd0);
    ring_idle(4);
    check(irq_divergence, "irq_divergence follows IRQ");

    // RW1C clears only the bits written
    reg_write(8'h04, 16'h0081, 2'd0);
    reg_read(8'h04, 16'h440, 2'd0);
    reg_write(8'h05, 16'h0000, 2'd0);
    reg_read(8'h05, 16'h0001, 2'd0);
    reg_write(8'h05, 16'h0001, 2'd0);
    reg_read(8'h05, 16'h0000, 2'd0);
    ring_idle(4);
    check(!irq_divergence, "irq_divergence clears");

    // clear and event in the same core cycle: the event wins
    clear_against_event(8'h05, 16'h0001, 1'b1, 11'h002);
    reg_read(8'h05, 16'h0001, 2'd0);
    clear_against_event(8'h04, 16'h07FF, 1'b0, 11'h200);
    reg_read(8'h04, 16'h200, 2'd0);
    reg_write(8'h04, 16'h07FF, 2'd0);
    reg_write(8'h05, 16'h0001, 2'd0);
    reg_read(8'h04, 16'h000, 2'd0);

    // SAMPLES_HI is captured by the SAMPLES_LO read
    @(negedge clk_core);
    force u_regfile.samples = 32'h0001_FFFF;
    @(negedge clk_core);
    release u_regfile.samples;
    core_pulse(1'b0, 1'b0, 1'b0, 1'b1, 11'd0);
    reg_read(8'h11, 16'h0000, 2'd0);
    reg_read(8'h10, 16'h0000, 2'd0);
    core_pulse(1'b0, 1'b0, 1'b0, 1'b1, 11'd0);
    reg_read(8'h11, 16'h0002, 2'd0);
    reg_read(8'h10, 16'h0001, 2'd0);
    reg_read(8'h11, 16'h0002, 2'd0);

    // saturation
    @(negedge clk_core);
    force u_regfile.samples = 32'hFFFF_FFFE;
    force u_regfile.rollbacks = 16'hFFFE;
    force u_regfile.restarts = 16'hFFFE;
    force u_regfile.underruns = 16'hFFFE;
    @(negedge clk_core);
    release u_regfile.samples;
    release u_regfile.rollbacks;
    release u_regfile.restarts;
    release u_regfile.underruns;
    for (int i = 0; i < 3; i++) begin
      core_pulse(1'b1, 1'b1, 1'b1, 1'b1, 11'd0);
    end
    reg_read(8'h10, 16'hFFFF, 2'd0);
    reg_read(8'h11, 16'hFFFF, 2'd0);
    reg_read(8'h12, 16'hFFFF, 2'd0);
    reg_read(8'h13, 16'hFFFF, 2'd0);
    reg_read(8'h14, 16'hFFFF, 2'd0);

    // a rising enable clears the counters and event records
    reg_write(8'h02, 16'h0000, 2'd0);
    reg_read(8'h12, 16'hFFFF, 2'd0);
    reg_write(8'h02, 16'h0001, 2'd0);
    model[8'h02] = 16'h0001;
    for (int a = 8'h10; a <= 8'h16; a++) begin
      reg_read(a[7:0], 16'd0, 2'd0);
    end
    reg_read(8'h05, 16'h0001, 2'd0);
    reg_write(8'h05, 16'h0001, 2'd0);

    // control pulses
    pulse_bist_start = 0;
    pulse_restart = 0;
    pulse_inject = 0;
    reg_write(8'h02, 16'h0005, 2'd0);
    reg_write(8'h02, 16'h0000, 2'd0);
    check(pulse_bist_start == 0, "bist_start ignored while enabled");
    reg_write(8'h02, 16'h0005, 2'd0);
    check(pulse_bist_start == 0, "bist_start ignored in a write that enables");
    reg_write(8'h02, 16'h0000, 2'd0);
    reg_write(8'h02, 16'h0004, 2'd0);
    check(pulse_bist_start == 1, "bist_start while disabled");
    reg_read(8'h02, 16'h0000, 2'd0);
    reg_write(8'h02, 16'h0008, 2'd0);
    reg_write(8'h02, 16'h0010, 2'd0);
    check(pulse_restart == 0 && pulse_inject == 0, "restart and inject ignored while disabled");
    reg_write(8'h02, 16'h0019, 2'd0);
    check(pulse_restart == 0 && pulse_inject == 0, "restart and inject ignored in the write that enables");
    reg_write(8'h02, 16'h0009, 2'd0);
    reg_write(8'h02, 16'h0011, 2'd0);
    reg_write(8'h02, 16'h0019, 2'd0);
    check(pulse_restart == 2 && pulse_inject == 1, "restart and inject pulses, inject dropped with restart");
    reg_write(8'h02, 16'h0018, 2'd0);
    check(pulse_restart == 2 && pulse_inject == 1, "restart and inject ignored in the write that disables");
    reg_read(8'h02, 16'h0000, 2'd0);
    reg_write(8'h02, 16'h0001, 2'd0);
    @(negedge clk_core);
    bist_busy = 1'b1;
    reg_write(8'h02, 16'h001B, 2'd0);
    reg_write(8'h02, 16'h001E, 2'd0);
    reg_read(8'h02, 16'h0002, 2'd0);
    @(negedge clk_core);
    bist_busy = 1'b0;
    check(pulse_bist_start == 1 && pulse_restart == 2 && pulse_inject == 1, "CTRL pulses ignored during BIST");
    reg_write(8'h02, 16'h0000, 2'd0);
    model[8'h02] = 16'h0000;
    $display("status, events and control: done");
  endtask

  // Write 1s to a RW1C register while the hardware sets a bit in the very
  // core cycle in which the write reaches the register file.
  task automatic clear_against_event(input logic [7:0] addr, input logic [15:0] data, input bit rollback, input logic [10:0] causes);
    logic [1:0]  status;
    logic [15:0] rdata;
    bit          answered;
    fork
      ring_access(1'b1, addr, data, status, rdata, answered);
      begin
        @(posedge acc_valid);
        @(negedge clk_core);
        ev_rollback = rollback;
        cause_set = causes;
        @(negedge clk_core);
        ev_rollback = 1'b0;
        cause_set = 11'd0;
      end
    join
    check(answered && status == 2'd0, "clear against event answered");
  endtask

  task automatic test_collisions();
    int first;
    int count_before;
    int train_start;

    // second request for this node before the first response has left
    first = resp_count;
    count_before = access_count;
    train_start = ring_cycle + 1;
    ring_request(1'b1, 6'd0, 8'h0C, 16'h1111);
    ring_request(1'b1, 6'd0, 8'h0C, 16'h2222);
    ring_idle(2);
    check(idle_out_between(train_start + 1, train_start + 8), "taken and dropped requests leave as idle bytes");
    ring_idle(60);
    check(resp_count == first + 1, "one response for two requests");
    check(access_count == count_before + 1, "second request dropped");
    model[8'h0C] = 16'h1111;
    reg_read(8'h0C, 16'h1111, 2'd0);

    // request train: a request is taken only once the previous response
    // has left, and every taken request is answered once
    first = resp_count;
    count_before = access_count;
    for (int i = 0; i < 12; i++) begin
      ring_request(1'b0, 6'd0, 8'h00, 16'd0);
    end
    ring_idle(60);
    check(resp_count - first == access_count - count_before, "request train: one response for each access");
    check(resp_count - first < 12 && resp_count - first >= 1, "request train: requests met by a pending response dropped");

    // forwarded frames keep the response waiting until a gap
    first = resp_count;
    ring_request(1'b0, 6'd0, 8'h01, 16'd0);
    for (int i = 0; i < 10; i++) begin
      ring_request(1'b1, 6'd5, 8'h44, 16'h5566);
    end
    check(resp_count == first, "response waits behind forwarded frames");
    ring_idle(8);
    check(resp_count == first + 1 && resp_data[first % 4096] == 16'h0001, "response after the forwarded train");

    // frame arriving while the response leaves is dropped
    first = resp_count;
    ring_request(1'b0, 6'd0, 8'h00, 16'd0);
    wait_response_start();
    ring_request(1'b1, 6'd3, 8'h55, 16'h6677);
    ring_idle(6);
    check(resp_count == first + 1, "response not disturbed");
    check(no_frame_since(resp_cycle[first % 4096] + 1), "frame that met the response dropped");

    // frame starting in the cycle the response is ready is forwarded first
    first = resp_count;
    ring_request(1'b0, 6'd0, 8'h01, 16'd0);
    ring_byte(8'd0, 1'b0);
    wait (u_node.resp_ready == 1'b1);
    #1ns;
    train_start = ring_cycle;
    ring_in_data = {1'b1, 1'b1, 6'd2};
    ring_in_frame = 1'b1;
    ring_byte(8'h66, 1'b0);
    ring_byte(8'h77, 1'b0);
    ring_byte(8'h88, 1'b0);
    ring_idle(8);
    check(hist_out_frame[(train_start + 1) % HISTORY] && hist_out_data[(train_start + 1) % HISTORY] == {1'b1, 1'b1, 6'd1},
          "frame meeting a ready response is forwarded");
    check(resp_count == first + 1 && resp_cycle[first % 4096] == train_start + 5, "response follows the forwarded frame");
    ring_idle(4);
    reg_read(8'h00, 16'h5043, 2'd0);
    $display("collisions: done");
  endtask

  task automatic wait_response_start();
    while (!(u_node.send_active || (u_node.resp_ready && !ring_in_frame))) begin
      ring_byte(8'd0, 1'b0);
    end
  endtask

  function automatic bit idle_out_between(input int first_cycle, input int last_cycle);
    for (int c = first_cycle; c <= last_cycle; c++) begin
      if (hist_out_frame[c % HISTORY] || hist_out_data[c % HISTORY] != 8'd0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit no_frame_since(input int cycle);
    for (int c = cycle; c < ring_cycle; c++) begin
      if (hist_out_frame[c % HISTORY]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // PHASE OF AN ACCESS

  typedef enum int {
    PHASE_BEFORE,
    PHASE_ARRIVING,
    PHASE_TAKEN,
    PHASE_RAISED,
    PHASE_IN_CORE,
    PHASE_RETURNING,
    PHASE_RESPONSE,
    PHASE_AFTER
  } phase_t;

  function automatic phase_t access_phase();
    if (u_node.send_active || u_node.resp_ready) begin
      return PHASE_RESPONSE;
    end
    if (u_node.access_wait) begin
      if (u_node.acked || u_cdc.state == 2'd2) begin
        return PHASE_RETURNING;
      end
      if (u_cdc.state == 2'd1) begin
        return PHASE_IN_CORE;
      end
      if (cdc_req) begin
        return PHASE_RAISED;
      end
      return PHASE_TAKEN;
    end
    if (u_node.rx_mode == 2'd2) begin
      return PHASE_ARRIVING;
    end
    return PHASE_BEFORE;
  endfunction

  localparam int DOMAIN_RING = 0;
  localparam int DOMAIN_CORE = 1;
  localparam int DOMAIN_BOTH = 2;

  int phase_hits [3][8];

  // One trial: an access to GAMMA_MIN, a reset of one domain or both at a
  // chosen offset from the request (or from the rise of cdc_req), then a
  // check of the outcome and a clean access.
  task automatic reset_trial(input int domain, input bit write, input int offset_ps, input bit from_request_rise);
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] after;
    logic [1:0]  status;
    logic [15:0] rdata;
    bit          answered;
    phase_t      phase;
    int          count_before;
    int          first;

    old_value = 16'h0100 + 16'($urandom_range(1, 255));
    new_value = old_value ^ 16'h5A00;
    reg_write(8'h0C, old_value, 2'd0);
    ring_idle(2);
    count_before = access_count;
    first = resp_count;
    phase = PHASE_BEFORE;

    response_may_be_cut = (domain != DOMAIN_CORE);
    fork
      ring_access(write, 8'h0C, new_value, status, rdata, answered);
      begin
        if (from_request_rise) begin
          @(posedge cdc_req);
        end else begin
          @(posedge clk_ring);
        end
        #(offset_ps * 1ps);
        phase = access_phase();
        if (phase == PHASE_BEFORE && ring_cycle > request_cycle) begin
          phase = PHASE_AFTER;
        end
        if (domain == DOMAIN_CORE) begin
          rst_core_n = 1'b0;
          #(CORE_MIN_RESET_PS * 1ps);
          rst_core_n = 1'b1;
        end else if (domain == DOMAIN_RING) begin
          rst_ring_n = 1'b0;
          #(RING_MIN_RESET_PS * 1ps);
          rst_ring_n = 1'b1;
        end else begin
          rst_core_n = 1'b0;
          rst_ring_n = 1'b0;
          fork
            begin
              #((CORE_MIN_RESET_PS + $urandom_range(0, 20000)) * 1ps);
              rst_core_n = 1'b1;
            end
            begin
              #((RING_MIN_RESET_PS + $urandom_range(0, 40000)) * 1ps);
              rst_ring_n = 1'b1;
            end
          join
        end
      end
    join
    response_may_be_cut = 1'b0;

    ring_idle(8);
    check(access_count - count_before <= 1, $sformatf("reset in phase %s: access at most once", phase.name()));

    phase_hits[domain][phase]++;
    if (domain == DOMAIN_CORE) begin
      if (phase == PHASE_RESPONSE || phase == PHASE_AFTER) begin
        check(answered && status == 2'd0, $sformatf("core reset in phase %s: response unchanged", phase.name()));
      end else if (phase == PHASE_RETURNING) begin
        check(answered && (status == 2'd0 || status == 2'd1), $sformatf("core reset in phase %s: status 0 or 1", phase.name()));
      end else begin
        check(answered && status == 2'd1, $sformatf("core reset in phase %s: status 1, got %0d", phase.name(), status));
      end
      if (answered && status == 2'd1) begin
        check(rdata == (write ? new_value : 16'd0), "error response data");
      end
      if (answered && status == 2'd0 && !write) begin
        check(rdata == old_value, "read before the core reset");
      end
      reg_read_value(8'h0C, after);
      check(after == 16'h0100, $sformatf("core reset in phase %s: GAMMA_MIN back to default", phase.name()));
      model_reset();
    end else if (domain == DOMAIN_BOTH) begin
      if (phase == PHASE_AFTER) begin
        check(answered && response_matches(first, write, write ? new_value : old_value, 4), "both resets after the response: answered");
      end else if (phase != PHASE_RESPONSE) begin
        check(!answered, $sformatf("both resets in phase %s: no response", phase.name()));
      end else if (answered) begin
        check(response_matches(first, write, write ? new_value : old_value, 1), "both resets during the response: cut cleanly");
      end
      reg_read_value(8'h0C, after);
      check(after == 16'h0100, $sformatf("both resets in phase %s: GAMMA_MIN back to default", phase.name()));
      model_reset();
    end else begin
      if (phase == PHASE_AFTER) begin
        check(answered && response_matches(first, write, write ? new_value : old_value, 4), "ring reset after the response: answered");
      end else if (phase != PHASE_RESPONSE) begin
        check(!answered, $sformatf("ring reset in phase %s: no response", phase.name()));
      end else if (answered) begin
        check(response_matches(first, write, write ? new_value : old_value, 1), "ring reset during the response: bytes sent before the cut are intact, the rest idle");
      end
      reg_read_value(8'h0C, after);
      if (!write || phase == PHASE_BEFORE || phase == PHASE_ARRIVING || phase == PHASE_TAKEN) begin
        check(after == old_value, $sformatf("ring reset in phase %s: not performed", phase.name()));
      end else if (phase == PHASE_RAISED) begin
        check(after == old_value || after == new_value, $sformatf("ring reset in phase %s: once or not at all", phase.name()));
      end else begin
        check(after == new_value, $sformatf("ring reset in phase %s: performed", phase.name()));
      end
      model[8'h0C] = after;
    end
    reg_read(8'h00, 16'h5043, 2'd0);
  endtask

  // A response cut by a ring reset carries its first bytes and then idle
  // bytes, which the parser cannot tell from a whole frame.
  function automatic bit response_matches(input int index, input bit write, input logic [15:0] data, input int least_bytes);
    logic [7:0] expect_bytes [4];
    logic [7:0] got_bytes [4];
    int         intact;
    expect_bytes[0] = {1'b0, write, 6'd0};
    expect_bytes[1] = 8'h0C;
    expect_bytes[2] = data[15:8];
    expect_bytes[3] = data[7:0];
    got_bytes[0] = resp_byte0[index % 4096];
    got_bytes[1] = resp_addr[index % 4096];
    got_bytes[2] = resp_data[index % 4096][15:8];
    got_bytes[3] = resp_data[index % 4096][7:0];
    intact = 0;
    while (intact < 4 && got_bytes[intact] == expect_bytes[intact]) begin
      intact++;
    end
    if (intact < least_bytes) begin
      return 1'b0;
    end
    for (int b = intact; b < 4; b++) begin
      if (got_bytes[b] != 8'd0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic test_reset_sweep(input int domain);
    int trials;
    trials = 0;
    for (int offset = 0; offset < 230000; offset += 1700 + $urandom_range(0, 600)) begin
      reset_trial(domain, 1'($urandom()), offset, 1'b0);
      trials++;
    end

    // fine steps around the crossing itself
    for (int offset = 0; offset < 12000; offset += 150 + $urandom_range(0, 100)) begin
      reset_trial(domain, 1'($urandom()), offset, 1'b1);
      trials++;
    end
    $display("%s reset sweep: %0d trials", (domain == DOMAIN_CORE) ? "core" : (domain == DOMAIN_RING) ? "ring" : "both", trials);
    for (int p = 0; p < 8; p++) begin
      phase_t phase_value;
      phase_value = phase_t'(p);
      $display("  phase %s: %0d", phase_value.name(), phase_hits[domain][p]);
    end
  endtask

  // An access whose byte 0 arrives in the first node cycle after a reset.
  task automatic test_access_after_reset();
    logic [1:0]  status;
    logic [15:0] rdata;
    bit          answered;
    int          errors_seen;

    // ring reset: the node is out of reset 3 edges after the release
    for (int i = 0; i < 6; i++) begin
      rst_ring_n = 1'b0;
      #(RING_MIN_RESET_PS * 1ps);
      @(negedge clk_ring);
      rst_ring_n = 1'b1;
      wait (rst_ring == 1'b0);
      #1ns;
      ring_in_data = {1'b1, 1'b0, 6'd0};
      ring_in_frame = 1'b1;
      ring_byte(8'h00, 1'b0);
      ring_byte(8'h00, 1'b0);
      ring_byte(8'h00, 1'b0);
      ring_idle(40);
      check(resp_count > 0 && resp_data[(resp_count - 1) % 4096] == 16'h5043 && resp_byte0[(resp_count - 1) % 4096] == 8'h00,
            "access in the first cycle after a ring reset");
    end

    // core reset: a request right after the release may still see the
    // reset; one whose byte 0 arrives 4 cycles after the release must not
    errors_seen = 0;
    for (int i = 0; i < 12; i++) begin
      rst_core_n = 1'b0;
      #(CORE_MIN_RESET_PS * 1ps);
      rst_core_n = 1'b1;
      ring_access(1'b0, 8'h00, 16'd0, status, rdata, answered);
      check(answered && (status == 2'd1 || (status == 2'd0 && rdata == 16'h5043)), "access right after a core reset");
      if (status == 2'd1) begin
        errors_seen++;
      end
      rst_core_n = 1'b0;
      #(CORE_MIN_RESET_PS * 1ps);
      rst_core_n = 1'b1;
      ring_idle(2);
      ring_access(1'b0, 8'h00, 16'd0, status, rdata, answered);
      check(answered && status == 2'd0 && rdata == 16'h5043, "access 4 cycles after a core reset");
    end
    model_reset();
    $display("access after reset: done (%0d of 12 immediate accesses saw the core reset)", errors_seen);
  endtask

  // Random accesses between forwarded frames, with random gaps.
  task automatic test_random_traffic();
    logic [7:0]  addr;
    logic [15:0] value;
    for (int i = 0; i < 300; i++) begin
      if ($urandom_range(0, 3) == 0) begin
        ring_request(1'b1, 6'($urandom_range(1, 63)), 8'($urandom()), 16'($urandom()));
      end
      ring_idle($urandom_range(0, 3));
      addr = 8'($urandom_range(0, 8'h1A));
      if ($urandom_range(0, 1) == 1 && model_rw[addr]) begin
        value = $urandom();
        reg_write(addr, value, 2'd0);
        model[addr] = written_value(addr, value);
      end else if (addr == 8'h10 || addr == 8'h11 || addr == 8'h02) begin
        reg_read(addr, 16'd0, 2'd0);
      end else if (is_mapped(addr)) begin
        reg_read(addr, model[addr], 2'd0);
      end else begin
        reg_read(addr, 16'd0, 2'd2);
      end
    end
    check_configuration();
    $display("random traffic: done");
  endtask

  // MAIN

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed + 2));
    reset_both();
    test_defaults();
    test_read_write();
    test_pass_through();
    test_status_and_events();
    test_collisions();
    reset_both();
    test_random_traffic();
    test_reset_sweep(DOMAIN_CORE);
    test_reset_sweep(DOMAIN_RING);
    test_reset_sweep(DOMAIN_BOTH);
    test_access_after_reset();
    reset_both();
    test_defaults();

    $display("ring access latency: %0d to %0d clk_ring cycles from request byte 3 in to response byte 0 out",
             latency_min, latency_max);
    $display("seed %0d, clock phase: core %0d ps, ring %0d ps, ring period %0d ps", seed, core_phase_ps, ring_phase_ps, 2 * ring_half_ps);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "tb_ring: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
