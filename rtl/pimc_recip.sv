// Pipelined reciprocal by seed table and two Newton-Raphson steps.
module pimc_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        valid,
  input  logic [5:0]  dest,
  input  logic [34:0] operand,         // {exp, re} of the input
  output logic        out_valid,
  output logic [5:0]  out_dest,
  output logic [59:0] result
);

  localparam int DEPTH = 10;

  // SEED TABLE
  logic [12:0] seed_table [64];

  for (genvar k = 0; k < 64; k++) begin : g_seed
    localparam int MIDDLE = 129 + 2 * k;
    assign seed_table[k] = 13'(((1 << 19) + MIDDLE / 2) / MIDDLE);
  end

  function automatic logic signed [27:0] round_right(input logic signed [63:0] value, input int right);
    return 28'(((value >>> (right - 1)) + 64'sd1) >>> 1);
  endfunction

  logic signed [24:0] mantissa;
  logic signed [9:0]  exponent;
  logic               bad;

  assign mantissa = operand[24:0];
  assign exponent = operand[34:25];
  assign bad = (mantissa <= 0);

  // STAGE A: SEED
  logic [12:0]        seed_a;

  // STAGE B: M * Y0
  logic [36:0]        p0_b;
  logic [12:0]        seed_b;

  // STAGE C: 2 - M Y0
  logic signed [27:0] t0_c;
  logic [12:0]        seed_c;

  // STAGE D: Y1
  logic signed [27:0] y1_d;

  // STAGES E, F: M * Y1
  // Only the bits that reach t1_g are kept, because the rounding there
  // truncates to bit 50 of 2 - M Y1.
  logic signed [37:0] p1_low_e;
  logic signed [37:0] p1_high_e;
  logic signed [27:0] y1_e;
  logic signed [50:0] p1_f;
  logic signed [27:0] y1_f;

  // STAGE G: 2 - M Y1
  logic signed [27:0] t1_g;
  logic signed [27:0] y1_g;

  // STAGES H, I: Y2
  // The low product's bits 12:0 lie below the zero bits of the shifted high
  // product and make no carry, and the high product's bits above 38 lie above
  // the rounded result, so neither is kept.
  logic signed [41:0] y2_low_full;
  logic signed [28:0] y2_low_h;       // y2_low_full >>> 13
  logic signed [38:0] y2_high_h;
  logic signed [27:0] y2_i;

  assign y2_low_full = y1_g * signed'({1'b0, t1_g[12:0]});

  logic [23:0]        m_pipe   [DEPTH];
  logic signed [9:0]  exp_pipe [DEPTH];
  logic               bad_pipe [DEPTH];
  logic               valid_pipe [DEPTH];
  logic [5:0]         dest_pipe  [DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < DEPTH; k++) begin
        m_pipe[k]     <= '0;
        exp_pipe[k]   <= '0;
        bad_pipe[k]   <= 1'b0;
        valid_pipe[k] <= 1'b0;
        dest_pipe[k]  <= '0;
      end
    end else begin
      m_pipe[0]     <= mantissa[23:0];
      exp_pipe[0]   <= exponent;
      bad_pipe[0]   <= bad;
      valid_pipe[0] <= valid;
      dest_pipe[0]  <= dest;
      for (int k = 1; k < DEPTH; k++) begin
        m_pipe[k]     <= m_pipe[k-1];
        exp_pipe[k]   <= exp_pipe[k-1];
        bad_pipe[k]   <= bad_pipe[k-1];
        valid_pipe[k] <= valid_pipe[k-1];
        dest_pipe[k]  <= dest_pipe[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_a    <= '0;
      p0_b      <= '0;
      seed_b    <= '0;
      t0_c      <= '0;
      seed_c    <= '0;
      y1_d      <= '0;
      p1_low_e  <= '0;
      p1_high_e <= '0;
      y1_e      <= '0;
      p1_f      <= '0;
      y1_f      <= '0;
      t1_g      <= '0;
      y1_g      <= '0;
      y2_low_h  <= '0;
      y2_high_h <= '0;
      y2_i      <= '0;
    end else begin
      seed_a    <= seed_table[mantissa[22:17]];
      p0_b      <= m_pipe[0] * seed_a;
      seed_b    <= seed_a;
      t0_c      <= round_right((64'sd1 <<< 48) - (64'(p0_b) <<< 12), 23);
      seed_c    <= seed_b;
      y1_d      <= round_right(64'(signed'({1'b0, seed_c})) * 64'(t0_c), 12);
      p1_low_e  <= signed'({1'b0, m_pipe[3]}) * signed'({1'b0, y1_d[12:0]});
      p1_high_e <= signed'({1'b0, m_pipe[3]}) * signed'(y1_d[27:13]);
      y1_e      <= y1_d;
      p1_f      <= (51'(p1_high_e) <<< 13) + 51'(p1_low_e);
      y1_f      <= y1_e;
      t1_g      <= round_right((64'sd1 <<< 48) - 64'(p1_f), 23);
      y1_g      <= y1_f;
      y2_low_h  <= 29'(y2_low_full >>> 13);
      y2_high_h <= y1_g * signed'(t1_g[27:13]);
      y2_i      <= round_right((64'(y2_high_h) + 64'(y2_low_h)) <<< 13, 24);
    end
  end

  // STAGES J, K: NORMALISE
  logic signed [24:0] norm_re;
  logic signed [24:0] norm_im;
  logic signed [9:0]  norm_exp;

  pimc_scalar_norm2 #(.WIDTH(28)) u_norm (
    .clk     (clk),
    .rst     (rst),
    .in_re   (y2_i),
    .in_im   (28'sd0),
    .in_exp  (-12'sd47 - 12'(exp_pipe[8])),
    .out_re  (norm_re),
    .out_im  (norm_im),
    .out_exp (norm_exp)
  );

  // The register file takes the result at the end of this stage.
  assign out_valid = valid_pipe[9];
  assign out_dest = dest_pipe[9];
  assign result = bad_pipe[9] ? {10'sd511, 25'sd0, 25'sh0FFFFFF} : {norm_exp, norm_im, norm_re};

endmodule
