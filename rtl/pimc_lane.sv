// One multiply-accumulate lane with its slice of the predictors, weights and gain.
module pimc_lane #(
  parameter int LANES = 4,
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  // operation, valid in its issue cycle
  input  logic [3:0]  op,
  input  logic [2:0]  vec,
  input  logic [1:0]  slot,
  input  logic        first,
  input  logic        send,
  input  logic        stage_run,
  input  logic        weights_run,
  input  logic        ckpt_run,
  input  logic        live_bank,       // bank holding state n-1
  input  logic        ckpt_bank,       // bank holding the checked state
  input  logic        gain_parity,     // gain bank holding the last stage's gain

  // operands, valid the cycle after issue
  input  logic [35:0] window_word,
  input  logic [45:0] broadcast,       // {exp, im, re} at 18 bits, registered for this lane
  input  logic [63:0] neighbour_in,    // gain word of slot 3 in lane INDEX-1
  output logic [63:0] neighbour_out,

  // gather
  output logic [56:0] gather_re,
  output logic [56:0] gather_im,
  output logic        overflow,        // saturation in a running operation

  input  logic        bist_en,
  input  logic        bist_rd,
  input  logic        bist_wr,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        bist_fail_live,
  output logic        bist_fail_ckpt
);

  localparam int TAPS = LANES + 1;
  localparam int LENGTH = 3 * TAPS;
  localparam int LAST = LENGTH - 1;
  localparam bit HOLDS_LAST = (LAST / 4) == INDEX;

  localparam logic [3:0] OP_FDOT = 4'd1;
  localparam logic [3:0] OP_BDOT = 4'd2;
  localparam logic [3:0] OP_EDOT = 4'd3;
  localparam logic [3:0] OP_EXTG = 4'd4;
  localparam logic [3:0] OP_FUPD = 4'd5;
  localparam logic [3:0] OP_GUPD = 4'd6;
  localparam logic [3:0] OP_BUPD = 4'd7;
  localparam logic [3:0] OP_WUPD = 4'd8;
  localparam logic [3:0] OP_RCOPY = 4'd10;
  localparam logic [3:0] OP_RGAIN = 4'd11;
  localparam logic [3:0] OP_ZERO = 4'd12;
  localparam logic [3:0] OP_MCOPY = 4'd13;
  localparam logic [3:0] OP_GCLEAR = 4'd14;

  // GAIN FLOPS
  // Two banks alternate by stage: stage 1 writes bank gain_parity, stages 0
  // and 2 the other one, and each stage reads the bank the stage before wrote.
  logic [63:0] gain [2][4];              // bank, slot

  // STAGE 0: ISSUE AND MEMORY READ
  logic        reads_live;
  logic        reads_ckpt;
  logic [1:0]  stage;
  logic        live_rd_en;
  logic [5:0]  live_rd_addr;
  logic [63:0] live_rd_data;
  logic        ckpt_rd_en;
  logic [5:0]  ckpt_rd_addr;
  logic [63:0] ckpt_rd_data;

  assign stage = (vec < 3'd3) ? vec[1:0] : ((vec < 3'd6) ? 2'(vec - 3'd3) : 2'd2);

  always_comb begin
    case (op)
      OP_FDOT, OP_BDOT, OP_EDOT, OP_EXTG, OP_FUPD, OP_GUPD, OP_BUPD, OP_WUPD, OP_MCOPY: reads_live = 1'b1;
      default: reads_live = 1'b0;
    endcase
  end

  assign reads_ckpt = (op == OP_RCOPY) || (op == OP_RGAIN);
  assign live_rd_en = reads_live;
  assign live_rd_addr = {(op == OP_EDOT) ? ~live_bank : live_bank, vec, slot};
  assign ckpt_rd_en = reads_ckpt;
  assign ckpt_rd_addr = {ckpt_bank, vec, slot};

  logic [3:0]  op1;
  logic [1:0]  stage1;
  logic [2:0]  vec1;
  logic [1:0]  slot1;
  logic        first1;
  logic        send1;
  logic        live_bank1;

  always_ff @(posedge clk) begin
    if (rst) begin
      op1        <= '0;
      stage1     <= '0;
      vec1       <= '0;
      slot1      <= '0;
      first1     <= 1'b0;
      send1      <= 1'b0;
      live_bank1 <= 1'b0;
    end else begin
      op1        <= op;
      stage1     <= stage;
      vec1       <= vec;
      slot1      <= slot;
      first1     <= first;
      send1      <= send;
      live_bank1 <= live_bank;
    end
  end

  // STAGE 1: OPERAND SELECT
  logic               write_bank1;
  logic               read_bank1;
  logic               final_bank;
  logic [63:0]        operand_a;
  logic [63:0]        operand_c;
  logic signed [17:0] operand_b_re;
  logic signed [17:0] operand_b_im;
  logic               use_broadcast;
  logic               is_dot1;
  logic               running1;
  logic [63:0]        shifted_gain;
  logic signed [9:0]  broadcast_exp;
  logic signed [11:0] shift_wide;
  logic [63:0]        c_fixed;
  logic               c_fixed_over;

  assign write_bank1 = gain_parity ^ (stage1 != 2'd1);
  assign read_bank1 = gain_parity ^ (stage1 == 2'd1);
  assign final_bank = stage_run ? ~gain_parity : gain_parity;
  assign broadcast_exp = broadcast[45:36];
  assign is_dot1 = (op1 == OP_FDOT) || (op1 == OP_BDOT) || (op1 == OP_EDOT);

  always_comb begin
    case (op1)
      OP_EXTG, OP_GUPD, OP_FUPD, OP_BUPD: running1 = stage_run;
      OP_WUPD: running1 = weights_run;
      default: running1 = 1'b0;
    endcase
  end

  // Slot 0 of the gain update takes its shifted word from the previous lane;
  // lane 0 takes c, the first element of the extended gain.
  always_comb begin
    if (slot1 != 2'd0) begin
      shifted_gain = gain[write_bank1][slot1 - 2'd1];
    end else if (INDEX == 0) begin
      shifted_gain = c_fixed;
    end else begin
      shifted_gain = neighbour_in;
    end
  end

  assign neighbour_out = gain[write_bank1][3];

  always_comb begin
    operand_a = live_rd_data;
    operand_c = live_rd_data;
    use_broadcast = 1'b0;
    case (op1)
      OP_EXTG: begin
        operand_c = gain[read_bank1][slot1];
        use_broadcast = 1'b1;
      end
      OP_FUPD: begin
        operand_a = gain[read_bank1][slot1];
        use_broadcast = stage_run;
      end
      OP_GUPD: begin
        operand_c = shifted_gain;
        use_broadcast = 1'b1;
      end
      OP_BUPD: begin
        operand_a = gain[write_bank1][slot1];
        use_broadcast = stage_run;
      end
      OP_WUPD: begin
        operand_a = gain[final_bank][slot1];
        use_broadcast = weights_run;
      end
      OP_RCOPY, OP_RGAIN: begin
        operand_a = '0;
        operand_c = ckpt_rd_data;
      end
      OP_ZERO: begin
        operand_a = '0;
        operand_c = '0;
      end
      OP_MCOPY: begin
        operand_a = '0;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    if (is_dot1) begin
      operand_b_re = window_word[17:0];
      operand_b_im = window_word[35:18];
    end else if (use_broadcast) begin
      operand_b_re = broadcast[17:0];
      operand_b_im = broadcast[35:18];
    end else begin
      operand_b_re = '0;
      operand_b_im = '0;
    end
  end

  assign shift_wide = ((op1 == OP_WUPD) ? 12'sd10 : 12'sd0) - 12'(broadcast_exp);

  // c at 2^-24 for slot 0 of lane 0, saturated to 32 bits
  function automatic logic [32:0] to_word(input logic signed [17:0] mantissa, input logic signed [11:0] right);
    logic signed [63:0] value;
    logic signed [63:0] wide;
    logic               over;
    wide = 64'(mantissa);
    if (right > 0) begin
      value = (right > 12'sd40) ? 64'sd0 : (((wide >>> (right - 1)) + 1) >>> 1);
    end else if (right < -12'sd31) begin
      value = (mantissa == 0) ? 64'sd0 : ((mantissa > 0) ? 64'sh7FFFFFFF : -64'sh80000000);
    end else begin
      value = wide <<< (-right);
    end
    over = 1'b0;
    if (value > 64'sh7FFFFFFF) begin
      value = 64'sh7FFFFFFF;
      over = 1'b1;
    end else if (value < -64'sh80000000) begin
      value = -64'sh80000000;
      over = 1'b1;
    end else if (right < -12'sd31 && mantissa != 0) begin
      over = 1'b1;
    end
    return {over, value[31:0]};
  endfunction

  // Only lane 0 holds c; the other lanes take the word from their neighbour.
  if (INDEX == 0) begin : g_first
    logic [32:0] c_fixed_re;
    logic [32:0] c_fixed_im;

    assign c_fixed_re = to_word(broadcast[17:0], -12'sd24 - 12'(broadcast_exp));
    assign c_fixed_im = to_word(broadcast[35:18], -12'sd24 - 12'(broadcast_exp));

    always_ff @(posedge clk) begin
      if (rst) begin
        c_fixed      <= '0;
        c_fixed_over <= 1'b0;
      end else begin
        c_fixed_over <= 1'b0;
        if (op1 == OP_EXTG && stage_run && slot1 == 2'((LENGTH - 1) % 4)) begin
          c_fixed      <= {c_fixed_im[31:0], c_fixed_re[31:0]};
          c_fixed_over <= c_fixed_re[32] | c_fixed_im[32];
        end
      end
    end
  end else begin : g_other
    assign c_fixed = '0;
    assign c_fixed_over = 1'b0;
  end

  logic signed [31:0] a2_re;
  logic signed [32:0] a2_sum;          // a_re + a_im
  logic signed [32:0] a2_diff;         // a_im - a_re
  logic signed [17:0] b2_re;
  logic signed [17:0] b2_im;
  logic signed [18:0] b2_sum;          // b_re + b_im
  logic [63:0]        c2;
  logic [3:0]         op2;
  logic [1:0]         stage2;
  logic [2:0]         vec2;
  logic [1:0]         slot2;
  logic               first2;
  logic               send2;
  logic               running2;
  logic               negate2;
  logic signed [11:0] shift2;
  logic               live_bank2;

  always_ff @(posedge clk) begin
    if (rst) begin
      a2_re      <= '0;
      a2_sum     <= '0;
      a2_diff    <= '0;
      b2_re      <= '0;
      b2_im      <= '0;
      b2_sum     <= '0;
      c2         <= '0;
      op2        <= '0;
      stage2     <= '0;
      vec2       <= '0;
      slot2      <= '0;
      first2     <= 1'b0;
      send2      <= 1'b0;
      running2   <= 1'b0;
      negate2    <= 1'b0;
      shift2     <= '0;
      live_bank2 <= 1'b0;
    end else begin
      a2_re      <= operand_a[31:0];
      a2_sum     <= 33'(signed'(operand_a[31:0])) + 33'(signed'(operand_a[63:32]));
      a2_diff    <= 33'(signed'(operand_a[63:32])) - 33'(signed'(operand_a[31:0]));
      b2_re      <= operand_b_re;
      b2_im      <= operand_b_im;
      b2_sum     <= 19'(operand_b_re) + 19'(operand_b_im);
      c2         <= operand_c;
      op2        <= op1;
      stage2     <= stage1;
      vec2       <= vec1;
      slot2      <= slot1;
      first2     <= first1;
      send2      <= send1;
      running2   <= running1;
      negate2    <= (op1 == OP_GUPD);
      shift2     <= shift_wide;
      live_bank2 <= live_bank1;
    end
  end

  // STAGE 2: PRODUCTS
  // Three real products give the complex one: with k = a_re * (b_re + b_im),
  // the real part is k - b_im * (a_re + a_im) and the imaginary part is
  // k + b_re * (a_im - a_re). Every product is kept whole, so the sums are
  // exact and equal to the four-product form.
  logic signed [50:0] common3;
  logic signed [50:0] re_term3;
  logic signed [50:0] im_term3;
  logic [63:0]        c3;
  logic [3:0]         op3;
  logic [1:0]         stage3;
  logic [2:0]         vec3;
  logic [1:0]         slot3;
  logic               first3;
  logic               send3;
  logic               running3;
  logic               negate3;
  logic signed [11:0] shift3;
  logic               live_bank3;

  always_ff @(posedge clk) begin
    if (rst) begin
      common3    <= '0;
      re_term3   <= '0;
      im_term3   <= '0;
      c3         <= '0;
      op3        <= '0;
      stage3     <= '0;
      vec3       <= '0;
      slot3      <= '0;
      first3     <= 1'b0;
      send3      <= 1'b0;
      running3   <= 1'b0;
      negate3    <= 1'b0;
      shift3     <= '0;
      live_bank3 <= 1'b0;
    end else begin
      common3    <= a2_re * b2_sum;
      re_term3   <= a2_sum * b2_im;
      im_term3   <= a2_diff * b2_re;
      c3         <= c2;
      op3        <= op2;
      stage3     <= stage2;
      vec3       <= vec2;
      slot3      <= slot2;
      first3     <= first2;
      send3      <= send2;
      running3   <= running2;
      negate3    <= negate2;
      shift3     <= shift2;
      live_bank3 <= live_bank2;
    end
  end

  // STAGE 3: COMPLEX SUM
  logic signed [50:0] product_re;
  logic signed [50:0] product_im;
  logic signed [50:0] p4_re;
  logic signed [50:0] p4_im;
  logic [63:0]        c4;
  logic [3:0]         op4;
  logic [1:0]         stage4;
  logic [2:0]         vec4;
  logic [1:0]         slot4;
  logic               first4;
  logic               send4;
  logic               running4;
  logic signed [11:0] shift4;
  logic               live_bank4;

  assign product_re = common3 - re_term3;
  assign product_im = common3 + im_term3;

  always_ff @(posedge clk) begin
    if (rst) begin
      p4_re      <= '0;
      p4_im      <= '0;
      c4         <= '0;
      op4        <= '0;
      stage4     <= '0;
      vec4       <= '0;
      slot4      <= '0;
      first4     <= 1'b0;
      send4      <= 1'b0;
      running4   <= 1'b0;
      shift4     <= '0;
      live_bank4 <= 1'b0;
    end else begin
      p4_re      <= negate3 ? -product_re : product_re;
      p4_im      <= negate3 ? -product_im : product_im;
      c4         <= c3;
      op4        <= op3;
      stage4     <= stage3;
      vec4       <= vec3;
      slot4      <= slot3;
      first4     <= first3;
      send4      <= send3;
      running4   <= running3;
      shift4     <= shift3;
      live_bank4 <= live_bank3;
    end
  end

  // STAGE 4: ACCUMULATE OR SCALE
  logic signed [52:0] accumulator_re;
  logic signed [52:0] accumulator_im;
  logic               is_dot4;
  logic signed [50:0] scaled_re;
  logic signed [50:0] scaled_im;
  logic               scale_over;

  assign is_dot4 = (op4 == OP_FDOT) || (op4 == OP_BDOT) || (op4 == OP_EDOT);

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator_re <= '0;
      accumulator_im <= '0;
    end else if (is_dot4) begin
      accumulator_re <= (first4 ? 53'sd0 : accumulator_re) + 53'(p4_re);
      accumulator_im <= (first4 ? 53'sd0 : accumulator_im) + 53'(p4_im);
    end
  end

  function automatic logic signed [50:0] scale(input logic signed [50:0] value, input logic [5:0] right);
    if (right == 6'd0) begin
      return value;
    end
    return ((value >>> (right - 6'd1)) + 51'sd1) >>> 1;
  endfunction

  logic [5:0] shift_clamped;

  assign shift_clamped = (shift4 > 12'sd63) ? 6'd63 : shift4[5:0];

  always_comb begin
    scale_over = 1'b0;
    if (shift4 < 0) begin
      scaled_re = (p4_re == 0) ? 51'sd0 : ((p4_re > 0) ? 51'sh7FFFFFFF : -51'sh80000000);
      scaled_im = (p4_im == 0) ? 51'sd0 : ((p4_im > 0) ? 51'sh7FFFFFFF : -51'sh80000000);
      scale_over = (p4_re != 0) || (p4_im != 0);
    end else begin
      scaled_re = scale(p4_re, shift_clamped);
      scaled_im = scale(p4_im, shift_clamped);
    end
  end

  logic signed [50:0] r5_re;
  logic signed [50:0] r5_im;
  logic               r5_over;
  logic [63:0]        c5;
  logic [3:0]         op5;
  logic [1:0]         stage5;
  logic [2:0]         vec5;
  logic [1:0]         slot5;
  logic               send5;
  logic               running5;
  logic               live_bank5;

  always_ff @(posedge clk) begin
    if (rst) begin
      r5_re      <= '0;
      r5_im      <= '0;
      r5_over    <= 1'b0;
      c5         <= '0;
      op5        <= '0;
      stage5     <= '0;
      vec5       <= '0;
      slot5      <= '0;
      send5      <= 1'b0;
      running5   <= 1'b0;
      live_bank5 <= 1'b0;
    end else begin
      r5_re      <= scaled_re;
      r5_im      <= scaled_im;
      r5_over    <= scale_over;
      c5         <= c4;
      op5        <= op4;
      stage5     <= stage4;
      vec5       <= vec4;
      slot5      <= slot4;
      send5      <= send4;
      running5   <= running4;
      live_bank5 <= live_bank4;
    end
  end

  // STAGE 5: ADD, SATURATE, WRITE GAIN
  logic signed [51:0] sum_re;
  logic signed [51:0] sum_im;
  logic signed [31:0] result_re;
  logic signed [31:0] result_im;
  logic               result_over;
  logic               masked;
  logic               write_bank5;
  logic               writes_gain5;
  logic               writes_live5;
  logic               writes_ckpt5;

  assign sum_re = 52'(signed'(c5[31:0])) + 52'(r5_re);
  assign sum_im = 52'(signed'(c5[63:32])) + 52'(r5_im);

  always_comb begin
    result_over = r5_over;
    if (sum_re > 52'sh7FFFFFFF) begin
      result_re = 32'sh7FFFFFFF;
      result_over = 1'b1;
    end else if (sum_re < -52'sh80000000) begin
      result_re = -32'sh80000000;
      result_over = 1'b1;
    end else begin
      result_re = sum_re[31:0];
    end
    if (sum_im > 52'sh7FFFFFFF) begin
      result_im = 32'sh7FFFFFFF;
      result_over = 1'b1;
    end else if (sum_im < -52'sh80000000) begin
      result_im = -32'sh80000000;
      result_over = 1'b1;
    end else begin
      result_im = sum_im[31:0];
    end
  end

  assign masked = (op5 == OP_GUPD) && ((4 * INDEX + int'(slot5)) >= LENGTH);
  assign write_bank5 = gain_parity ^ (stage5 != 2'd1);

  always_comb begin
    case (op5)
      OP_EXTG, OP_GUPD: writes_gain5 = running5;
      OP_RGAIN: writes_gain5 = 1'b1;
      default: writes_gain5 = 1'b0;
    endcase
    case (op5)
      OP_FUPD, OP_BUPD, OP_WUPD, OP_RCOPY, OP_ZERO, OP_MCOPY: writes_live5 = 1'b1;
      default: writes_live5 = 1'b0;
    endcase
    case (op5)
      OP_FUPD, OP_BUPD, OP_WUPD, OP_EDOT: writes_ckpt5 = ckpt_run;
      default: writes_ckpt5 = 1'b0;
    endcase
  end

  // Each gain word has a clock gate of its own that opens for a reset, a
  // clear or a write of that word, so the words hold without a multiplexer.
  logic        gain_bank5;
  logic        gain_clear;
  logic [63:0] gain_value;

  assign gain_bank5 = (op5 == OP_RGAIN) ? gain_parity : write_bank5;
  assign gain_clear = rst || (op1 == OP_GCLEAR);
  assign gain_value = (op5 != OP_RGAIN && masked) ? 64'd0 : {result_im, result_re};

  for (genvar b = 0; b < 2; b++) begin : g_gain_bank
    for (genvar s = 0; s < 4; s++) begin : g_gain_word
      logic        gain_clk;
      logic [63:0] word;

      pimc_clock_gate u_gate (
        .clk     (clk),
        .enable  (gain_clear | (writes_gain5 && gain_bank5 == 1'(b) && slot5 == 2'(s))),
        .test_en (test_en),
        .gclk    (gain_clk)
      );

      always_ff @(posedge gain_clk) begin
        if (gain_clear) begin
          word <= '0;
        end else begin
          word <= gain_value;
        end
      end

      assign gain[b][s] = word;
    end
  end

  // STAGE 6: MEMORY WRITES AND GATHER
  logic        live_wr_en;
  logic [5:0]  live_wr_addr;
  logic [63:0] live_wr_data;
  logic        ckpt_wr_en;
  logic [5:0]  ckpt_wr_addr;
  logic [63:0] ckpt_wr_data;
  logic        sends_word;

  assign sends_word = HOLDS_LAST && (op5 == OP_EXTG) && send5;

  always_ff @(posedge clk) begin
    if (rst) begin
      live_wr_en   <= 1'b0;
      live_wr_addr <= '0;
      live_wr_data <= '0;
      ckpt_wr_en   <= 1'b0;
      ckpt_wr_addr <= '0;
      ckpt_wr_data <= '0;
      gather_re    <= '0;
      gather_im    <= '0;
      overflow     <= 1'b0;
    end else begin
      live_wr_en   <= writes_live5;
      live_wr_addr <= {~live_bank5, vec5, slot5};
      live_wr_data <= {result_im, result_re};
      ckpt_wr_en   <= writes_ckpt5;
      case (op5)
        // The weight update saves the new weight and the estimate dot,
        // which follows it, saves the final gain word of its slot.
        OP_EDOT: begin
          ckpt_wr_addr <= {~ckpt_bank, 3'd7, slot5};
          ckpt_wr_data <= gain[final_bank][slot5];
        end
        default: begin
          ckpt_wr_addr <= {~ckpt_bank, vec5, slot5};
          ckpt_wr_data <= {result_im, result_re};
        end
      endcase
      if ((op5 == OP_FDOT || op5 == OP_BDOT || op5 == OP_EDOT) && send5) begin
        gather_re <= 57'(accumulator_re);
        gather_im <= 57'(accumulator_im);
      end else if (sends_word) begin
        gather_re <= 57'(result_re);
        gather_im <= 57'(result_im);
      end else begin
        gather_re <= '0;
        gather_im <= '0;
      end
      overflow <= (running5 && result_over) || c_fixed_over;
    end
  end

  // MEMORIES
  pimc_sram_rf u_live (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .rd_en      (live_rd_en),
    .rd_addr    (live_rd_addr),
    .rd_data    (live_rd_data),
    .wr_en      (live_wr_en),
    .wr_addr    (live_wr_addr),
    .wr_data    (live_wr_data),
    .bist_en    (bist_en),
    .bist_rd    (bist_rd),
    .bist_wr    (bist_wr),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail_live)
  );

  pimc_sram_rf u_ckpt (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .rd_en      (ckpt_rd_en),
    .rd_addr    (ckpt_rd_addr),
    .rd_data    (ckpt_rd_data),
    .wr_en      (ckpt_wr_en),
    .wr_addr    (ckpt_wr_addr),
    .wr_data    (ckpt_wr_data),
    .bist_en    (bist_en),
    .bist_rd    (bist_rd),
    .bist_wr    (bist_wr),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail_ckpt)
  );

endmodule
