// Engine sequencer: steps through the static program of each command.
module pimc_sequencer #(
  parameter int LANES = 4
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic       restore,
  input  logic       init_cold,
  input  logic       init_predictors,
  input  logic       run_predictors,
  input  logic       run_weights,
  input  logic       ckpt_write,
  input  logic       transition,         // a basis was taken since the last init or update
  output logic       running,
  output logic       done,
  output logic       accept,             // command taken this cycle
  output logic       accept_update,
  output logic       stage_run,
  output logic       weights_run,
  output logic       ckpt_run,

  // current program word
  output logic [3:0] lane_op,
  output logic [2:0] lane_vec,
  output logic [1:0] lane_slot,
  output logic       lane_first,
  output logic       lane_send,
  output logic       bc_valid,
  output logic [5:0] bc_reg,
  output logic       mul_valid,
  output logic [3:0] mul_mode,
  output logic [5:0] mul_a,
  output logic [5:0] mul_b,
  output logic [5:0] mul_d,
  output logic       mul_cls,
  output logic       add_valid,
  output logic       add_negb,
  output logic [1:0] add_off,
  output logic [1:0] add_cmp,
  output logic       add_energy,
  output logic [5:0] add_a,
  output logic [5:0] add_b,
  output logic [5:0] add_d,
  output logic       add_cls,
  output logic       rcp_valid,
  output logic [5:0] rcp_a,
  output logic [5:0] rcp_d,
  output logic       rcp_cls,
  output logic       nin_valid,
  output logic [1:0] nin_src,
  output logic [1:0] nin_stage,
  output logic [5:0] nin_d,
  output logic       nin_cls,
  output logic       est_valid,
  output logic [1:0] misc
);

  localparam logic [1:0] PROGRAM_UPDATE = 2'd0;
  localparam logic [1:0] PROGRAM_RESTORE = 2'd1;
  localparam logic [1:0] PROGRAM_COLD = 2'd2;
  localparam logic [1:0] PROGRAM_PREDICTORS = 2'd3;

  logic [1:0]  program_sel;
  logic [6:0]  pc;
  logic [1:0]  command_program;
  logic        command;
  logic [1:0]  rom_program;
  logic [6:0]  rom_pc;
  logic        last;

  // COMMAND
  assign command = start | restore | init_cold | init_predictors;
  assign accept = command && !running;
  assign accept_update = start && !running;

  always_comb begin
    if (start) begin
      command_program = PROGRAM_UPDATE;
    end else if (restore) begin
      command_program = PROGRAM_RESTORE;
    end else if (init_cold) begin
      command_program = PROGRAM_COLD;
    end else begin
      command_program = PROGRAM_PREDICTORS;
    end
  end

  assign rom_program = running ? program_sel : command_program;
  assign rom_pc = running ? pc : 7'd0;

  // PROGRAM ROM
  logic [3:0] r_lane_op;
  logic [2:0] r_lane_vec;
  logic [1:0] r_lane_slot;
  logic       r_lane_first;
  logic       r_lane_send;
  logic       r_bc_valid;
  logic [5:0] r_bc_reg;
  logic       r_mul_valid;
  logic [3:0] r_mul_mode;
  logic [5:0] r_mul_a;
  logic [5:0] r_mul_b;
  logic [5:0] r_mul_d;
  logic       r_mul_cls;
  logic       r_add_valid;
  logic       r_add_negb;
  logic [1:0] r_add_off;
  logic [1:0] r_add_cmp;
  logic       r_add_energy;
  logic [5:0] r_add_a;
  logic [5:0] r_add_b;
  logic [5:0] r_add_d;
  logic       r_add_cls;
  logic       r_rcp_valid;
  logic [5:0] r_rcp_a;
  logic [5:0] r_rcp_d;
  logic       r_rcp_cls;
  logic       r_nin_valid;
  logic [1:0] r_nin_src;
  logic [1:0] r_nin_stage;
  logic [5:0] r_nin_d;
  logic       r_nin_cls;
  logic       r_est_valid;
  logic [1:0] r_misc;
  logic       r_last;

  pimc_engine_program #(.LANES(LANES)) u_program (
    .program_sel (rom_program),
    .pc          (rom_pc),
    .lane_op     (r_lane_op),
    .lane_vec    (r_lane_vec),
    .lane_slot   (r_lane_slot),
    .lane_first  (r_lane_first),
    .lane_send   (r_lane_send),
    .bc_valid    (r_bc_valid),
    .bc_reg      (r_bc_reg),
    .mul_valid   (r_mul_valid),
    .mul_mode    (r_mul_mode),
    .mul_a       (r_mul_a),
    .mul_b       (r_mul_b),
    .mul_d       (r_mul_d),
    .mul_cls     (r_mul_cls),
    .add_valid   (r_add_valid),
    .add_negb    (r_add_negb),
    .add_off     (r_add_off),
    .add_cmp     (r_add_cmp),
    .add_energy  (r_add_energy),
    .add_a       (r_add_a),
    .add_b       (r_add_b),
    .add_d       (r_add_d),
    .add_cls     (r_add_cls),
    .rcp_valid   (r_rcp_valid),
    .rcp_a       (r_rcp_a),
    .rcp_d       (r_rcp_d),
    .rcp_cls     (r_rcp_cls),
    .nin_valid   (r_nin_valid),
    .nin_src     (r_nin_src),
    .nin_stage   (r_nin_stage),
    .nin_d       (r_nin_d),
    .nin_cls     (r_nin_cls),
    .est_valid   (r_est_valid),
    .misc        (r_misc),
    .last        (r_last)
  );

  // STEP
  logic load;
  logic stop;

  assign load = accept || (running && !last);
  assign stop = running && last;
  assign done = stop;

  always_ff @(posedge clk) begin
    if (rst) begin
      running     <= 1'b0;
      program_sel <= PROGRAM_UPDATE;
      pc          <= '0;
      stage_run   <= 1'b0;
      weights_run <= 1'b0;
      ckpt_run    <= 1'b0;
    end else if (accept) begin
      running     <= 1'b1;
      program_sel <= command_program;
      pc          <= 7'd1;
      stage_run   <= start && run_predictors && transition;
      weights_run <= start && run_weights;
      ckpt_run    <= start && ckpt_write;
    end else if (stop) begin
      running     <= 1'b0;
      stage_run   <= 1'b0;
      weights_run <= 1'b0;
      ckpt_run    <= 1'b0;
    end else if (running) begin
      pc <= pc + 7'd1;
    end
  end

  // PROGRAM WORD
  always_ff @(posedge clk) begin
    if (rst || !load) begin
      lane_op    <= '0;
      lane_vec   <= '0;
      lane_slot  <= '0;
      lane_first <= 1'b0;
      lane_send  <= 1'b0;
      bc_valid   <= 1'b0;
      bc_reg     <= '0;
      mul_valid  <= 1'b0;
      mul_mode   <= '0;
      mul_a      <= '0;
      mul_b      <= '0;
      mul_d      <= '0;
      mul_cls    <= 1'b0;
      add_valid  <= 1'b0;
      add_negb   <= 1'b0;
      add_off    <= '0;
      add_cmp    <= '0;
      add_energy <= 1'b0;
      add_a      <= '0;
      add_b      <= '0;
      add_d      <= '0;
      add_cls    <= 1'b0;
      rcp_valid  <= 1'b0;
      rcp_a      <= '0;
      rcp_d      <= '0;
      rcp_cls    <= 1'b0;
      nin_valid  <= 1'b0;
      nin_src    <= '0;
      nin_stage  <= '0;
      nin_d      <= '0;
      nin_cls    <= 1'b0;
      est_valid  <= 1'b0;
      misc       <= '0;
      last       <= 1'b0;
    end else begin
      lane_op    <= r_lane_op;
      lane_vec   <= r_lane_vec;
      lane_slot  <= r_lane_slot;
      lane_first <= r_lane_first;
      lane_send  <= r_lane_send;
      bc_valid   <= r_bc_valid;
      bc_reg     <= r_bc_reg;
      mul_valid  <= r_mul_valid;
      mul_mode   <= r_mul_mode;
      mul_a      <= r_mul_a;
      mul_b      <= r_mul_b;
      mul_d      <= r_mul_d;
      mul_cls    <= r_mul_cls;
      add_valid  <= r_add_valid;
      add_negb   <= r_add_negb;
      add_off    <= r_add_off;
      add_cmp    <= r_add_cmp;
      add_energy <= r_add_energy;
      add_a      <= r_add_a;
      add_b      <= r_add_b;
      add_d      <= r_add_d;
      add_cls    <= r_add_cls;
      rcp_valid  <= r_rcp_valid;
      rcp_a      <= r_rcp_a;
      rcp_d      <= r_rcp_d;
      rcp_cls    <= r_rcp_cls;
      nin_valid  <= r_nin_valid;
      nin_src    <= r_nin_src;
      nin_stage  <= r_nin_stage;
      nin_d      <= r_nin_d;
      nin_cls    <= r_nin_cls;
      est_valid  <= r_est_valid;
      misc       <= r_misc;
      last       <= r_last;
    end
  end

endmodule
