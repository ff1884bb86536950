// Unit bench of the sample control: runs one model case on the core-domain datapath.
`timescale 1ps / 1ps

module tb_control #(
  parameter int LANES = 3
);

  localparam int MAX_WORDS = 4096;
  localparam int MAX_EVENTS = 512;

  // CLOCK AND RESET

  logic clk = 1'b0;
  logic rst = 1'b1;
  int unsigned cycle = 0;

  always #542 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CASE FILES

  string case_dir;
  int seed;
  logic [31:0] dl0_words [0:MAX_WORDS];
  logic [31:0] dl1_words [0:MAX_WORDS];
  logic [31:0] ul_in_words [0:MAX_WORDS];
  logic [31:0] ul_out_words [0:MAX_WORDS];
  logic [23:0] reg_writes [0:64];
  logic [63:0] scenario [0:MAX_EVENTS];

  // DEVICE UNDER TEST

  logic [31:0] ul_in_tdata;
  logic        ul_in_tvalid;
  logic        ul_in_tready;
  logic [31:0] ul_out_tdata;
  logic        ul_out_tvalid;
  logic        ul_out_tready;
  logic [31:0] dl_data [2];
  logic        dl_valid [2];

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

  logic [15:0] wr_count [2];
  logic        rd_req;
  logic [15:0] rd_index [2];
  logic        rd_done [2];
  logic [31:0] rd_data [2];
  logic        rd_missing [2];
  logic        rd_overwritten [2];
  logic        line_ready [2];
  logic        line_fail [2];

  for (genvar k = 0; k < 2; k++) begin : g_line
    pimc_align_line u_line (
      .clk            (clk),
      .rst            (rst),
      .test_en        (1'b0),
      .s_valid        (dl_valid[k]),
      .s_data         (dl_data[k]),
      .s_ready        (line_ready[k]),
      .discard        (1'b0),
      .wr_count       (wr_count[k]),
      .rd_req         (rd_req),
      .rd_index       (rd_index[k]),
      .rd_done        (rd_done[k]),
      .rd_data        (rd_data[k]),
      .rd_missing     (rd_missing[k]),
      .rd_overwritten (rd_overwritten[k]),
      .bist_en        (1'b0),
      .bist_rd        (1'b0),
      .bist_wr        (1'b0),
      .bist_addr      (8'd0),
      .bist_data      (1'b0),
      .bist_check     (1'b0),
      .bist_clear     (1'b0),
      .bist_fail      (line_fail[k])
    );
  end

  logic         basis_start;
  logic [31:0]  basis_x0;
  logic [31:0]  basis_x1;
  logic         basis_zero;
  logic         basis_valid;
  logic [107:0] basis_c;

  pimc_basis u_basis (
    .clk     (clk),
    .rst     (rst),
    .test_en (1'b0),
    .start   (basis_start),
    .x0      (basis_x0),
    .x1      (basis_x1),
    .zero    (basis_zero),
    .s0      (cfg_shift0),
    .s1      (cfg_shift1),
    .s2      (cfg_shift2),
    .valid   (basis_valid),
    .c       (basis_c)
  );

  logic        eng_start;
  logic [31:0] eng_d;
  logic        eng_run_predictors;
  logic        eng_run_weights;
  logic        eng_ckpt_write;
  logic        eng_basis_valid;
  logic        eng_commit;
  logic        eng_restore;
  logic        eng_init_cold;
  logic        eng_init_predictors;
  logic        eng_busy;
  logic        eng_done;
  logic [33:0] eng_estimate;
  logic [4:0]  eng_flags;
  logic [2*LANES-1:0] eng_bist_fail;

  pimc_engine #(.LANES(LANES)) u_engine (
    .clk              (clk),
    .rst              (rst),
    .test_en          (1'b0),
    .cfg_lambda_shift (cfg_lambda_shift),
    .cfg_init_energy  (cfg_init_energy),
    .cfg_gamma_min    (cfg_gamma_min),
    .start            (eng_start),
    .d                (eng_d),
    .run_predictors   (eng_run_predictors),
    .run_weights      (eng_run_weights),
    .ckpt_write       (eng_ckpt_write),
    .basis            (basis_c),
    .basis_valid      (eng_basis_valid),
    .commit           (eng_commit),
    .restore          (eng_restore),
    .init_cold        (eng_init_cold),
    .init_predictors  (eng_init_predictors),
    .busy             (eng_busy),
    .done             (eng_done),
    .estimate         (eng_estimate),
    .flags            (eng_flags),
    .bist_en          (1'b0),
    .bist_rd          (1'b0),
    .bist_wr          (1'b0),
    .bist_addr        (8'd0),
    .bist_data        (1'b0),
    .bist_check       (1'b0),
    .bist_clear       (1'b0),
    .bist_fail        (eng_bist_fail)
  );

  logic        out_take;
  logic [31:0] out_d;
  logic        out_zero_estimate;
  logic        out_full;

  pimc_output_stage u_output (
    .clk           (clk),
    .rst           (rst),
    .take          (out_take),
    .d             (out_d),
    .estimate      (eng_estimate),
    .zero_estimate (out_zero_estimate),
    .m_data        (ul_out_tdata),
    .m_valid       (ul_out_tvalid),
    .m_ready       (ul_out_tready),
    .full          (out_full)
  );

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
  logic        mon_busy;
  logic        clear_power;
  logic        inject_taken;
  logic [10:0] verdict_cause;
  logic        exc_low;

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
    .wr_count0           (wr_count[0]),
    .wr_count1           (wr_count[1]),
    .rd_req              (rd_req),
    .rd_index0           (rd_index[0]),
    .rd_index1           (rd_index[1]),
    .rd_done0            (rd_done[0]),
    .rd_done1            (rd_done[1]),
    .rd_data0            (rd_data[0]),
    .rd_data1            (rd_data[1]),
    .rd_missing0         (rd_missing[0]),
    .rd_missing1         (rd_missing[1]),
    .rd_overwritten0     (rd_overwritten[0]),
    .rd_overwritten1     (rd_overwritten[1]),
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
    .out_full            (out_full),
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
    .mon_busy            (mon_busy)
  );

  pimc_monitor u_monitor (
    .clk               (clk),
    .rst               (rst),
    .clear_all         (enable_start),
    .clear_power       (clear_power),
    .sample            (mon_sample),
    .sample_d          (mon_d),
    .sample_estimate   (eng_estimate),
    .sample_zero       (mon_zero),
    .basis_valid       (mon_basis_valid),
    .basis_c0          (basis_c[35:0]),
    .flags_valid       (eng_done),
    .flags             (eng_flags),
    .cfg_enable        (cfg_enable),
    .cfg_exc_threshold (cfg_exc_threshold),
    .cfg_power_limit   (cfg_power_limit),
    .inject_req        (inject_req),
    .inject_taken      (inject_taken),
    .busy              (mon_busy),
    .verdict_cause     (verdict_cause),
    .exc_low           (exc_low)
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
    .exc_low           (exc_low),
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

  // TRACE

  bit trace;
  int slot_number = -1;
  logic [35:0] traced_c0;

  always @(posedge clk) begin
    if (take) begin
      slot_number <= slot_number + 1;
    end
    if (basis_valid) begin
      traced_c0 <= basis_c[35:0];
    end
    if (trace && read_done) begin
      $display("  read %04h %04h count %04h %04h data %08h %08h", rd_index[0], rd_index[1], wr_count[0], wr_count[1],
               rd_data[0], rd_data[1]);
    end
    if (trace && basis_start) begin
      $display("  basis start %08h %08h zero %0b", basis_x0, basis_x1, basis_zero);
    end
    if (trace && slot_end) begin
      $display("slot %0d mode %0d c0 %09h zero %0b miss %0b over %0b estimate %09h verdict %03h exc %0b",
               slot_number, u_ctrl.mode, traced_c0, basis_zero, read_missing, read_overwritten,
               eng_estimate, verdict_cause, exc_low);
    end
  end

  // REGISTER ACCESS

  int errors = 0;

  // The bench drives on the falling edge, clear of the gated macro clocks.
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
    repeat (20) @(negedge clk);
  endtask

  // DOWNLINK

  int lead;
  int sent [2];
  int stop_at [2];
  int dl_count [2];

  task automatic send_word(input int k);
    if (sent[k] >= dl_count[k] || (stop_at[k] >= 0 && sent[k] >= stop_at[k])) begin
      return;
    end
    @(negedge clk);
    dl_valid[k] = 1'b1;
    dl_data[k] = (k == 0) ? dl0_words[sent[k] + 1] : dl1_words[sent[k] + 1];
    sent[k]++;
    @(negedge clk);
    dl_valid[k] = 1'b0;
  endtask

  function automatic bit may_send(input int k, input int target);
    return sent[k] < target && sent[k] < dl_count[k] && !(stop_at[k] >= 0 && sent[k] >= stop_at[k]);
  endfunction

  task automatic send_burst(input int count);
    for (int k = 0; k < 2; k++) begin
      int target = sent[k] + count;
      while (may_send(k, target)) begin
        for (int group = 0; group < 8 && may_send(k, target); group++) begin
          @(negedge clk);
          dl_valid[k] = 1'b1;
          dl_data[k] = (k == 0) ? dl0_words[sent[k] + 1] : dl1_words[sent[k] + 1];
          sent[k]++;
        end
        @(negedge clk);
        dl_valid[k] = 1'b0;
        repeat (2) @(negedge clk);
      end
    end
    repeat (32) @(negedge clk);
  endtask

  // UPLINK AND CHECKS

  int samples;
  int events;
  int out_index = 0;
  int hold_cycles = 0;
  int worst_update = 0;
  int current_transfer = 0;

  always @(posedge clk) begin
    if (ul_out_tvalid && ul_out_tready) begin
      if (out_index < samples && ul_out_tdata !== ul_out_words[out_index + 1]) begin
        if (errors < 10) begin
          $display("MISMATCH ul_out %0d: got %08h expected %08h", out_index, ul_out_tdata, ul_out_words[out_index + 1]);
        end
        errors++;
      end
      out_index <= out_index + 1;
    end
  end

  always @(posedge clk) begin
    if (hold_cycles > 0) begin
      ul_out_tready <= 1'b0;
      hold_cycles <= hold_cycles - 1;
    end else begin
      ul_out_tready <= 1'b1;
    end
  end

  initial begin
    logic [15:0] value;
    int phase;
    int start_cycle;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR given");
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({case_dir, "/dl0.hex"}, dl0_words);
    $readmemh({case_dir, "/dl1.hex"}, dl1_words);
    $readmemh({case_dir, "/ul_in.hex"}, ul_in_words);
    $readmemh({case_dir, "/ul_out.hex"}, ul_out_words);
    $readmemh({case_dir, "/regs.hex"}, reg_writes);
    $readmemh({case_dir, "/scenario.hex"}, scenario);
    samples = int'(ul_in_words[0]);
    events = int'(scenario[0]);
    dl_count[0] = int'(dl0_words[0]);
    dl_count[1] = int'(dl1_words[0]);

    acc_valid = 1'b0;
    acc_write = 1'b0;
    acc_addr = '0;
    acc_wdata = '0;
    ul_in_tvalid = 1'b0;
    ul_in_tdata = '0;
    dl_valid[0] = 1'b0;
    dl_valid[1] = 1'b0;
    dl_data[0] = '0;
    dl_data[1] = '0;
    sent[0] = 0;
    sent[1] = 0;
    stop_at[0] = -1;
    stop_at[1] = -1;
    lead = 0;

    repeat (20) @(negedge clk);
    rst = 1'b0;
    repeat (10) @(negedge clk);

    for (int e = 1; e <= events; e++) begin
      if (scenario[e][63:56] == 8'd0) begin
        lead = int'(scenario[e][31:0]);
      end else if (scenario[e][63:56] == 8'd2) begin
        stop_at[scenario[e][0]] = int'(scenario[e][31:8]);
      end
    end

    for (int r = 1; r <= int'(reg_writes[0]); r++) begin
      reg_access(1'b1, reg_writes[r][23:16], reg_writes[r][15:0], value);
    end
    for (int i = 0; i < lead; i++) begin
      send_word(0);
      send_word(1);
    end
    repeat (40) @(negedge clk);

    for (int n = 0; n < samples; n++) begin
      for (int e = 1; e <= events; e++) begin
        if (int'(scenario[e][55:32]) != n) begin
          continue;
        end
        if (scenario[e][63:56] == 8'd1) begin
          while (!ul_in_tready) @(negedge clk);
          reg_access(1'b1, scenario[e][23:16], scenario[e][15:0], value);
        end else if (scenario[e][63:56] == 8'd3) begin
          send_burst(int'(scenario[e][31:0]));
        end
      end

      while (!ul_in_tready) @(negedge clk);
      repeat ($urandom_range(0, 3)) @(negedge clk);
      ul_in_tvalid = 1'b1;
      ul_in_tdata = ul_in_words[n + 1];
      while (!ul_in_tready) @(negedge clk);
      @(negedge clk);
      start_cycle = cycle;
      ul_in_tvalid = 1'b0;

      for (int e = 1; e <= events; e++) begin
        if (scenario[e][63:56] == 8'd4 && int'(scenario[e][55:32]) == n) begin
          hold_cycles = int'(scenario[e][31:0]);
        end
      end

      phase = $urandom_range(1, 12);
      repeat (phase) @(negedge clk);
      if (sent[0] < lead + n + 1) send_word(0);
      if (sent[1] < lead + n + 1) send_word(1);

      while (!ul_in_tready) @(negedge clk);
      if (cycle - start_cycle > worst_update && cfg_enable) begin
        worst_update = cycle - start_cycle;
      end

      for (int e = 1; e <= events; e++) begin
        if (scenario[e][63:56] == 8'd5 && int'(scenario[e][55:32]) == n) begin
          reg_access(1'b0, scenario[e][31:24], 16'd0, value);
          if (value !== scenario[e][15:0]) begin
            $display("MISMATCH register %02h after sample %0d: got %04h expected %04h",
                     scenario[e][31:24], n, value, scenario[e][15:0]);
            errors++;
          end
        end
      end
    end

    repeat (50) @(negedge clk);
    if (out_index != samples) begin
      $display("MISMATCH %0d outputs for %0d samples", out_index, samples);
      errors++;
    end
    $display("longest slot %0d cycles", worst_update);
    if (errors == 0) begin
      $display("CONTROL PASS %s", case_dir);
    end else begin
      $display("CONTROL FAIL %s: %0d mismatches", case_dir, errors);
    end
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("CONTROL FAIL timeout");
    $finish;
  end

endmodule
