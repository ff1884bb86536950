// Sample controller: uplink acceptance, pairing, paired reads and the per-sample slot.
module pimc_sample_ctrl #(
  parameter int READ_WAIT = 8,    // cycles from the transfer to the paired reads
  parameter int IDLE_SLOT = 16    // transfer to tready high while disabled
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] ul_in_tdata,
  input  logic        ul_in_tvalid,
  output logic        ul_in_tready,
  input  logic        cfg_enable,
  input  logic        bist_busy,
  input  logic [7:0]  cfg_delay0,
  input  logic [7:0]  cfg_delay1,
  input  logic [15:0] wr_count0,
  input  logic [15:0] wr_count1,
  output logic        rd_req,
  output logic [15:0] rd_index0,
  output logic [15:0] rd_index1,
  input  logic        rd_done0,
  input  logic        rd_done1,
  input  logic [31:0] rd_data0,
  input  logic [31:0] rd_data1,
  input  logic        rd_missing0,
  input  logic        rd_missing1,
  input  logic        rd_overwritten0,
  input  logic        rd_overwritten1,
  output logic        basis_start,
  output logic [31:0] basis_x0,
  output logic [31:0] basis_x1,
  output logic        basis_zero,
  input  logic        basis_valid,
  output logic        eng_start,
  output logic [31:0] eng_d,
  output logic        eng_run_predictors,
  output logic        eng_run_weights,
  output logic        eng_ckpt_write,
  output logic        eng_basis_valid,
  output logic        eng_restore,
  output logic        eng_init_cold,
  output logic        eng_init_predictors,
  input  logic        eng_busy,
  input  logic        eng_done,
  output logic        out_take,
  output logic [31:0] out_d,
  output logic        out_zero_estimate,
  input  logic        out_full,
  output logic        sample_tick,
  input  logic [2:0]  slot_mode,
  input  logic        slot_run_weights,
  input  logic        slot_ckpt_write,
  input  logic        slot_zero,
  input  logic        decided,
  output logic        enable_start,
  output logic        take,               // transfer of an enabled slot
  output logic        read_done,
  output logic        read_missing,
  output logic        read_overwritten,
  output logic        slot_end,
  output logic [2:0]  slot_mode_taken,    // command of the slot in progress
  output logic        mon_sample,
  output logic [31:0] mon_d,
  output logic        mon_zero,
  output logic        mon_basis_valid,
  input  logic        mon_busy
);

  localparam logic [2:0] MODE_UPDATE  = 3'd0;
  localparam logic [2:0] MODE_FROZEN  = 3'd1;
  localparam logic [2:0] MODE_RESTORE = 3'd2;
  localparam logic [2:0] MODE_COLD    = 3'd3;
  localparam logic [2:0] MODE_REINIT  = 3'd4;
  localparam logic [2:0] MODE_OVERRUN = 3'd5;

  localparam int IDLE_BITS = $clog2(IDLE_SLOT);
  localparam int READ_BITS = $clog2(READ_WAIT);

  typedef enum logic [2:0] {
    S_OFF,
    S_INIT,
    S_IDLE,
    S_SLOT,
    S_DECIDE,
    S_SETTLE
  } state_t;

  state_t state;
  state_t state_next;

  logic enabled;
  logic ready_q;
  logic transfer;
  logic paired;
  logic [IDLE_BITS-1:0] idle_timer;

  assign enabled = cfg_enable && !bist_busy;

  // UPLINK TRANSFER
  // The reset synchroniser output is asserted asynchronously, so tready
  // falls with the reset pin and no sample is taken in reset.

  assign ul_in_tready = ready_q && !rst;
  assign transfer = ul_in_tvalid && ul_in_tready;
  assign take = transfer && (state == S_IDLE);

  assign out_take = transfer;
  assign out_d = ul_in_tdata;
  assign out_zero_estimate = (state != S_IDLE) || !paired || slot_zero;
  assign sample_tick = take;

  // SLOT FLAGS

  logic [2:0] mode;
  logic       command_pending;
  logic [READ_BITS-1:0] read_timer;
  logic       read_waiting;
  logic       read_issued;
  logic       done0_seen;
  logic       done1_seen;
  logic       read_reported;
  logic       basis_seen;
  logic       takes_basis;
  logic       recovery;
  logic       slot_complete;
  logic       settle_wait;

  assign takes_basis = (mode == MODE_UPDATE) || (mode == MODE_FROZEN) || (mode == MODE_RESTORE);
  assign recovery = (mode == MODE_OVERRUN) && read_done && !read_missing && !read_overwritten;
  assign slot_complete = read_reported && basis_seen && !command_pending && !eng_busy && !mon_busy
                         && !basis_start && !mon_sample && !eng_init_cold;
  assign slot_end = (state == S_SLOT) && slot_complete;

  // STATE

  always_comb begin
    state_next = state;
    case (state)
      S_OFF: begin
        if (enabled && !eng_busy) begin
          state_next = S_INIT;
        end
      end
      S_INIT: begin
        if (eng_done) begin
          state_next = enabled ? S_IDLE : S_OFF;
        end
      end
      S_IDLE: begin
        if (take) begin
          state_next = S_SLOT;
        end else if (!enabled) begin
          state_next = S_OFF;
        end
      end
      S_SLOT: begin
        if (slot_complete) begin
          state_next = S_DECIDE;
        end
      end
      S_DECIDE: begin
        if (decided) begin
          state_next = S_SETTLE;
        end
      end
      default: begin
        // S_SETTLE, and any unused code
        if (!settle_wait && !eng_busy) begin
          state_next = enabled ? S_IDLE : S_OFF;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_OFF;
    end else begin
      state <= state_next;
    end
  end

  // The commit reaches the engine in the first settle cycle, so its busy is
  // looked at from the second one on.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_wait <= 1'b0;
    end else begin
      settle_wait <= (state == S_DECIDE) && decided;
    end
  end

  // Ready is registered, low in the cycle after a transfer and high again
  // once the slot has been decided and the output stage is empty.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !transfer && !out_full
                 && (((state_next == S_IDLE) && (state != S_SLOT) && (state != S_DECIDE))
                     || ((state_next == S_OFF) && (state == S_OFF) && (idle_timer == '0)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_timer <= '0;
    end else if (transfer && (state == S_OFF)) begin
      idle_timer <= IDLE_BITS'(IDLE_SLOT - 2);
    end else if (idle_timer != '0) begin
      idle_timer <= idle_timer - 1'b1;
    end
  end

  assign enable_start = (state == S_OFF) && (state_next == S_INIT);

  // PAIRING

  logic [15:0] next_index0;
  logic [15:0] next_index1;
  logic        index_advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      paired <= 1'b0;
      next_index0 <= '0;
      next_index1 <= '0;
    end else if (state == S_OFF) begin
      paired <= 1'b0;
    end else if (take && !paired) begin
      paired <= 1'b1;
      next_index0 <= wr_count0 + 16'd1 - 16'(cfg_delay0);
      next_index1 <= wr_count1 + 16'd1 - 16'(cfg_delay1);
    end else if (index_advance) begin
      next_index0 <= next_index0 + 16'd1;
      next_index1 <= next_index1 + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      index_advance <= 1'b0;
    end else begin
      index_advance <= read_done;
    end
  end

  assign rd_index0 = next_index0;
  assign rd_index1 = next_index1;

  // SLOT CAPTURE

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_UPDATE;
      eng_d <= '0;
      eng_run_predictors <= 1'b0;
      eng_run_weights <= 1'b0;
      eng_ckpt_write <= 1'b0;
      mon_zero <= 1'b0;
    end else if (take) begin
      mode <= slot_mode;
      eng_d <= ul_in_tdata;
      eng_run_predictors <= (slot_mode == MODE_UPDATE);
      eng_run_weights <= (slot_mode == MODE_UPDATE) && slot_run_weights;
      eng_ckpt_write <= (slot_mode == MODE_UPDATE) && slot_ckpt_write;
      mon_zero <= out_zero_estimate;
    end
  end

  assign mon_d = eng_d;
  assign slot_mode_taken = mode;

  always_ff @(posedge clk) begin
    if (rst) begin
      mon_sample <= 1'b0;
    end else begin
      mon_sample <= take;
    end
  end

  // ENGINE COMMANDS

  always_ff @(posedge clk) begin
    if (rst) begin
      eng_start <= 1'b0;
      eng_restore <= 1'b0;
      eng_init_cold <= 1'b0;
      eng_init_predictors <= 1'b0;
      command_pending <= 1'b0;
    end else begin
      eng_start <= take && ((slot_mode == MODE_UPDATE) || (slot_mode == MODE_FROZEN));
      eng_restore <= take && (slot_mode == MODE_RESTORE);
      eng_init_cold <= (take && (slot_mode == MODE_COLD)) || ((state == S_SLOT) && recovery) || enable_start;
      eng_init_predictors <= take && (slot_mode == MODE_REINIT);

      if (take) begin
        command_pending <= (slot_mode != MODE_OVERRUN);
      end else if ((state == S_SLOT) && recovery) begin
        command_pending <= 1'b1;
      end else if (eng_done) begin
        command_pending <= 1'b0;
      end
    end
  end

  assign eng_basis_valid = basis_valid && (state == S_SLOT) && takes_basis;
  assign mon_basis_valid = basis_valid && (state == S_SLOT);

  // PAIRED READS
  // The reads wait a few cycles after the transfer, so that a downlink word
  // accepted just before it has reached the memory. The lines hold their
  // results after rd_done, so both are taken once the later one is seen.

  always_ff @(posedge clk) begin
    if (rst) begin
      read_timer <= '0;
      read_waiting <= 1'b0;
      read_issued <= 1'b0;
      rd_req <= 1'b0;
      done0_seen <= 1'b0;
      done1_seen <= 1'b0;
      read_reported <= 1'b0;
    end else begin
      rd_req <= 1'b0;
      if (take) begin
        read_timer <= READ_BITS'(READ_WAIT - 1);
        read_waiting <= 1'b1;
        read_issued <= 1'b0;
        done0_seen <= 1'b0;
        done1_seen <= 1'b0;
        read_reported <= 1'b0;
      end else begin
        if (read_waiting) begin
          if (read_timer == '0) begin
            read_waiting <= 1'b0;
            read_issued <= 1'b1;
            rd_req <= 1'b1;
          end else begin
            read_timer <= read_timer - 1'b1;
          end
        end
        if (read_issued && rd_done0) begin
          done0_seen <= 1'b1;
        end
        if (read_issued && rd_done1) begin
          done1_seen <= 1'b1;
        end
        if (read_done) begin
          read_reported <= 1'b1;
        end
      end
    end
  end

  assign read_done = (state == S_SLOT) && done0_seen && done1_seen && !read_reported;
  assign read_missing = rd_missing0 || rd_missing1;
  assign read_overwritten = rd_overwritten0 || rd_overwritten1;

  // BASIS

  always_ff @(posedge clk) begin
    if (rst) begin
      basis_start <= 1'b0;
      basis_x0 <= '0;
      basis_x1 <= '0;
      basis_zero <= 1'b0;
      basis_seen <= 1'b0;
    end else begin
      basis_start <= read_done;
      if (read_done) begin
        basis_x0 <= rd_data0;
        basis_x1 <= rd_data1;
        basis_zero <= read_missing || read_overwritten;
      end
      if (take) begin
        basis_seen <= 1'b0;
      end else if (mon_basis_valid) begin
        basis_seen <= 1'b1;
      end
    end
  end

endmodule
