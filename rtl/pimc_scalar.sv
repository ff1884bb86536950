// Scalar unit: lane sum gather, multiplier, adder, reciprocal, registers and checks.
module pimc_scalar #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 ckpt_clk,         // checkpoint path, runs only at a commit
  input  logic                 rst,
  input  logic                 test_en,
  input  logic [3:0]           cfg_lambda_shift,
  input  logic [15:0]          cfg_init_energy,
  input  logic [15:0]          cfg_gamma_min,
  input  logic                 running,          // a command runs: the configuration copies hold
  input  logic                 stage_run,
  input  logic                 begin_update,     // clears the flags
  input  logic                 clear,            // estimate to zero
  input  logic                 restore,          // scalar state from the checked copy
  input  logic                 commit,           // checked copy from the scalar state
  input  logic [31:0]          d,

  // program fields in their issue cycle
  input  logic                 bc_valid,
  input  logic [5:0]           bc_reg,
  input  logic                 mul_valid,
  input  logic [3:0]           mul_mode,
  input  logic [5:0]           mul_a,
  input  logic [5:0]           mul_b,
  input  logic [5:0]           mul_d,
  input  logic                 mul_cls,
  input  logic                 add_valid,
  input  logic                 add_negb,
  input  logic [1:0]           add_off,
  input  logic [1:0]           add_cmp,
  input  logic                 add_energy,
  input  logic [5:0]           add_a,
  input  logic [5:0]           add_b,
  input  logic [5:0]           add_d,
  input  logic                 add_cls,
  input  logic                 rcp_valid,
  input  logic [5:0]           rcp_a,
  input  logic [5:0]           rcp_d,
  input  logic                 rcp_cls,
  input  logic                 nin_valid,
  input  logic [1:0]           nin_src,
  input  logic [1:0]           nin_stage,
  input  logic [5:0]           nin_d,
  input  logic                 nin_cls,
  input  logic                 est_valid,

  input  logic [57*LANES-1:0]  gather_re,
  input  logic [57*LANES-1:0]  gather_im,
  input  logic [107:0]         newest,
  input  logic [107:0]         oldest,

  output logic [45:0]          broadcast,        // {exp, im, re} at the lanes' 18-bit width
  output logic [33:0]          estimate,
  output logic [3:0]           flags
);

  localparam int REGS = pimc_engine_map::registers(LANES);
  localparam int PERSISTENT = 14;
  localparam int OWN_NORMIN = 1;
  localparam int OWN_MUL = 2;
  localparam int OWN_ADD = 3;
  localparam int OWN_RECIP = 4;

  localparam logic [5:0] R_INITE = 6'd58;
  localparam logic [5:0] R_ONE = 6'd61;
  localparam logic [5:0] R_LOWLIM = 6'd62;
  localparam logic [5:0] R_GMIN = 6'd63;

  // REGISTER FILE
  logic [59:0] regs    [REGS];
  logic [59:0] checked [PERSISTENT];
  logic [59:0] init_energy;
  logic [59:0] gamma_floor;
  logic [59:0] low_limit;
  logic [59:0] energy_norm;
  logic [59:0] floor_norm;
  logic [3:0]  lambda_shift;

  // CONFIGURATION CONSTANTS
  // LAMBDA, INIT_ENERGY and GAMMA_MIN are copied while no command runs and
  // held while one runs, so that every step of a command uses the values of
  // the cycle in which the engine accepted it. The copies of INIT_ENERGY and
  // GAMMA_MIN are normalised, so that the register file's outputs do not
  // reach the scalar units through a normaliser.
  pimc_scalar_norm #(.WIDTH(17)) u_norm_energy (
    .in_re   ({1'b0, cfg_init_energy}),
    .in_im   (17'sd0),
    .in_exp  (-12'sd16),
    .out_re  (energy_norm[24:0]),
    .out_im  (energy_norm[49:25]),
    .out_exp (energy_norm[59:50])
  );

  pimc_scalar_norm #(.WIDTH(17)) u_norm_floor (
    .in_re   ({1'b0, cfg_gamma_min}),
    .in_im   (17'sd0),
    .in_exp  (-12'sd16),
    .out_re  (floor_norm[24:0]),
    .out_im  (floor_norm[49:25]),
    .out_exp (floor_norm[59:50])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      init_energy  <= '0;
      gamma_floor  <= '0;
      lambda_shift <= '0;
    end else if (!running) begin
      init_energy  <= energy_norm;
      gamma_floor  <= floor_norm;
      lambda_shift <= cfg_lambda_shift;
    end
  end

  assign low_limit = {-10'sd24, 25'sd0, 25'sd16776960};   // 1 - 2^-16

  // Each read port reaches only the registers that the program reads through it.
  function automatic logic [59:0] read(input logic [5:0] index, input logic [63:0] reach);
    logic [59:0] value;
    value = '0;
    for (int k = 0; k < REGS; k++) begin
      if (reach[k] && index == 6'(k)) begin
        value = regs[k];
      end
    end
    case (index)
      R_INITE: value = init_energy;
      R_ONE: value = {-10'sd23, 25'sd0, 25'sd8388608};
      R_LOWLIM: value = low_limit;
      R_GMIN: value = gamma_floor;
      default: begin
      end
    endcase
    return value;
  endfunction

  localparam logic [63:0] MUL_A_READS = pimc_engine_map::mul_a_reads(LANES);
  localparam logic [63:0] MUL_B_READS = pimc_engine_map::mul_b_reads(LANES);
  localparam logic [63:0] ADD_A_READS = pimc_engine_map::add_a_reads(LANES);
  localparam logic [63:0] ADD_B_READS = pimc_engine_map::add_b_reads(LANES);
  localparam logic [63:0] RCP_A_READS = pimc_engine_map::rcp_a_reads(LANES);
  localparam logic [63:0] BC_READS = pimc_engine_map::bc_reg_reads(LANES);

  // BROADCAST
  logic [59:0] broadcast_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      broadcast_word <= '0;
    end else if (bc_valid) begin
      broadcast_word <= read(bc_reg, BC_READS);
    end
  end

  pimc_scalar_norm #(.WIDTH(25), .OUT_BITS(18)) u_norm_broadcast (
    .in_re   (broadcast_word[24:0]),
    .in_im   (broadcast_word[49:25]),
    .in_exp  (12'(signed'(broadcast_word[59:50]))),
    .out_re  (broadcast[17:0]),
    .out_im  (broadcast[35:18]),
    .out_exp (broadcast[45:36])
  );

  // MULTIPLIER
  logic               mul_go;
  logic signed [25:0] x_im;
  logic signed [25:0] y_im;
  logic signed [25:0] ma_re;
  logic signed [26:0] ma_sum;          // a_re + a_im
  logic signed [26:0] ma_diff;         // a_im - a_re
  logic signed [25:0] mb_re;
  logic signed [25:0] mb_im;
  logic signed [26:0] mb_sum;          // b_re + b_im
  logic signed [11:0] mexp_a;
  logic               mreal_a;
  logic               mneg_a;
  logic               mvalid_a;
  logic [5:0]         mdest_a;
  logic [59:0]        mul_x;
  logic [59:0]        mul_y;

  assign mul_go = mul_valid && (!mul_cls || stage_run);
  assign mul_x = read(mul_a, MUL_A_READS);
  assign mul_y = read(mul_b, MUL_B_READS);
  assign x_im = mul_mode[0] ? -26'(signed'(mul_x[49:25])) : 26'(signed'(mul_x[49:25]));
  assign y_im = mul_mode[1] ? -26'(signed'(mul_y[49:25])) : 26'(signed'(mul_y[49:25]));

  always_ff @(posedge clk) begin
    if (rst) begin
      ma_re    <= '0;
      ma_sum   <= '0;
      ma_diff  <= '0;
      mb_re    <= '0;
      mb_im    <= '0;
      mb_sum   <= '0;
      mexp_a   <= '0;
      mreal_a  <= 1'b0;
      mneg_a   <= 1'b0;
      mvalid_a <= 1'b0;
      mdest_a  <= '0;
    end else begin
      ma_re    <= 26'(signed'(mul_x[24:0]));
      ma_sum   <= 27'(signed'(mul_x[24:0])) + 27'(x_im);
      ma_diff  <= 27'(x_im) - 27'(signed'(mul_x[24:0]));
      mb_re    <= 26'(signed'(mul_y[24:0]));
      mb_im    <= y_im;
      mb_sum   <= 27'(signed'(mul_y[24:0])) + 27'(y_im);
      mexp_a   <= 12'(signed'(mul_x[59:50])) + 12'(signed'(mul_y[59:50]));
      mreal_a  <= mul_mode[2];
      mneg_a   <= mul_mode[3];
      mvalid_a <= mul_go;
      mdest_a  <= mul_d;
    end
  end

  // Three real products as in the lanes: k = a_re * (b_re + b_im), the real
  // part k - b_im * (a_re + a_im), the imaginary part k + b_re * (a_im - a_re).
  // Each is split at bit 13 of its 26-bit operand.
  logic signed [40:0] common_low;
  logic signed [39:0] common_high;
  logic signed [40:0] re_term_low;
  logic signed [39:0] re_term_high;
  logic signed [40:0] im_term_low;
  logic signed [39:0] im_term_high;
  logic signed [11:0] mexp_b;
  logic               mreal_b;
  logic               mneg_b;
  logic               mvalid_b;
  logic [5:0]         mdest_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      common_low   <= '0;
      common_high  <= '0;
      re_term_low  <= '0;
      re_term_high <= '0;
      im_term_low  <= '0;
      im_term_high <= '0;
      mexp_b   <= '0;
      mreal_b  <= 1'b0;
      mneg_b   <= 1'b0;
      mvalid_b <= 1'b0;
      mdest_b  <= '0;
    end else begin
      common_low   <= mb_sum * signed'({1'b0, ma_re[12:0]});
      common_high  <= mb_sum * signed'(ma_re[25:13]);
      re_term_low  <= ma_sum * signed'({1'b0, mb_im[12:0]});
      re_term_high <= ma_sum * signed'(mb_im[25:13]);
      im_term_low  <= ma_diff * signed'({1'b0, mb_re[12:0]});
      im_term_high <= ma_diff * signed'(mb_re[25:13]);
      mexp_b   <= mexp_a;
      mreal_b  <= mreal_a;
      mneg_b   <= mneg_a;
      mvalid_b <= mvalid_a;
      mdest_b  <= mdest_a;
    end
  end

  logic signed [53:0] mprod_re;
  logic signed [53:0] mprod_im;
  logic signed [53:0] mp_re;
  logic signed [53:0] mp_im;
  logic signed [11:0] mexp_c;
  logic               mvalid_c;
  logic [5:0]         mdest_c;

  assign mprod_re = ((54'(common_high) <<< 13) + 54'(common_low)) - ((54'(re_term_high) <<< 13) + 54'(re_term_low));
  assign mprod_im = mreal_b ? 54'sd0 : (((54'(common_high) <<< 13) + 54'(common_low)) + ((54'(im_term_high) <<< 13) + 54'(im_term_low)));

  always_ff @(posedge clk) begin
    if (rst) begin
      mp_re    <= '0;
      mp_im    <= '0;
      mexp_c   <= '0;
      mvalid_c <= 1'b0;
      mdest_c  <= '0;
    end else begin
      mp_re    <= mneg_b ? -mprod_re : mprod_re;
      mp_im    <= mneg_b ? -mprod_im : mprod_im;
      mexp_c   <= mexp_b;
      mvalid_c <= mvalid_b;
      mdest_c  <= mdest_b;
    end
  end

  logic [59:0] mul_result;
  logic        mvalid_d;
  logic [5:0]  mdest_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      mvalid_d <= 1'b0;
      mdest_d  <= '0;
    end else begin
      mvalid_d <= mvalid_c;
      mdest_d  <= mdest_c;
    end
  end

  pimc_scalar_norm2 #(.WIDTH(54)) u_norm_mul (
    .clk     (clk),
    .rst     (rst),
    .in_re   (mp_re),
    .in_im   (mp_im),
    .in_exp  (mexp_c),
    .out_re  (mul_result[24:0]),
    .out_im  (mul_result[49:25]),
    .out_exp (mul_result[59:50])
  );

  // ADDER
  logic               add_go;
  logic [59:0]        add_x;
  logic [59:0]        add_y;
  logic signed [25:0] aa_re;
  logic signed [25:0] aa_im;
  logic signed [11:0] aa_exp;
  logic signed [25:0] ab_re;
  logic signed [25:0] ab_im;
  logic signed [11:0] ab_exp;
  logic               avalid_a;
  logic [5:0]         adest_a;
  logic [1:0]         acmp_a;
  logic               aenergy_a;
  logic signed [11:0] offset;

  assign add_go = add_valid && (!add_cls || stage_run);
  assign add_x = read(add_a, ADD_A_READS);
  assign add_y = read(add_b, ADD_B_READS);

  always_comb begin
    case (add_off)
      2'd1: offset = -12'(lambda_shift);
      2'd2: offset = -12'sd1;
      2'd3: offset = -12'(lambda_shift) - 12'sd3;
      default: offset = 12'sd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aa_re     <= '0;
      aa_im     <= '0;
      aa_exp    <= '0;
      ab_re     <= '0;
      ab_im     <= '0;
      ab_exp    <= '0;
      avalid_a  <= 1'b0;
      adest_a   <= '0;
      acmp_a    <= '0;
      aenergy_a <= 1'b0;
    end else begin
      aa_re     <= 26'(signed'(add_x[24:0]));
      aa_im     <= 26'(signed'(add_x[49:25]));
      aa_exp    <= 12'(signed'(add_x[59:50]));
      ab_re     <= add_negb ? -26'(signed'(add_y[24:0])) : 26'(signed'(add_y[24:0]));
      ab_im     <= add_negb ? -26'(signed'(add_y[49:25])) : 26'(signed'(add_y[49:25]));
      ab_exp    <= 12'(signed'(add_y[59:50])) + offset;
      avalid_a  <= add_go;
      adest_a   <= add_d;
      acmp_a    <= (add_go ? add_cmp : 2'd0);
      aenergy_a <= add_go && add_energy;
    end
  end

  // Alignment: the operand with the larger exponent moves left onto the
  // other; one more than 30 places down is dropped.
  logic               a_zero;
  logic               b_zero;
  logic               swap;
  logic signed [12:0] distance;
  logic signed [56:0] big_re;
  logic signed [56:0] big_im;
  logic signed [56:0] small_re;
  logic signed [56:0] small_im;
  logic signed [11:0] align_exp;
  logic signed [56:0] al_big_re;
  logic signed [56:0] al_big_im;
  logic signed [56:0] al_small_re;
  logic signed [56:0] al_small_im;
  logic signed [11:0] al_exp;
  logic               avalid_b;
  logic [5:0]         adest_b;
  logic [1:0]         acmp_b;
  logic               aenergy_b;

  assign a_zero = (aa_re == 0) && (aa_im == 0);
  assign b_zero = (ab_re == 0) && (ab_im == 0);
  assign swap = aa_exp < ab_exp;
  assign distance = swap ? (13'(ab_exp) - 13'(aa_exp)) : (13'(aa_exp) - 13'(ab_exp));

  always_comb begin
    big_re   = 57'(swap ? ab_re : aa_re);
    big_im   = 57'(swap ? ab_im : aa_im);
    small_re = 57'(swap ? aa_re : ab_re);
    small_im = 57'(swap ? aa_im : ab_im);
    if (b_zero) begin
      al_big_re   = 57'(aa_re);
      al_big_im   = 57'(aa_im);
      al_small_re = '0;
      al_small_im = '0;
      align_exp   = aa_exp;
    end else if (a_zero) begin
      al_big_re   = 57'(ab_re);
      al_big_im   = 57'(ab_im);
      al_small_re = '0;
      al_small_im = '0;
      align_exp   = ab_exp;
    end else if (distance > 13'sd30) begin
      al_big_re   = big_re;
      al_big_im   = big_im;
      al_small_re = '0;
      al_small_im = '0;
      align_exp   = swap ? ab_exp : aa_exp;
    end else begin
      al_big_re   = big_re <<< distance[4:0];
      al_big_im   = big_im <<< distance[4:0];
      al_small_re = small_re;
      al_small_im = small_im;
      align_exp   = swap ? aa_exp : ab_exp;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      al_exp    <= '0;
      avalid_b  <= 1'b0;
      adest_b   <= '0;
      acmp_b    <= '0;
      aenergy_b <= 1'b0;
    end else begin
      al_exp    <= align_exp;
      avalid_b  <= avalid_a;
      adest_b   <= adest_a;
      acmp_b    <= acmp_a;
      aenergy_b <= aenergy_a;
    end
  end

  logic signed [56:0] align_big_re_q;
  logic signed [56:0] align_big_im_q;
  logic signed [56:0] align_small_re_q;
  logic signed [56:0] align_small_im_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      align_big_re_q   <= '0;
      align_big_im_q   <= '0;
      align_small_re_q <= '0;
      align_small_im_q <= '0;
    end else begin
      align_big_re_q   <= al_big_re;
      align_big_im_q   <= al_big_im;
      align_small_re_q <= al_small_re;
      align_small_im_q <= al_small_im;
    end
  end

  logic signed [57:0] as_re;
  logic signed [57:0] as_im;
  logic signed [11:0] aexp_c;
  logic               avalid_c;
  logic [5:0]         adest_c;
  logic [1:0]         acmp_c;
  logic               aenergy_c;

  always_ff @(posedge clk) begin
    if (rst) begin
      as_re     <= '0;
      as_im     <= '0;
      aexp_c    <= '0;
      avalid_c  <= 1'b0;
      adest_c   <= '0;
      acmp_c    <= '0;
      aenergy_c <= 1'b0;
    end else begin
      as_re     <= 58'(align_big_re_q) + 58'(align_small_re_q);
      as_im     <= 58'(align_big_im_q) + 58'(align_small_im_q);
      aexp_c    <= al_exp;
      avalid_c  <= avalid_b;
      adest_c   <= adest_b;
      acmp_c    <= acmp_b;
      aenergy_c <= aenergy_b;
    end
  end

  logic [59:0] add_result;
  logic        avalid_d;
  logic [5:0]  adest_d;
  logic [1:0]  acmp_d;
  logic        aenergy_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      avalid_d  <= 1'b0;
      adest_d   <= '0;
      acmp_d    <= '0;
      aenergy_d <= 1'b0;
    end else begin
      avalid_d  <= avalid_c;
      adest_d   <= adest_c;
      acmp_d    <= acmp_c;
      aenergy_d <= aenergy_c;
    end
  end

  pimc_scalar_norm2 #(.WIDTH(58)) u_norm_add (
    .clk     (clk),
    .rst     (rst),
    .in_re   (as_re),
    .in_im   (as_im),
    .in_exp  (aexp_c),
    .out_re  (add_result[24:0]),
    .out_im  (add_result[49:25]),
    .out_exp (add_result[59:50])
  );

  // RECIPROCAL
  logic        rcp_out_valid;
  logic [5:0]  rcp_out_dest;
  logic [59:0] rcp_result;
  logic [59:0] rcp_x;
  logic [24:0] rcp_unused_im;          // the reciprocal takes the real part

  assign rcp_x = read(rcp_a, RCP_A_READS);
  assign rcp_unused_im = rcp_x[49:25];

  pimc_recip u_recip (
    .clk       (clk),
    .rst       (rst),
    .valid     (rcp_valid && (!rcp_cls || stage_run)),
    .dest      (rcp_d),
    .operand   ({rcp_x[59:50], rcp_x[24:0]}),
    .out_valid (rcp_out_valid),
    .out_dest  (rcp_out_dest),
    .result    (rcp_result)
  );

  // GATHER
  // Two transport registers (the lane's own and this one), then one adder stage.
  logic signed [56:0] transport_re [LANES];
  logic signed [56:0] transport_im [LANES];
  logic signed [56:0] total_re;
  logic signed [56:0] total_im;
  logic signed [56:0] sum_re;
  logic signed [56:0] sum_im;

  always_comb begin
    sum_re = '0;
    sum_im = '0;
    for (int j = 0; j < LANES; j++) begin
      sum_re = sum_re + transport_re[j];
      sum_im = sum_im + transport_im[j];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < LANES; j++) begin
        transport_re[j] <= '0;
        transport_im[j] <= '0;
      end
      total_re <= '0;
      total_im <= '0;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        transport_re[j] <= gather_re[57*j +: 57];
        transport_im[j] <= gather_im[57*j +: 57];
      end
      total_re <= sum_re;
      total_im <= sum_im;
    end
  end

  // LANE SUM NORMALISER
  logic               nin_go;
  logic signed [57:0] nn_re;
  logic signed [57:0] nn_im;
  logic signed [11:0] nn_exp;
  logic               nvalid_a;
  logic [5:0]         ndest_a;
  logic signed [17:0] word_re;
  logic signed [17:0] word_im;

  logic [1:0]         word_stage;

  assign nin_go = nin_valid && (!nin_cls || stage_run);

  // The window has three channels, so stage code 3 reads channel 0 rather than past the end of the word.
  assign word_stage = (nin_stage == 2'd3) ? 2'd0 : nin_stage;

  always_comb begin
    if (nin_src == 2'd0) begin
      word_re = newest[36*word_stage +: 18];
      word_im = newest[36*word_stage + 18 +: 18];
    end else begin
      word_re = oldest[36*word_stage +: 18];
      word_im = oldest[36*word_stage + 18 +: 18];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      nn_re    <= '0;
      nn_im    <= '0;
      nn_exp   <= '0;
      nvalid_a <= 1'b0;
      ndest_a  <= '0;
    end else begin
      nvalid_a <= nin_go;
      ndest_a  <= nin_d;
      case (nin_src)
        2'd0, 2'd1: begin
          nn_re  <= 58'(total_re) + (58'(word_re) <<< 24);
          nn_im  <= 58'(total_im) + (58'(word_im) <<< 24);
          nn_exp <= -12'sd41;
        end
        2'd2: begin
          nn_re  <= 58'(total_re);
          nn_im  <= 58'(total_im);
          nn_exp <= -12'sd24;
        end
        default: begin
          nn_re  <= 58'(signed'(d[15:0])) - 58'(signed'(estimate[16:0]));
          nn_im  <= 58'(signed'(d[31:16])) - 58'(signed'(estimate[33:17]));
          nn_exp <= 12'sd0;
        end
      endcase
    end
  end

  logic [59:0] nin_result;
  logic        nvalid_b;
  logic [5:0]  ndest_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      nvalid_b <= 1'b0;
      ndest_b  <= '0;
    end else begin
      nvalid_b <= nvalid_a;
      ndest_b  <= ndest_a;
    end
  end

  pimc_scalar_norm2 #(.WIDTH(58)) u_norm_nin (
    .clk     (clk),
    .rst     (rst),
    .in_re   (nn_re),
    .in_im   (nn_im),
    .in_exp  (nn_exp),
    .out_re  (nin_result[24:0]),
    .out_im  (nin_result[49:25]),
    .out_exp (nin_result[59:50])
  );

  // ESTIMATE
  function automatic logic [16:0] round_estimate(input logic signed [56:0] sum);
    logic signed [57:0] rounded;
    rounded = ((58'(sum) >>> 30) + 58'sd1) >>> 1;
    if (rounded > 58'sd65535) begin
      return 17'h0FFFF;
    end else if (rounded < -58'sd65536) begin
      return 17'h10000;
    end
    return rounded[16:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      estimate <= '0;
    end else if (est_valid) begin
      estimate <= {round_estimate(total_im), round_estimate(total_re)};
    end
  end

  // REGISTER WRITES
  // A register has one writing unit, so it needs no write multiplexer. Each
  // register has a clock gate of its own that opens only for a reset, a
  // restore or its unit's write, so it takes no hold multiplexer either.
  for (genvar k = 0; k < REGS; k++) begin : g_reg
    localparam int OWNER = pimc_engine_map::owner(LANES, k);
    logic        write;
    logic [59:0] value;
    logic        reg_clk;
    logic [59:0] stored;

    if (OWNER == OWN_NORMIN) begin : g_normin
      assign write = nvalid_b && ndest_b == 6'(k);
      assign value = nin_result;
    end else if (OWNER == OWN_MUL) begin : g_mul
      assign write = mvalid_d && mdest_d == 6'(k);
      assign value = mul_result;
    end else if (OWNER == OWN_ADD) begin : g_add
      assign write = avalid_d && acmp_d == 2'd0 && adest_d == 6'(k);
      assign value = add_result;
    end else if (OWNER == OWN_RECIP) begin : g_recip
      assign write = rcp_out_valid && rcp_out_dest == 6'(k);
      assign value = rcp_result;
    end else begin : g_none
      assign write = 1'b0;
      assign value = '0;
    end

    pimc_clock_gate u_gate (
      .clk     (clk),
      .enable  (rst | (restore && k < PERSISTENT) | write),
      .test_en (test_en),
      .gclk    (reg_clk)
    );

    always_ff @(posedge reg_clk) begin
      if (rst) begin
        stored <= '0;
      end else if (restore && k < PERSISTENT) begin
        stored <= checked[k % PERSISTENT];
      end else begin
        stored <= value;
      end
    end

    assign regs[k] = stored;
  end

  always_ff @(posedge ckpt_clk) begin
    if (rst) begin
      for (int k = 0; k < PERSISTENT; k++) begin
        checked[k] <= '0;
      end
    end else if (commit) begin
      for (int k = 0; k < PERSISTENT; k++) begin
        checked[k] <= regs[k];
      end
    end
  end

  // CHECKS
  logic signed [24:0] check_re;
  logic signed [9:0]  check_exp;

  assign check_re = add_result[24:0];
  assign check_exp = add_result[59:50];

  always_ff @(posedge clk) begin
    if (rst || begin_update) begin
      flags <= '0;
    end else if (avalid_d) begin
      if (acmp_d == 2'd1 && check_re < 0) begin
        flags[0] <= 1'b1;
      end
      if (acmp_d == 2'd2 && check_re <= 0) begin
        flags[0] <= 1'b1;
      end
      if (acmp_d == 2'd3 && check_re > 0) begin
        flags[3] <= 1'b1;
      end
      if (aenergy_d && (check_re <= 0 || check_exp < -10'sd64)) begin
        flags[1] <= 1'b1;
      end
      if (aenergy_d && check_exp > 10'sd8) begin
        flags[2] <= 1'b1;
      end
    end
  end

endmodule
