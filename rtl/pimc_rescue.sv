// Rescue sequencer: chooses each slot's command, commits, rolls back and restarts cold.
module pimc_rescue #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_enable,
  input  logic        cfg_adapt,
  input  logic [7:0]  cfg_ckpt_interval,
  input  logic [15:0] cfg_repeat_window,
  input  logic        bist_busy,
  input  logic        restart_req,
  input  logic        enable_start,       // cold start at enable
  input  logic        take,               // uplink transfer of an enabled slot
  input  logic [2:0]  slot_mode_taken,
  input  logic        slot_ckpt_taken,
  input  logic        read_done,
  input  logic        read_missing,
  input  logic        read_overwritten,
  input  logic        slot_end,
  input  logic [10:0] verdict_cause,
  input  logic        exc_low,
  output logic [2:0]  slot_mode,          // command of the slot that the next transfer opens
  output logic        slot_run_weights,
  output logic        slot_ckpt_write,
  output logic        slot_zero,          // zero estimate for the next sample
  output logic        decided,
  output logic        eng_commit,
  output logic        inject_taken,
  output logic        clear_power,
  output logic        ev_rollback,
  output logic        ev_restart,
  output logic        ev_underrun,
  output logic [10:0] cause_set,
  output logic [2:0]  st_state,
  output logic        st_ckpt_valid
);

  localparam int TAPS = LANES + 1;
  localparam logic [2:0] FILL_FULL = 3'(TAPS);

  localparam logic [2:0] MODE_UPDATE  = 3'd0;
  localparam logic [2:0] MODE_FROZEN  = 3'd1;
  localparam logic [2:0] MODE_RESTORE = 3'd2;
  localparam logic [2:0] MODE_COLD    = 3'd3;
  localparam logic [2:0] MODE_REINIT  = 3'd4;
  localparam logic [2:0] MODE_OVERRUN = 3'd5;

  localparam logic [2:0] ST_DISABLED     = 3'd0;
  localparam logic [2:0] ST_INITIALISING = 3'd1;
  localparam logic [2:0] ST_RUNNING      = 3'd2;
  localparam logic [2:0] ST_FROZEN       = 3'd3;
  localparam logic [2:0] ST_RESTORING    = 3'd4;
  localparam logic [2:0] ST_BIST         = 3'd5;

  localparam int CAUSE_POWER      = 5;
  localparam int CAUSE_REPEAT     = 6;
  localparam int CAUSE_UNDERRUN   = 7;
  localparam int CAUSE_OVERRUN    = 8;
  localparam int CAUSE_EXCITATION = 9;

  // A rollback of a running filter for these causes alone is followed by a
  // predictor re-init.
  localparam logic [10:0] CAUSE_DRIFT = 11'h009;

  logic [2:0]  mode_next;
  logic        restart_pending;
  logic [2:0]  mode_now;
  logic        ckpt_write_now;
  logic [2:0]  fill_weights;
  logic [2:0]  fill_estimate;
  logic        ckpt_valid;
  logic [7:0]  ckpt_count;
  logic [15:0] repeat_count;
  logic        reinit_next;        // re-init after the restore slot
  logic [2:0]  state;
  logic        zero_next;
  logic        missing_now;
  logic        overwritten_now;
  logic        take_q;
  logic        restart_taken;

  // NEXT SLOT AS SEEN BY THE TRANSFER

  assign slot_mode = restart_pending ? MODE_COLD : mode_next;
  assign slot_run_weights = cfg_adapt && (fill_weights == FILL_FULL);
  assign slot_ckpt_write = (slot_mode == MODE_UPDATE) && (ckpt_count == 8'd0);
  assign slot_zero = zero_next;

  // DECISION TERMS

  logic        checked;
  logic [10:0] check_cause;
  logic        fail;
  logic        present;
  logic        recovered;
  logic        overrun_hold;
  logic        repeat_hit;
  logic        cold_fail;
  logic        drift_fail;
  logic [2:0]  fill_weights_new;
  logic [2:0]  fill_estimate_new;
  logic [2:0]  fill_weights_base;
  logic [2:0]  fill_estimate_base;
  logic        basis_entered;

  assign checked = (mode_now == MODE_UPDATE) && !overwritten_now;
  assign check_cause = checked ? verdict_cause : 11'd0;
  assign fail = (check_cause != 11'd0);
  assign present = !missing_now && !overwritten_now;
  assign recovered = (mode_now == MODE_OVERRUN) && present;
  assign overrun_hold = overwritten_now || ((mode_now == MODE_OVERRUN) && !recovered);
  assign repeat_hit = (repeat_count != 16'd0);
  assign cold_fail = check_cause[CAUSE_POWER] || !ckpt_valid || repeat_hit;
  assign drift_fail = ((check_cause & ~CAUSE_DRIFT) == 11'd0);

  assign basis_entered = (mode_now == MODE_UPDATE) || (mode_now == MODE_FROZEN) || (mode_now == MODE_RESTORE);
  assign fill_weights_base = (mode_now == MODE_RESTORE) ? 3'd0 : fill_weights;
  assign fill_estimate_base = (mode_now == MODE_RESTORE) ? 3'd0 : fill_estimate;

  always_comb begin
    if (!basis_entered) begin
      fill_weights_new = 3'd0;
      fill_estimate_new = 3'd0;
    end else begin
      fill_estimate_new = (fill_estimate_base == FILL_FULL) ? FILL_FULL : fill_estimate_base + 3'd1;
      if (!present) begin
        fill_weights_new = 3'd0;
      end else begin
        fill_weights_new = (fill_weights_base == FILL_FULL) ? FILL_FULL : fill_weights_base + 3'd1;
      end
    end
  end

  // SLOT STATE
  // The slot start is handled one cycle after the transfer, away from the
  // uplink input path. Only whether a pending restart was used is taken at
  // the transfer itself.

  always_ff @(posedge clk) begin
    if (rst || enable_start) begin
      take_q <= 1'b0;
      restart_taken <= 1'b0;
    end else begin
      take_q <= take;
      if (take) begin
        restart_taken <= restart_pending;
      end
    end
  end

  logic [7:0] ckpt_interval;

  assign ckpt_interval = (cfg_ckpt_interval == 8'd0) ? 8'd1 : cfg_ckpt_interval;

  always_ff @(posedge clk) begin
    if (rst || enable_start) begin
      mode_next <= MODE_UPDATE;
      mode_now <= MODE_UPDATE;
      ckpt_write_now <= 1'b0;
      fill_weights <= 3'd0;
      fill_estimate <= 3'd0;
      ckpt_valid <= 1'b0;
      ckpt_count <= 8'd0;
      repeat_count <= 16'd0;
      reinit_next <= 1'b0;
      state <= ST_INITIALISING;
      missing_now <= 1'b0;
      overwritten_now <= 1'b0;
    end else if (take_q) begin
      // slot start
      mode_now <= slot_mode_taken;
      ckpt_write_now <= slot_ckpt_taken;
      missing_now <= 1'b0;
      overwritten_now <= 1'b0;
      if (restart_taken) begin
        ckpt_valid <= 1'b0;
        ckpt_count <= 8'd0;
        repeat_count <= 16'd0;
        state <= ST_INITIALISING;
      end else begin
        if (repeat_count != 16'd0) begin
          repeat_count <= repeat_count - 16'd1;
        end
        if (slot_mode_taken == MODE_UPDATE) begin
          ckpt_count <= (ckpt_count + 8'd1 >= ckpt_interval) ? 8'd0 : ckpt_count + 8'd1;
        end
      end
    end else if (read_done) begin
      missing_now <= read_missing && !read_overwritten;
      overwritten_now <= read_overwritten;
    end else if (slot_end) begin
      // decision
      fill_weights <= fill_weights_new;
      fill_estimate <= fill_estimate_new;
      reinit_next <= 1'b0;
      if (overrun_hold) begin
        mode_next <= MODE_OVERRUN;
        state <= ST_INITIALISING;
      end else if (recovered) begin
        mode_next <= MODE_UPDATE;
        state <= ST_INITIALISING;
        ckpt_valid <= 1'b0;
        ckpt_count <= 8'd0;
        repeat_count <= 16'd0;
      end else if (fail && cold_fail) begin
        mode_next <= MODE_COLD;
        state <= ST_INITIALISING;
        ckpt_valid <= 1'b0;
        ckpt_count <= 8'd0;
        repeat_count <= 16'd0;
      end else if (fail) begin
        mode_next <= MODE_RESTORE;
        state <= ST_RESTORING;
        ckpt_count <= 8'd0;
        repeat_count <= cfg_repeat_window;
        reinit_next <= drift_fail && (state == ST_RUNNING);
      end else begin
        if (checked && ckpt_write_now) begin
          ckpt_valid <= 1'b1;
        end
        if (exc_low) begin
          mode_next <= MODE_FROZEN;
          state <= ST_FROZEN;
        end else if (state == ST_FROZEN) begin
          mode_next <= MODE_REINIT;
          state <= ST_INITIALISING;
        end else if (reinit_next && (mode_now == MODE_RESTORE)) begin
          mode_next <= MODE_REINIT;
        end else begin
          mode_next <= MODE_UPDATE;
          if (fill_estimate_new == FILL_FULL) begin
            state <= ST_RUNNING;
          end
        end
      end
    end
  end

  // A request that arrives in the cycle in which a pending one is used is
  // kept for the next slot.
  always_ff @(posedge clk) begin
    if (rst || enable_start) begin
      restart_pending <= 1'b0;
    end else if (restart_req && cfg_enable) begin
      restart_pending <= 1'b1;
    end else if (take_q && restart_taken) begin
      restart_pending <= 1'b0;
    end
  end

  // ZERO ESTIMATE FOR THE NEXT SAMPLE

  always_ff @(posedge clk) begin
    if (rst || enable_start) begin
      decided <= 1'b0;
      zero_next <= 1'b1;
    end else begin
      decided <= slot_end;
      if (slot_end) begin
        zero_next <= overrun_hold
                     || fail
                     || !((mode_now == MODE_UPDATE) || (mode_now == MODE_FROZEN))
                     || !present
                     || (fill_estimate_new != FILL_FULL);
      end
    end
  end

  // EVENTS AND CAUSES

  always_ff @(posedge clk) begin
    if (rst || enable_start) begin
      eng_commit <= 1'b0;
      inject_taken <= 1'b0;
      clear_power <= 1'b0;
      ev_rollback <= 1'b0;
      ev_restart <= 1'b0;
      ev_underrun <= 1'b0;
      cause_set <= 11'd0;
    end else begin
      eng_commit <= 1'b0;
      inject_taken <= 1'b0;
      clear_power <= 1'b0;
      ev_rollback <= 1'b0;
      ev_restart <= 1'b0;
      ev_underrun <= 1'b0;
      cause_set <= 11'd0;
      if (take_q) begin
        clear_power <= restart_taken || (slot_mode_taken == MODE_RESTORE) || (slot_mode_taken == MODE_COLD);
      end else if (read_done) begin
        if (read_overwritten) begin
          cause_set[CAUSE_OVERRUN] <= 1'b1;
        end else if (read_missing && (mode_now != MODE_OVERRUN)) begin
          ev_underrun <= 1'b1;
          cause_set[CAUSE_UNDERRUN] <= 1'b1;
        end
      end else if (slot_end && !overrun_hold) begin
        inject_taken <= checked;
        if (recovered) begin
          ev_restart <= 1'b1;
          cause_set[CAUSE_OVERRUN] <= 1'b1;
          clear_power <= 1'b1;
        end else if (fail) begin
          ev_rollback <= !cold_fail;
          ev_restart <= cold_fail;
          cause_set <= check_cause | (11'(repeat_hit) << CAUSE_REPEAT);
          clear_power <= 1'b1;
        end else begin
          eng_commit <= checked && ckpt_write_now;
          if (exc_low) begin
            cause_set[CAUSE_EXCITATION] <= 1'b1;
          end
        end
      end
    end
  end

  // STATUS

  assign st_state = bist_busy ? ST_BIST : (!cfg_enable ? ST_DISABLED : state);
  assign st_ckpt_valid = ckpt_valid;

endmodule
