// Uplink passive-intermodulation canceller, top level.
module pimc #(
  parameter int LANES = 3
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        clk_scan,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [31:0] dl0_tdata,
  input  logic        dl0_tvalid,
  output logic        dl0_tready,
  input  logic [31:0] dl1_tdata,
  input  logic        dl1_tvalid,
  output logic        dl1_tready,
  input  logic [31:0] ul_in_tdata,
  input  logic        ul_in_tvalid,
  output logic        ul_in_tready,
  output logic [31:0] ul_out_tdata,
  output logic        ul_out_tvalid,
  input  logic        ul_out_tready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        irq_divergence
);

  // CLOCK ROOTS
  logic core_clk;
  logic ring_clk;

  pimc_clock_mux u_core_clock_mux (
    .clk_func  (clk_core),
    .clk_test  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  pimc_clock_mux u_ring_clock_mux (
    .clk_func  (clk_ring),
    .clk_test  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (ring_clk)
  );

  // RESETS
  logic core_rst;
  logic ring_rst;

  pimc_reset_sync #(.STAGES(3)) u_core_reset (
    .clk       (core_clk),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  pimc_reset_sync #(.STAGES(3)) u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // REGISTER RING AND CROSSING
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
  logic        irq_core;

  pimc_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst            (ring_rst),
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
    .core_rst       (core_rst),
    .irq_core       (irq_core),
    .irq_divergence (irq_divergence)
  );

  pimc_ring_cdc u_ring_cdc (
    .clk        (core_clk),
    .rst        (core_rst),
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

  // REGISTER FILE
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
  logic        bist_busy;
  logic        bist_done;
  logic        bist_pass;
  logic [9:0]  bist_result;

  pimc_regfile u_regfile (
    .clk               (core_clk),
    .rst               (core_rst),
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
    .bist_fail         (bist_result),
    .irq_line          (irq_core)
  );

  // MEMORY BIST
  logic       bist_en;
  logic       bist_rd;
  logic       bist_wr;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_check;
  logic       bist_clear;
  logic [9:0] macro_fail;    // 0, 1 alignment lines, 2 + 2j lane j live, 3 + 2j lane j checkpoint

  pimc_mbist u_mbist (
    .clk        (core_clk),
    .rst        (core_rst),
    .test_en    (scan_en),
    .start      (bist_start),
    .bist_en    (bist_en),
    .bist_rd    (bist_rd),
    .bist_wr    (bist_wr),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .macro_fail (macro_fail),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_pass  (bist_pass),
    .bist_fail  (bist_result)
  );

  // DOWNLINK CARRIERS
  logic [31:0] dl0_data;
  logic        dl0_valid;
  logic        dl0_ready;
  logic [31:0] dl1_data;
  logic        dl1_valid;
  logic        dl1_ready;
  logic [15:0] line0_count;
  logic [15:0] line1_count;
  logic        line0_rd_req;
  logic        line1_rd_req;
  logic [15:0] line0_rd_index;
  logic [15:0] line1_rd_index;
  logic        line0_rd_done;
  logic        line1_rd_done;
  logic [31:0] line0_rd_data;
  logic [31:0] line1_rd_data;
  logic        line0_missing;
  logic        line1_missing;
  logic        line0_overwritten;
  logic        line1_overwritten;

  // The alignment lines write every beat, so the inputs need no skid register.
  pimc_stream_in #(.SKID(1'b0)) u_dl0_in (
    .clk      (core_clk),
    .rst      (core_rst),
    .s_tdata  (dl0_tdata),
    .s_tvalid (dl0_tvalid),
    .s_tready (dl0_tready),
    .m_data   (dl0_data),
    .m_valid  (dl0_valid),
    .m_ready  (dl0_ready)
  );

  pimc_stream_in #(.SKID(1'b0)) u_dl1_in (
    .clk      (core_clk),
    .rst      (core_rst),
    .s_tdata  (dl1_tdata),
    .s_tvalid (dl1_tvalid),
    .s_tready (dl1_tready),
    .m_data   (dl1_data),
    .m_valid  (dl1_valid),
    .m_ready  (dl1_ready)
  );

  pimc_align_line u_line0 (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_en        (scan_en),
    .s_valid        (dl0_valid),
    .s_data         (dl0_data),
    .s_ready        (dl0_ready),
    .discard        (bist_busy),
    .wr_count       (line0_count),
    .rd_req         (line0_rd_req),
    .rd_index       (line0_rd_index),
    .rd_done        (line0_rd_done),
    .rd_data        (line0_rd_data),
    .rd_missing     (line0_missing),
    .rd_overwritten (line0_overwritten),
    .bist_en        (bist_en),
    .bist_rd        (bist_rd),
    .bist_wr        (bist_wr),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .bist_fail      (macro_fail[0])
  );

  pimc_align_line u_line1 (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_en        (scan_en),
    .s_valid        (dl1_valid),
    .s_data         (dl1_data),
    .s_ready        (dl1_ready),
    .discard        (bist_busy),
    .wr_count       (line1_count),
    .rd_req         (line1_rd_req),
    .rd_index       (line1_rd_index),
    .rd_done        (line1_rd_done),
    .rd_data        (line1_rd_data),
    .rd_missing     (line1_missing),
    .rd_overwritten (line1_overwritten),
    .bist_en        (bist_en),
    .bist_rd        (bist_rd),
    .bist_wr        (bist_wr),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .bist_fail      (macro_fail[1])
  );

  // SAMPLE CONTROL
  logic         basis_start;
  logic [31:0]  basis_x0;
  logic [31:0]  basis_x1;
  logic         basis_zero;
  logic         basis_valid;
  logic [107:0] basis;
  logic         eng_start;
  logic [31:0]  eng_d;
  logic         eng_run_predictors;
  logic         eng_run_weights;
  logic         eng_ckpt_write;
  logic         eng_basis_valid;
  logic         eng_commit;
  logic         eng_restore;
  logic         eng_init_cold;
  logic         eng_init_predictors;
  logic         eng_busy;
  logic         eng_done;
  logic [33:0]  eng_estimate;
  logic [4:0]   eng_flags;
  logic         out_take;
  logic [31:0]  out_d;
  logic         out_zero_estimate;
  logic         out_full;
  logic         line_rd_req;
  logic [2:0]   slot_mode;
  logic         slot_run_weights;
  logic         slot_ckpt_write;
  logic         slot_zero;
  logic         decided;
  logic         enable_start;
  logic         take;
  logic         read_done;
  logic         read_missing;
  logic         read_overwritten;
  logic         slot_end;
  logic [2:0]   slot_mode_taken;
  logic         mon_sample;
  logic [31:0]  mon_d;
  logic         mon_zero;
  logic         mon_basis_valid;
  logic         mon_busy;
  logic         clear_power;
  logic         inject_taken;
  logic [10:0]  verdict_cause;
  logic         exc_low;

  assign line0_rd_req = line_rd_req;
  assign line1_rd_req = line_rd_req;

  pimc_sample_ctrl u_sample_ctrl (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .ul_in_tdata         (ul_in_tdata),
    .ul_in_tvalid        (ul_in_tvalid),
    .ul_in_tready        (ul_in_tready),
    .cfg_enable          (cfg_enable),
    .bist_busy           (bist_busy),
    .cfg_delay0          (cfg_delay0),
    .cfg_delay1          (cfg_delay1),
    .wr_count0           (line0_count),
    .wr_count1           (line1_count),
    .rd_req              (line_rd_req),
    .rd_index0           (line0_rd_index),
    .rd_index1           (line1_rd_index),
    .rd_done0            (line0_rd_done),
    .rd_done1            (line1_rd_done),
    .rd_data0            (line0_rd_data),
    .rd_data1            (line1_rd_data),
    .rd_missing0         (line0_missing),
    .rd_missing1         (line1_missing),
    .rd_overwritten0     (line0_overwritten),
    .rd_overwritten1     (line1_overwritten),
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

  // BASIS GENERATOR
  pimc_basis u_basis (
    .clk     (core_clk),
    .rst     (core_rst),
    .test_en (scan_en),
    .start   (basis_start),
    .x0      (basis_x0),
    .x1      (basis_x1),
    .zero    (basis_zero),
    .s0      (cfg_shift0),
    .s1      (cfg_shift1),
    .s2      (cfg_shift2),
    .valid   (basis_valid),
    .c       (basis)
  );

  // FILTER ENGINE
  logic [2*LANES-1:0] engine_bist_fail;

  pimc_engine #(.LANES(LANES)) u_engine (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_en          (scan_en),
    .cfg_lambda_shift (cfg_lambda_shift),
    .cfg_init_energy  (cfg_init_energy),
    .cfg_gamma_min    (cfg_gamma_min),
    .start            (eng_start),
    .d                (eng_d),
    .run_predictors   (eng_run_predictors),
    .run_weights      (eng_run_weights),
    .ckpt_write       (eng_ckpt_write),
    .basis            (basis),
    .basis_valid      (eng_basis_valid),
    .commit           (eng_commit),
    .restore          (eng_restore),
    .init_cold        (eng_init_cold),
    .init_predictors  (eng_init_predictors),
    .busy             (eng_busy),
    .done             (eng_done),
    .estimate         (eng_estimate),
    .flags            (eng_flags),
    .bist_en          (bist_en),
    .bist_rd          (bist_rd),
    .bist_wr          (bist_wr),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_clear       (bist_clear),
    .bist_fail        (engine_bist_fail)
  );

  // BIST_FAIL has room for four lanes. With three the bits of lane 3 read 0,
  // and five lanes would need a wider register.
  assign macro_fail[9:2] = 8'(engine_bist_fail);

  // STABILITY MONITOR
  pimc_monitor u_monitor (
    .clk               (core_clk),
    .rst               (core_rst),
    .clear_all         (enable_start),
    .clear_power       (clear_power),
    .sample            (mon_sample),
    .sample_d          (mon_d),
    .sample_estimate   (eng_estimate),
    .sample_zero       (mon_zero),
    .basis_valid       (mon_basis_valid),
    .basis_c0          (basis[35:0]),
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

  // RESCUE SEQUENCER
  pimc_rescue #(.LANES(LANES)) u_rescue (
    .clk               (core_clk),
    .rst               (core_rst),
    .cfg_enable        (cfg_enable),
    .cfg_adapt         (cfg_adapt),
    .cfg_ckpt_interval (cfg_ckpt_interval),
    .cfg_repeat_window (cfg_repeat_window),
    .bist_busy         (bist_busy),
    .restart_req       (restart_req),
    .enable_start      (enable_start),
    .take              (take),
    .read_done         (read_done),
    .read_missing      (read_missing),
    .read_overwritten  (read_overwritten),
    .slot_end          (slot_end),
    .slot_mode_taken   (slot_mode_taken),
    .slot_ckpt_taken   (eng_ckpt_write),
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

  // OUTPUT STAGE
  pimc_output_stage u_output (
    .clk           (core_clk),
    .rst           (core_rst),
    .take          (out_take),
    .d             (out_d),
    .estimate      (eng_estimate),
    .zero_estimate (out_zero_estimate),
    .m_data        (ul_out_tdata),
    .m_valid       (ul_out_tvalid),
    .m_ready       (ul_out_tready),
    .full          (out_full)
  );

  // SCAN
  // The chains are stitched in layout; the RTL only holds the ports.
  assign scan_out = '0;

endmodule
