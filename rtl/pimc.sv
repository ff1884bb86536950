// Uplink passive-intermodulation canceller, top level.
module pimc #(
  parameter int LANES = 4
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
    .irq               (irq_core)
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
    .allow    (1'b1),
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
    .allow    (1'b1),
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

  // UPLINK
  logic [31:0] ul_data;
  logic        ul_valid;
  logic        ul_allow;
  logic        output_full;

  // One sample at a time, taken at once by the update, so no skid register.
  pimc_stream_in #(.SKID(1'b0), .SINGLE(1'b1)) u_ul_in (
    .clk      (core_clk),
    .rst      (core_rst),
    .allow    (ul_allow),
    .s_tdata  (ul_in_tdata),
    .s_tvalid (ul_in_tvalid),
    .s_tready (ul_in_tready),
    .m_data   (ul_data),
    .m_valid  (ul_valid),
    .m_ready  (1'b1)
  );

  pimc_output_stage u_output (
    .clk           (core_clk),
    .rst           (core_rst),
    .take          (ul_valid),
    .d             (ul_data),
    .estimate      (34'd0),
    .zero_estimate (1'b1),
    .m_data        (ul_out_tdata),
    .m_valid       (ul_out_tvalid),
    .m_ready       (ul_out_tready),
    .full          (output_full)
  );

  assign ul_allow = ~ul_valid & ~output_full;

  // FILTER NOT YET CONNECTED
  assign line0_rd_req   = 1'b0;
  assign line1_rd_req   = 1'b0;
  assign line0_rd_index = '0;
  assign line1_rd_index = '0;
  assign macro_fail[9:2] = '0;
  assign st_state       = bist_busy ? 3'd5 : 3'd0;
  assign st_ckpt_valid  = 1'b0;
  assign sample_tick    = ul_valid & cfg_enable;
  assign ev_rollback    = 1'b0;
  assign ev_restart     = 1'b0;
  assign ev_underrun    = 1'b0;
  assign cause_set      = '0;

  // SCAN
  // The chains are stitched in layout; the RTL only holds the ports.
  assign scan_out = '0;

endmodule
