// Filter engine: sequential multichannel stabilised FTF over LANES lanes.
module pimc_engine #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,
  input  logic [3:0]           cfg_lambda_shift,
  input  logic [15:0]          cfg_init_energy,
  input  logic [15:0]          cfg_gamma_min,
  input  logic                 start,
  input  logic [31:0]          d,
  input  logic                 run_predictors,
  input  logic                 run_weights,
  input  logic                 ckpt_write,
  input  logic [107:0]         basis,
  input  logic                 basis_valid,
  input  logic                 commit,
  input  logic                 restore,
  input  logic                 init_cold,
  input  logic                 init_predictors,
  output logic                 busy,
  output logic                 done,
  output logic [33:0]          estimate,
  output logic [4:0]           flags,
  input  logic                 bist_en,
  input  logic                 bist_rd,
  input  logic                 bist_wr,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_check,
  input  logic                 bist_clear,
  output logic [2*LANES-1:0]   bist_fail
);

  localparam logic [1:0] MISC_TAKE = 2'd1;
  localparam logic [1:0] MISC_RESTORE = 2'd2;
  localparam logic [1:0] MISC_CLEAR = 2'd3;

  // SEQUENCER
  logic       running;
  logic       accept;
  logic       accept_update;
  logic       stage_run;
  logic       weights_run;
  logic       ckpt_run;
  logic       transition;
  logic [3:0] lane_op;
  logic [2:0] lane_vec;
  logic [1:0] lane_slot;
  logic       lane_first;
  logic       lane_send;
  logic       bc_valid;
  logic [5:0] bc_reg;
  logic       mul_valid;
  logic [3:0] mul_mode;
  logic [5:0] mul_a;
  logic [5:0] mul_b;
  logic [5:0] mul_d;
  logic       mul_cls;
  logic       add_valid;
  logic       add_negb;
  logic [1:0] add_off;
  logic [1:0] add_cmp;
  logic       add_energy;
  logic [5:0] add_a;
  logic [5:0] add_b;
  logic [5:0] add_d;
  logic       add_cls;
  logic       rcp_valid;
  logic [5:0] rcp_a;
  logic [5:0] rcp_d;
  logic       rcp_cls;
  logic       nin_valid;
  logic [1:0] nin_src;
  logic [1:0] nin_stage;
  logic [5:0] nin_d;
  logic       nin_cls;
  logic       est_valid;
  logic [1:0] misc;

  pimc_sequencer #(.LANES(LANES)) u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .start           (start),
    .restore         (restore),
    .init_cold       (init_cold),
    .init_predictors (init_predictors),
    .run_predictors  (run_predictors),
    .run_weights     (run_weights),
    .ckpt_write      (ckpt_write),
    .transition      (transition),
    .running         (running),
    .done            (done),
    .accept          (accept),
    .accept_update   (accept_update),
    .stage_run       (stage_run),
    .weights_run     (weights_run),
    .ckpt_run        (ckpt_run),
    .lane_op         (lane_op),
    .lane_vec        (lane_vec),
    .lane_slot       (lane_slot),
    .lane_first      (lane_first),
    .lane_send       (lane_send),
    .bc_valid        (bc_valid),
    .bc_reg          (bc_reg),
    .mul_valid       (mul_valid),
    .mul_mode        (mul_mode),
    .mul_a           (mul_a),
    .mul_b           (mul_b),
    .mul_d           (mul_d),
    .mul_cls         (mul_cls),
    .add_valid       (add_valid),
    .add_negb        (add_negb),
    .add_off         (add_off),
    .add_cmp         (add_cmp),
    .add_energy      (add_energy),
    .add_a           (add_a),
    .add_b           (add_b),
    .add_d           (add_d),
    .add_cls         (add_cls),
    .rcp_valid       (rcp_valid),
    .rcp_a           (rcp_a),
    .rcp_d           (rcp_d),
    .rcp_cls         (rcp_cls),
    .nin_valid       (nin_valid),
    .nin_src         (nin_src),
    .nin_stage       (nin_stage),
    .nin_d           (nin_d),
    .nin_cls         (nin_cls),
    .est_valid       (est_valid),
    .misc            (misc)
  );

  assign busy = running;

  // BANKS AND TRANSITION
  logic        live_bank;
  logic        ckpt_bank;
  logic        ckpt_pending;
  logic        gain_parity;
  logic        commit_now;
  logic [31:0] sample;

  assign commit_now = commit && !running && ckpt_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      live_bank    <= 1'b0;
      ckpt_bank    <= 1'b0;
      ckpt_pending <= 1'b0;
      gain_parity  <= 1'b0;
      transition   <= 1'b0;
      sample       <= '0;
    end else begin
      if (done) begin
        live_bank <= ~live_bank;
      end
      if (done && stage_run) begin
        gain_parity <= ~gain_parity;
      end
      if (done && ckpt_run) begin
        ckpt_pending <= 1'b1;
      end else if (commit_now || accept) begin
        ckpt_pending <= 1'b0;
      end
      if (commit_now) begin
        ckpt_bank <= ~ckpt_bank;
      end
      if (misc == MISC_TAKE) begin
        transition <= 1'b1;
      end else if (misc == MISC_CLEAR || accept_update) begin
        transition <= 1'b0;
      end
      if (accept_update) begin
        sample <= d;
      end
    end
  end

  // CLOCK GATES
  logic scalar_clk;
  logic ckpt_clk;
  logic [LANES-1:0] lane_clk;

  pimc_clock_gate u_scalar_gate (
    .clk     (clk),
    .enable  (running | accept | basis_valid | rst),
    .test_en (test_en),
    .gclk    (scalar_clk)
  );

  pimc_clock_gate u_ckpt_gate (
    .clk     (clk),
    .enable  (commit_now | rst),
    .test_en (test_en),
    .gclk    (ckpt_clk)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_lane_gate
    pimc_clock_gate u_gate (
      .clk     (clk),
      .enable  (running | bist_en | rst),
      .test_en (test_en),
      .gclk    (lane_clk[j])
    );
  end

  // REGRESSOR
  logic [36*LANES-1:0] lane_words;
  logic [107:0]        newest;
  logic [107:0]        oldest;

  pimc_regressor #(.LANES(LANES)) u_regressor (
    .clk         (scalar_clk),
    .ckpt_clk    (ckpt_clk),
    .rst         (rst),
    .basis       (basis),
    .basis_valid (basis_valid),
    .take        (misc == MISC_TAKE),
    .clear       (misc == MISC_CLEAR),
    .restore     (misc == MISC_RESTORE),
    .commit      (commit_now),
    .op          (lane_op),
    .vec         (lane_vec),
    .slot        (lane_slot),
    .lane_words  (lane_words),
    .newest      (newest),
    .oldest      (oldest)
  );

  // SCALAR UNIT
  logic [57*LANES-1:0] gather_re;
  logic [57*LANES-1:0] gather_im;
  logic [45:0]         broadcast;
  logic [3:0]          scalar_flags;

  pimc_scalar #(.LANES(LANES)) u_scalar (
    .clk              (scalar_clk),
    .ckpt_clk         (ckpt_clk),
    .rst              (rst),
    .test_en          (test_en),
    .cfg_lambda_shift (cfg_lambda_shift),
    .cfg_init_energy  (cfg_init_energy),
    .cfg_gamma_min    (cfg_gamma_min),
    .running          (running),
    .stage_run        (stage_run),
    .begin_update     (accept_update),
    .clear            (misc == MISC_CLEAR),
    .restore          (misc == MISC_RESTORE),
    .commit           (commit_now),
    .d                (sample),
    .bc_valid         (bc_valid),
    .bc_reg           (bc_reg),
    .mul_valid        (mul_valid),
    .mul_mode         (mul_mode),
    .mul_a            (mul_a),
    .mul_b            (mul_b),
    .mul_d            (mul_d),
    .mul_cls          (mul_cls),
    .add_valid        (add_valid),
    .add_negb         (add_negb),
    .add_off          (add_off),
    .add_cmp          (add_cmp),
    .add_energy       (add_energy),
    .add_a            (add_a),
    .add_b            (add_b),
    .add_d            (add_d),
    .add_cls          (add_cls),
    .rcp_valid        (rcp_valid),
    .rcp_a            (rcp_a),
    .rcp_d            (rcp_d),
    .rcp_cls          (rcp_cls),
    .nin_valid        (nin_valid),
    .nin_src          (nin_src),
    .nin_stage        (nin_stage),
    .nin_d            (nin_d),
    .nin_cls          (nin_cls),
    .est_valid        (est_valid),
    .gather_re        (gather_re),
    .gather_im        (gather_im),
    .newest           (newest),
    .oldest           (oldest),
    .broadcast        (broadcast),
    .estimate         (estimate),
    .flags            (scalar_flags)
  );

  // LANES
  logic [64*LANES-1:0] neighbour;                 // lane j's slot 3 to lane j + 1
  logic [LANES-1:0]    lane_overflow;
  logic                overflow_seen;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [45:0] lane_broadcast;

    // second broadcast register, one per lane
    always_ff @(posedge lane_clk[j]) begin
      if (rst) begin
        lane_broadcast <= '0;
      end else begin
        lane_broadcast <= broadcast;
      end
    end

    pimc_lane #(.LANES(LANES), .INDEX(j)) u_lane (
      .clk            (lane_clk[j]),
      .rst            (rst),
      .test_en        (test_en),
      .op             (lane_op),
      .vec            (lane_vec),
      .slot           (lane_slot),
      .first          (lane_first),
      .send           (lane_send),
      .stage_run      (stage_run),
      .weights_run    (weights_run),
      .ckpt_run       (ckpt_run),
      .live_bank      (live_bank),
      .ckpt_bank      (ckpt_bank),
      .gain_parity    (gain_parity),
      .window_word    (lane_words[36*j +: 36]),
      .broadcast      (lane_broadcast),
      .neighbour_in   (neighbour[64*j +: 64]),
      .neighbour_out  (neighbour[64*(j+1) % (64*LANES) +: 64]),
      .gather_re      (gather_re[57*j +: 57]),
      .gather_im      (gather_im[57*j +: 57]),
      .overflow       (lane_overflow[j]),
      .bist_en        (bist_en),
      .bist_rd        (bist_rd),
      .bist_wr        (bist_wr),
      .bist_addr      (bist_addr),
      .bist_data      (bist_data),
      .bist_check     (bist_check),
      .bist_clear     (bist_clear),
      .bist_fail_live (bist_fail[2*j]),
      .bist_fail_ckpt (bist_fail[2*j+1])
    );
  end

  always_ff @(posedge clk) begin
    if (rst || accept_update) begin
      overflow_seen <= 1'b0;
    end else if (|lane_overflow) begin
      overflow_seen <= 1'b1;
    end
  end

  assign flags = {overflow_seen, scalar_flags};

endmodule
