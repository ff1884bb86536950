// Unit bench of the rescue rules: the sample controller and rescue sequencer against planned verdicts.
`timescale 1ps / 1ps

module tb_rescue;

  localparam int LANES = 3;
  localparam int SAMPLES = 320;
  localparam int ENGINE_CYCLES = 24;
  localparam int BASIS_CYCLES = 6;
  localparam logic [15:0] WINDOW = 16'd16;

  localparam logic [2:0] MODE_UPDATE  = 3'd0;
  localparam logic [2:0] MODE_RESTORE = 3'd2;
  localparam logic [2:0] MODE_COLD    = 3'd3;
  localparam logic [2:0] MODE_REINIT  = 3'd4;

  localparam logic [7:0] ADDR_CTRL          = 8'h02;
  localparam logic [7:0] ADDR_STATUS        = 8'h03;
  localparam logic [7:0] ADDR_CAUSE         = 8'h04;
  localparam logic [7:0] ADDR_IRQ           = 8'h05;
  localparam logic [7:0] ADDR_REPEAT_WINDOW = 8'h0B;
  localparam logic [7:0] ADDR_ROLLBACKS     = 8'h12;
  localparam logic [7:0] ADDR_RESTARTS      = 8'h13;
  localparam logic [7:0] ADDR_EVENT_SAMPLE  = 8'h15;
  localparam logic [7:0] ADDR_EVENT_CAUSE   = 8'h16;

  // CLOCK AND RESET

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #542 clk = ~clk;

  // REGISTER FILE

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
  logic [2:0]  st_state;
  logic        st_ckpt_valid;
  logic        sample_tick;
  logic        ev_rollback;
  logic        ev_restart;
  logic        ev_underrun;
  logic [10:0] cause_set;
  logic        irq;

  pimc_regfile u_regfile (
    .clk               (clk),
    .rst               (rst),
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
    .bist_busy         (1'b0),
    .bist_done         (1'b0),
    .bist_pass         (1'b0),
    .bist_fail         (10'd0),
    .irq               (irq)
  );

  // SAMPLE CONTROLLER AND RESCUE SEQUENCER

  logic [31:0] ul_in_tdata;
  logic        ul_in_tvalid;
  logic        ul_in_tready;
  logic        rd_req;
  logic [15:0] rd_index0;
  logic [15:0] rd_index1;
  logic        rd_done;
  logic        basis_start;
  logic [31:0] basis_x0;
  logic [31:0] basis_x1;
  logic        basis_zero;
  logic        basis_valid;
  logic        eng_start;
  logic [31:0] eng_d;
  logic        eng_run_predictors;
  logic        eng_run_weights;
  logic        eng_ckpt_write;
  logic        eng_basis_valid;
  logic        eng_restore;
  logic        eng_init_cold;
  logic        eng_init_predictors;
  logic        eng_commit;
  logic        eng_busy;
  logic        eng_done;
  logic        out_take;
  logic [31:0] out_d;
  logic        out_zero_estimate;
  logic [2:0]  slot_mode;
  logic        slot_run_weights;
  logic        slot_ckpt_write;
  logic        slot_zero;
  logic        decided;
  logic        enable_start;
  logic        take;
  logic        read_done;
  logic        read_missing;
  logic        read_overwritten;
  logic        slot_end;
  logic [2:0]  slot_mode_taken;
  logic        mon_sample;
  logic [31:0] mon_d;
  logic        mon_zero;
  logic        mon_basis_valid;
  logic        clear_power;
  logic        inject_taken;
  logic [10:0] verdict_cause;

  pimc_sample_ctrl u_ctrl (
    .clk                 (clk),
    .rst                 (rst),
    .ul_in_tdata         (ul_in_tdata),
    .ul_in_tvalid        (ul_in_tvalid),
    .ul_in_tready        (ul_in_tready),
    .cfg_enable          (cfg_enable),
    .bist_busy           (1'b0),
    .cfg_delay0          (cfg_delay0),
    .cfg_delay1          (cfg_delay1),
    .wr_count0           (16'd100),
    .wr_count1           (16'd100),
    .rd_req              (rd_req),
    .rd_index0           (rd_index0),
    .rd_index1           (rd_index1),
    .rd_done0            (rd_done),
    .rd_done1            (rd_done),
    .rd_data0            (32'd0),
    .rd_data1            (32'd0),
    .rd_missing0         (1'b0),
    .rd_missing1         (1'b0),
    .rd_overwritten0     (1'b0),
    .rd_overwritten1     (1'b0),
    .basis_start         (basis_start),
    .basis_x0            (basis_x0),
    .basis_x1            (basis_x1),
    .basis_zero          (basis_zero),
    .basis_valid         (basis_valid),
    .eng_start           (eng_start),
    .eng_d               (eng_d),
    .eng_run_predictors  (eng_run_predictors),
    .eng_run_weights     (eng_run_weights),
    .eng_ckpt_write      (eng_ckpt_write),
    .eng_basis_valid     (eng_basis_valid),
    .eng_restore         (eng_restore),
    .eng_init_cold       (eng_init_cold),
    .eng_init_predictors (eng_init_predictors),
    .eng_busy            (eng_busy),
    .eng_done            (eng_done),
    .out_take            (out_take),
    .out_d               (out_d),
    .out_zero_estimate   (out_zero_estimate),
    .out_full            (1'b0),
    .sample_tick         (sample_tick),
    .slot_mode           (slot_mode),
    .slot_run_weights    (slot_run_weights),
    .slot_ckpt_write     (slot_ckpt_write),
    .slot_zero           (slot_zero),
    .decided             (decided),
    .enable_start        (enable_start),
    .take                (take),
    .read_done           (read_done),
    .read_missing        (read_missing),
    .read_overwritten    (read_overwritten),
    .slot_end            (slot_end),
    .slot_mode_taken     (slot_mode_taken),
    .mon_sample          (mon_sample),
    .mon_d               (mon_d),
    .mon_zero            (mon_zero),
    .mon_basis_valid     (mon_basis_valid),
    .mon_busy            (1'b0)
  );

  pimc_rescue #(.LANES(LANES)) u_rescue (
    .clk               (clk),
    .rst               (rst),
    .cfg_enable        (cfg_enable),
    .cfg_adapt         (cfg_adapt),
    .cfg_ckpt_interval (cfg_ckpt_interval),
    .cfg_repeat_window (cfg_repeat_window),
    .bist_busy         (1'b0),
    .restart_req       (restart_req),
    .enable_start      (enable_start),
    .take              (take),
    .slot_mode_taken   (slot_mode_taken),
    .slot_ckpt_taken   (eng_ckpt_write),
    .read_done         (read_done),
    .read_missing      (read_missing),
    .read_overwritten  (read_overwritten),
    .slot_end          (slot_end),
    .verdict_cause     (verdict_cause),
    .exc_low           (1'b0),
    .slot_mode         (slot_mode),
    .slot_run_weights  (slot_run_weights),
    .slot_ckpt_write   (slot_ckpt_write),
    .slot_zero         (slot_zero),
    .decided           (decided),
    .eng_commit        (eng_commit),
    .inject_taken      (inject_taken),
    .clear_power       (clear_power),
    .ev_rollback       (ev_rollback),
    .ev_restart        (ev_restart),
    .ev_underrun       (ev_underrun),
    .cause_set         (cause_set),
    .st_state          (st_state),
    .st_ckpt_valid     (st_ckpt_valid)
  );

  // STAND-INS
  // The lines answer one cycle after the request, the basis a few cycles
  // after its start, and every engine command takes a fixed time.

  int engine_timer = 0;
  int basis_timer = 0;

  always @(posedge clk) begin
    rd_done <= rd_req;
    basis_valid <= 1'b0;
    eng_done <= 1'b0;
    if (basis_start) begin
      basis_timer <= BASIS_CYCLES;
    end else if (basis_timer > 0) begin
      basis_timer <= basis_timer - 1;
      basis_valid <= (basis_timer == 1);
    end
    if (eng_start || eng_restore || eng_init_cold || eng_init_predictors) begin
      engine_timer <= ENGINE_CYCLES;
    end else if (engine_timer > 0) begin
      engine_timer <= engine_timer - 1;
      eng_done <= (engine_timer == 1);
    end
  end

  assign eng_busy = (engine_timer != 0);

  // The monitor's verdict is planned per sample and held through its slot.
  logic [10:0] plan [SAMPLES];
  int current = 0;

  assign verdict_cause = plan[current];

  // SLOT RECORD

  int          slot = -1;
  logic [2:0]  seen_mode [SAMPLES];
  logic [3:0]  seen_command [SAMPLES];     // {init_predictors, init_cold, restore, start}
  logic        seen_zero [SAMPLES];
  logic        seen_weights [SAMPLES];

  always @(posedge clk) begin
    if (take) begin
      slot <= slot + 1;
      seen_mode[slot + 1] <= slot_mode;
      seen_zero[slot + 1] <= out_zero_estimate;
      seen_command[slot + 1] <= 4'd0;
    end
    if (slot >= 0 && (eng_start || eng_restore || eng_init_cold || eng_init_predictors)) begin
      seen_command[slot] <= {eng_init_predictors, eng_init_cold, eng_restore, eng_start};
      seen_weights[slot] <= eng_run_weights;
    end
  end

  // REGISTER ACCESS

  int errors = 0;
  int checks = 0;

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [15:0] wdata,
                            output logic [15:0] rdata);
    @(negedge clk);
    acc_valid = 1'b1;
    acc_write = write;
    acc_addr = addr;
    acc_wdata = wdata;
    @(negedge clk);
    acc_valid = 1'b0;
    while (!acc_done) @(negedge clk);
    rdata = acc_rdata;
    repeat (4) @(negedge clk);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [15:0] value);
    logic [15:0] unused;
    reg_access(1'b1, addr, value, unused);
  endtask

  task automatic reg_expect(input int n, input logic [7:0] addr, input logic [15:0] expected);
    logic [15:0] value;
    reg_access(1'b0, addr, 16'd0, value);
    checks++;
    if (value !== expected) begin
      $display("MISMATCH register %02h after sample %0d: got %04h expected %04h", addr, n, value, expected);
      errors++;
    end
  endtask

  // SLOT CHECKS

  function automatic logic [3:0] command_of(input logic [2:0] mode);
    case (mode)
      MODE_RESTORE: return 4'b0010;
      MODE_COLD:    return 4'b0100;
      MODE_REINIT:  return 4'b1000;
      default:      return 4'b0001;
    endcase
  endfunction

  function automatic string name_of(input logic [2:0] mode);
    case (mode)
      MODE_UPDATE:  return "update";
      MODE_RESTORE: return "restore";
      MODE_COLD:    return "cold";
      MODE_REINIT:  return "reinit";
      default:      return "other";
    endcase
  endfunction

  task automatic slot_expect(input int n, input logic [2:0] mode, input logic zero, input logic weights);
    checks++;
    if (seen_mode[n] !== mode || seen_command[n] !== command_of(mode)) begin
      $display("MISMATCH slot %0d: mode %s command %04b, expected %s", n, name_of(seen_mode[n]), seen_command[n],
               name_of(mode));
      errors++;
    end
    if (seen_zero[n] !== zero) begin
      $display("MISMATCH slot %0d: zero estimate %0b, expected %0b", n, seen_zero[n], zero);
      errors++;
    end
    if (mode == MODE_UPDATE && seen_weights[n] !== weights) begin
      $display("MISMATCH slot %0d: weights %0b, expected %0b", n, seen_weights[n], weights);
      errors++;
    end
  endtask

  // A rescue that ends with a re-init: the failing sample n, a restore, a
  // re-init, then TAPS updates with a zero estimate and held weights.
  task automatic expect_reinit(input int n);
    slot_expect(n + 1, MODE_RESTORE, 1'b1, 1'b0);
    slot_expect(n + 2, MODE_REINIT, 1'b1, 1'b0);
    for (int k = 3; k <= LANES + 3; k++) begin
      slot_expect(n + k, MODE_UPDATE, 1'b1, 1'b0);
    end
    slot_expect(n + LANES + 4, MODE_UPDATE, 1'b0, 1'b1);
  endtask

  task automatic expect_restore_only(input int n);
    slot_expect(n + 1, MODE_RESTORE, 1'b1, 1'b0);
    slot_expect(n + 2, MODE_UPDATE, 1'b1, 1'b0);
    slot_expect(n + LANES + 1, MODE_UPDATE, 1'b1, 1'b0);
    slot_expect(n + LANES + 2, MODE_UPDATE, 1'b0, 1'b1);
  endtask

  task automatic expect_cold(input int n);
    slot_expect(n + 1, MODE_COLD, 1'b1, 1'b0);
    slot_expect(n + 2, MODE_UPDATE, 1'b1, 1'b0);
    slot_expect(n + LANES + 2, MODE_UPDATE, 1'b1, 1'b0);
    slot_expect(n + LANES + 3, MODE_UPDATE, 1'b0, 1'b1);
  endtask

  // SAMPLES

  task automatic run_sample(input int n);
    while (!ul_in_tready) @(negedge clk);
    current = n;
    ul_in_tvalid = 1'b1;
    ul_in_tdata = 32'(n);
    @(negedge clk);
    ul_in_tvalid = 1'b0;
    @(negedge clk);
    while (!ul_in_tready) @(negedge clk);
  endtask

  task automatic run_until(input int last);
    while (slot < last) begin
      run_sample(slot + 1);
    end
  endtask

  task automatic expect_event(input int n, input logic [15:0] rollbacks, input logic [15:0] restarts,
                              input logic [15:0] cause, input logic [15:0] event_cause, input logic [15:0] status);
    reg_expect(n, ADDR_ROLLBACKS, rollbacks);
    reg_expect(n, ADDR_RESTARTS, restarts);
    reg_expect(n, ADDR_CAUSE, cause);
    reg_expect(n, ADDR_EVENT_CAUSE, event_cause);
    reg_expect(n, ADDR_EVENT_SAMPLE, 16'(n + 1));
    reg_expect(n, ADDR_IRQ, 16'h0001);
    reg_expect(n, ADDR_STATUS, status);
    reg_write(ADDR_CAUSE, 16'h07FF);
    reg_write(ADDR_IRQ, 16'h0001);
  endtask

  initial begin
    for (int n = 0; n < SAMPLES; n++) begin
      plan[n] = 11'd0;
    end

    // likelihood check alone, then the mismatch check alone
    plan[30] = 11'h001;
    plan[60] = 11'h008;

    // both, within the repeat window of the rollback at 60 and while the estimate is still held
    plan[65] = 11'h009;

    // at exactly REPEAT_WINDOW samples after a rollback the repeat rule no longer applies
    plan[100] = 11'h001;
    plan[100 + int'(WINDOW)] = 11'h008;

    // any other bit keeps the plain rollback
    plan[150] = 11'h002;
    plan[180] = 11'h401;
    plan[210] = 11'h011;

    // no valid checkpoint after a requested restart, the power window, and a
    // filter that is not yet running again
    plan[241] = 11'h001;
    plan[270] = 11'h021;
    plan[273] = 11'h001;

    // a requested restart in the slot that would have restored
    plan[290] = 11'h001;

    acc_valid = 1'b0;
    acc_write = 1'b0;
    acc_addr = '0;
    acc_wdata = '0;
    ul_in_tvalid = 1'b0;
    ul_in_tdata = '0;
    repeat (10) @(negedge clk);
    rst = 1'b0;
    repeat (10) @(negedge clk);

    reg_write(ADDR_REPEAT_WINDOW, WINDOW);
    reg_write(ADDR_CTRL, 16'h0003);

    run_until(30);
    expect_event(30, 16'd1, 16'd0, 16'h0001, 16'h0001, 16'h000C);
    run_until(32);
    reg_expect(32, ADDR_STATUS, 16'h000C);
    run_until(59);
    reg_expect(59, ADDR_STATUS, 16'h000A);
    run_until(60);
    expect_event(60, 16'd2, 16'd0, 16'h0008, 16'h0008, 16'h000C);
    run_until(65);
    expect_event(65, 16'd2, 16'd1, 16'h0049, 16'h0049, 16'h0001);
    run_until(100);
    expect_event(100, 16'd3, 16'd1, 16'h0001, 16'h0001, 16'h000C);
    run_until(100 + int'(WINDOW));
    expect_event(100 + int'(WINDOW), 16'd4, 16'd1, 16'h0008, 16'h0008, 16'h000C);
    run_until(150);
    expect_event(150, 16'd5, 16'd1, 16'h0002, 16'h0002, 16'h000C);
    run_until(180);
    expect_event(180, 16'd6, 16'd1, 16'h0401, 16'h0401, 16'h000C);
    run_until(210);
    expect_event(210, 16'd7, 16'd1, 16'h0011, 16'h0011, 16'h000C);
    run_until(239);
    reg_write(ADDR_CTRL, 16'h000B);
    run_until(241);
    expect_event(241, 16'd7, 16'd2, 16'h0001, 16'h0001, 16'h0001);
    run_until(270);
    expect_event(270, 16'd7, 16'd3, 16'h0021, 16'h0021, 16'h0001);
    run_until(273);
    expect_event(273, 16'd8, 16'd3, 16'h0001, 16'h0001, 16'h000C);
    run_until(290);
    expect_event(290, 16'd9, 16'd3, 16'h0001, 16'h0001, 16'h000C);
    reg_write(ADDR_CTRL, 16'h000B);
    run_until(SAMPLES - 1);

    // slots
    slot_expect(29, MODE_UPDATE, 1'b0, 1'b1);
    expect_reinit(30);
    slot_expect(61, MODE_RESTORE, 1'b1, 1'b0);
    slot_expect(62, MODE_REINIT, 1'b1, 1'b0);
    for (int n = 63; n <= 65; n++) begin
      slot_expect(n, MODE_UPDATE, 1'b1, 1'b0);
    end
    expect_cold(65);
    expect_reinit(100);
    expect_reinit(100 + int'(WINDOW));
    expect_restore_only(150);
    expect_restore_only(180);
    expect_restore_only(210);
    slot_expect(240, MODE_COLD, 1'b0, 1'b0);
    expect_cold(241);
    slot_expect(271, MODE_COLD, 1'b1, 1'b0);
    slot_expect(272, MODE_UPDATE, 1'b1, 1'b0);
    expect_restore_only(273);
    slot_expect(291, MODE_COLD, 1'b1, 1'b0);
    slot_expect(292, MODE_UPDATE, 1'b1, 1'b0);
    for (int n = 0; n < SAMPLES; n++) begin
      if (seen_mode[n] == MODE_REINIT && !(n == 32 || n == 62 || n == 102 || n == 102 + int'(WINDOW))) begin
        $display("MISMATCH slot %0d: re-init not planned", n);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("RESCUE PASS %0d checks", checks);
    end else begin
      $display("RESCUE FAIL %0d of %0d checks", errors, checks);
    end
    $finish;
  end

  initial begin
    #(64'd500_000_000);
    $display("RESCUE FAIL timeout");
    $finish;
  end

endmodule
