// Normaliser of a complex scalar to a 25-bit mantissa and a 10-bit exponent.
module pimc_scalar_norm #(
  parameter int WIDTH = 58
) (
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  input  logic signed [11:0]      in_exp,
  output logic signed [24:0]      out_re,
  output logic signed [24:0]      out_im,
  output logic signed [9:0]       out_exp
);

  localparam int SW = (WIDTH > 26) ? WIDTH : 26;
  localparam logic signed [SW:0] TOP = (SW + 1)'(24'hFFFFFF);

  logic [WIDTH-1:0]      magnitude;
  logic [6:0]            length;
  logic signed [7:0]     shift;
  logic signed [SW:0]    wide_re;
  logic signed [SW:0]    wide_im;
  logic signed [SW:0]    round_re;
  logic signed [SW:0]    round_im;
  logic signed [SW:0]    again_re;
  logic signed [SW:0]    again_im;
  logic                  carry;
  logic signed [12:0]    exp_sum;
  logic                  is_zero;

  // LEADING SIGN
  assign magnitude = (in_re ^ {WIDTH{in_re[WIDTH-1]}}) | (in_im ^ {WIDTH{in_im[WIDTH-1]}});
  assign is_zero = (in_re == '0) && (in_im == '0);

  always_comb begin
    length = 7'd0;
    for (int k = 0; k < WIDTH; k++) begin
      if (magnitude[k]) begin
        length = 7'(k + 1);
      end
    end
  end

  assign shift = $signed({1'b0, length}) - 8'sd24;

  // SHIFT AND ROUND
  always_comb begin
    wide_re = (SW + 1)'(in_re);
    wide_im = (SW + 1)'(in_im);
    if (shift > 0) begin
      round_re = ((wide_re >>> (shift - 1)) + 1) >>> 1;
      round_im = ((wide_im >>> (shift - 1)) + 1) >>> 1;
    end else begin
      round_re = wide_re <<< (-shift);
      round_im = wide_im <<< (-shift);
    end
  end

  // A carry out of rounding needs one more rounded shift.
  assign carry = (round_re > TOP) || (round_im > TOP);

  always_comb begin
    if (carry) begin
      again_re = ((round_re >>> 0) + 1) >>> 1;
      again_im = ((round_im >>> 0) + 1) >>> 1;
    end else begin
      again_re = round_re;
      again_im = round_im;
    end
  end

  assign exp_sum = 13'(in_exp) + 13'(shift) + (carry ? 13'sd1 : 13'sd0);

  // EXPONENT RANGE
  always_comb begin
    if (is_zero || exp_sum < -13'sd512) begin
      out_re  = '0;
      out_im  = '0;
      out_exp = '0;
    end else if (exp_sum > 13'sd511) begin
      out_re  = (again_re > 0) ? 25'sh0FFFFFF : ((again_re < 0) ? -25'sh0FFFFFF : 25'sd0);
      out_im  = (again_im > 0) ? 25'sh0FFFFFF : ((again_im < 0) ? -25'sh0FFFFFF : 25'sd0);
      out_exp = 10'sd511;
    end else begin
      out_re  = again_re[24:0];
      out_im  = again_im[24:0];
      out_exp = exp_sum[9:0];
    end
  end

endmodule
