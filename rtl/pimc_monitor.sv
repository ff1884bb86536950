// Stability monitor: output power and excitation windows, check flags and inject.
module pimc_monitor (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear_all,          // cold start at enable
  input  logic        clear_power,        // rollback or cold start
  input  logic        sample,             // one slot's uplink sample and its output
  input  logic [31:0] sample_d,
  input  logic [33:0] sample_estimate,
  input  logic        sample_zero,
  input  logic        basis_valid,
  input  logic [35:0] basis_c0,
  input  logic        flags_valid,
  input  logic [4:0]  flags,
  input  logic        cfg_enable,
  input  logic [15:0] cfg_exc_threshold,
  input  logic [15:0] cfg_power_limit,
  input  logic        inject_req,
  input  logic        inject_taken,
  output logic        busy,
  output logic [10:0] verdict_cause,
  output logic        exc_low
);

  localparam int ACC_BITS = 22;
  localparam logic [6:0] WINDOW_FULL = 7'd64;

  // OUTPUT OF THE SAMPLE

  logic signed [15:0] d_i;
  logic signed [15:0] d_q;
  logic signed [16:0] estimate_i;
  logic signed [16:0] estimate_q;
  logic signed [17:0] diff_i;
  logic signed [17:0] diff_q;

  assign d_i = sample_d[15:0];
  assign d_q = sample_d[31:16];
  assign estimate_i = sample_zero ? 17'sd0 : sample_estimate[16:0];
  assign estimate_q = sample_zero ? 17'sd0 : sample_estimate[33:17];
  assign diff_i = 18'(d_i) - 18'(estimate_i);
  assign diff_q = 18'(d_q) - 18'(estimate_q);

  logic signed [15:0] out_sat_i;
  logic signed [15:0] out_sat_q;

  always_comb begin
    if (diff_i > 18'sd32767) begin
      out_sat_i = 16'sh7FFF;
    end else if (diff_i < -18'sd32768) begin
      out_sat_i = 16'sh8000;
    end else begin
      out_sat_i = diff_i[15:0];
    end
  end

  always_comb begin
    if (diff_q > 18'sd32767) begin
      out_sat_q = 16'sh7FFF;
    end else if (diff_q < -18'sd32768) begin
      out_sat_q = 16'sh8000;
    end else begin
      out_sat_q = diff_q[15:0];
    end
  end

  logic signed [17:0] in_i;
  logic signed [17:0] in_q;
  logic signed [17:0] out_i;
  logic signed [17:0] out_q;
  logic signed [17:0] c0_i;
  logic signed [17:0] c0_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_i <= '0;
      in_q <= '0;
      out_i <= '0;
      out_q <= '0;
    end else if (sample) begin
      in_i <= 18'(d_i);
      in_q <= 18'(d_q);
      out_i <= 18'(out_sat_i);
      out_q <= 18'(out_sat_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c0_i <= '0;
      c0_q <= '0;
    end else if (basis_valid) begin
      c0_i <= basis_c0[17:0];
      c0_q <= basis_c0[35:18];
    end
  end

  // JOB SEQUENCE
  // One multiplier serves both windows. The power job runs steps 0 to 13 and
  // the excitation job steps 0 to 6. A basis that arrives during the power
  // job waits for it.

  logic       power_job;
  logic       exc_job;
  logic       exc_pending;
  logic [3:0] step;
  logic       power_last;
  logic       exc_last;

  assign power_last = power_job && (step == 4'd13);
  assign exc_last = exc_job && (step == 4'd6);

  always_ff @(posedge clk) begin
    if (rst) begin
      power_job <= 1'b0;
      exc_job <= 1'b0;
      exc_pending <= 1'b0;
      step <= '0;
    end else begin
      if (sample) begin
        power_job <= 1'b1;
        step <= '0;
      end else if (power_last) begin
        power_job <= 1'b0;
      end else if (exc_last) begin
        exc_job <= 1'b0;
      end else if (!power_job && !exc_job && exc_pending) begin
        exc_job <= 1'b1;
        step <= '0;
      end else if (power_job || exc_job) begin
        step <= step + 4'd1;
      end

      if (basis_valid) begin
        exc_pending <= 1'b1;
      end else if (!power_job && !exc_job && !sample) begin
        exc_pending <= 1'b0;
      end
    end
  end

  assign busy = power_job || exc_job || exc_pending;

  // MULTIPLIER
  // Operands are registered, then three partial products over 6-bit slices
  // of the second operand, then their sum.

  logic signed [17:0] mul_a;
  logic signed [17:0] mul_b;
  logic signed [17:0] op_a;
  logic signed [17:0] op_b;
  logic signed [24:0] part_low;
  logic signed [24:0] part_middle;
  logic signed [23:0] part_high;
  logic signed [35:0] product;

  logic [ACC_BITS-1:0] acc_in;
  logic [ACC_BITS-1:0] acc_out;
  logic [ACC_BITS-1:0] acc_exc;

  always_comb begin
    mul_a = '0;
    mul_b = '0;
    if (power_job) begin
      case (step)
        4'd0: begin
          mul_a = in_i;
          mul_b = in_i;
        end
        4'd1: begin
          mul_a = in_q;
          mul_b = in_q;
        end
        4'd2: begin
          mul_a = out_i;
          mul_b = out_i;
        end
        4'd3: begin
          mul_a = out_q;
          mul_b = out_q;
        end
        4'd8: begin
          mul_a = {2'b00, acc_in[15:0]};
          mul_b = {2'b00, cfg_power_limit};
        end
        4'd9: begin
          mul_a = {12'd0, acc_in[21:16]};
          mul_b = {2'b00, cfg_power_limit};
        end
        default: ;
      endcase
    end else if (exc_job) begin
      case (step)
        4'd0: begin
          mul_a = c0_i;
          mul_b = c0_i;
        end
        4'd1: begin
          mul_a = c0_q;
          mul_b = c0_q;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_a <= '0;
      op_b <= '0;
      part_low <= '0;
      part_middle <= '0;
      part_high <= '0;
      product <= '0;
    end else begin
      op_a <= mul_a;
      op_b <= mul_b;
      part_low <= op_a * $signed({1'b0, op_b[5:0]});
      part_middle <= op_a * $signed({1'b0, op_b[11:6]});
      part_high <= op_a * $signed(op_b[17:12]);
      product <= (36'(part_high) <<< 12) + (36'(part_middle) <<< 6) + 36'(part_low);
    end
  end

  // MAGNITUDES

  logic [35:0] square_sum;
  logic [24:0] magnitude_sum;
  logic [15:0] magnitude;
  logic [15:0] mag_in;
  logic [15:0] mag_out;
  logic [15:0] mag_exc;

  assign magnitude_sum = 25'((37'(square_sum) + 37'(unsigned'(product))) >> 12);
  assign magnitude = (magnitude_sum > 25'd65535) ? 16'hFFFF : magnitude_sum[15:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      square_sum <= '0;
      mag_in <= '0;
      mag_out <= '0;
      mag_exc <= '0;
    end else if (power_job) begin
      case (step)
        4'd3: square_sum <= unsigned'(product);
        4'd4: mag_in <= magnitude;
        4'd5: square_sum <= unsigned'(product);
        4'd6: mag_out <= magnitude;
        default: ;
      endcase
    end else if (exc_job) begin
      case (step)
        4'd3: square_sum <= unsigned'(product);
        4'd4: mag_exc <= magnitude;
        default: ;
      endcase
    end
  end

  // WINDOWS

  logic [6:0] power_count;
  logic [6:0] exc_count;

  always_ff @(posedge clk) begin
    if (rst || clear_all || clear_power) begin
      acc_in <= '0;
      acc_out <= '0;
      power_count <= '0;
    end else if (power_job && (step == 4'd7)) begin
      acc_in <= acc_in - (acc_in >> 6) + ACC_BITS'(mag_in);
      acc_out <= acc_out - (acc_out >> 6) + ACC_BITS'(mag_out);
      if (power_count != WINDOW_FULL) begin
        power_count <= power_count + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_all) begin
      acc_exc <= '0;
      exc_count <= '0;
    end else if (exc_job && (step == 4'd5)) begin
      acc_exc <= acc_exc - (acc_exc >> 6) + ACC_BITS'(mag_exc);
      if (exc_count != WINDOW_FULL) begin
        exc_count <= exc_count + 7'd1;
      end
    end
  end

  // POWER RATIO

  // The limit is compared against acc_out << 8, whose low 8 bits are zero,
  // so the limit's own low 8 bits are not kept.
  logic [23:0] limit_low;         // product bits 31:8
  logic [29:0] limit_scaled;      // limit bits 37:8
  logic        power_trip;

  always_ff @(posedge clk) begin
    if (rst || clear_all || clear_power) begin
      limit_low <= '0;
      limit_scaled <= '0;
      power_trip <= 1'b0;
    end else if (power_job) begin
      case (step)
        4'd11: limit_low <= product[31:8];
        4'd12: limit_scaled <= (30'(product[21:0]) << 8) + 30'(limit_low);
        4'd13: power_trip <= (power_count == WINDOW_FULL) && (30'(acc_out) > limit_scaled);
        default: ;
      endcase
    end
  end

  // EXCITATION

  always_ff @(posedge clk) begin
    if (rst || clear_all) begin
      exc_low <= 1'b0;
    end else if (exc_job && (step == 4'd6)) begin
      exc_low <= (exc_count == WINDOW_FULL) && (acc_exc[21:6] < cfg_exc_threshold);
    end
  end

  // FLAGS AND INJECT

  logic [4:0] flags_held;
  logic       inject_pending;
  logic       inject_late;       // request in the verdict cycle

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_held <= '0;
    end else if (flags_valid) begin
      flags_held <= flags;
    end
  end

  // The verdict takes the pending inject one cycle before inject_taken arrives. A request in that cycle
  // was not seen by the verdict, so it stays pending for the next checked sample.
  always_ff @(posedge clk) begin
    if (rst || clear_all || !cfg_enable) begin
      inject_late <= 1'b0;
    end else begin
      inject_late <= inject_req;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_all || !cfg_enable) begin
      inject_pending <= 1'b0;
    end else if (inject_req) begin
      inject_pending <= 1'b1;
    end else if (inject_taken && !inject_late) begin
      inject_pending <= 1'b0;
    end
  end

  assign verdict_cause = {inject_pending, 4'd0, power_trip, flags_held};

endmodule
