// Second half of the scalar normaliser: rounding, carry and exponent range.
module pimc_scalar_round #(
  parameter int OUT_BITS = 25
) (
  input  logic signed [OUT_BITS+1:0] part_re,
  input  logic signed [OUT_BITS+1:0] part_im,
  input  logic                       rounds,
  input  logic signed [12:0]         part_exp,
  input  logic                       is_zero,
  output logic signed [OUT_BITS-1:0] out_re,
  output logic signed [OUT_BITS-1:0] out_im,
  output logic signed [9:0]          out_exp
);

  localparam logic signed [OUT_BITS+1:0] TOP = (OUT_BITS + 2)'((1 << (OUT_BITS - 1)) - 1);
  localparam logic signed [OUT_BITS-1:0] LARGEST = OUT_BITS'((1 << (OUT_BITS - 1)) - 1);

  logic signed [OUT_BITS+1:0] round_re;
  logic signed [OUT_BITS+1:0] round_im;
  logic signed [OUT_BITS+1:0] again_re;
  logic signed [OUT_BITS+1:0] again_im;
  logic                       carry;
  logic signed [12:0]         exp_sum;

  // ROUND
  always_comb begin
    if (rounds) begin
      round_re = (part_re + 1) >>> 1;
      round_im = (part_im + 1) >>> 1;
    end else begin
      round_re = part_re;
      round_im = part_im;
    end
  end

  // A carry out of rounding needs one more rounded shift.
  assign carry = (round_re > TOP) || (round_im > TOP);

  always_comb begin
    if (carry) begin
      again_re = (round_re + 1) >>> 1;
      again_im = (round_im + 1) >>> 1;
    end else begin
      again_re = round_re;
      again_im = round_im;
    end
  end

  assign exp_sum = part_exp + (carry ? 13'sd1 : 13'sd0);

  // EXPONENT RANGE
  always_comb begin
    if (is_zero || exp_sum < -13'sd512) begin
      out_re  = '0;
      out_im  = '0;
      out_exp = '0;
    end else if (exp_sum > 13'sd511) begin
      out_re  = (again_re > 0) ? LARGEST : ((again_re < 0) ? -LARGEST : '0);
      out_im  = (again_im > 0) ? LARGEST : ((again_im < 0) ? -LARGEST : '0);
      out_exp = 10'sd511;
    end else begin
      out_re  = OUT_BITS'(again_re);
      out_im  = OUT_BITS'(again_im);
      out_exp = exp_sum[9:0];
    end
  end

endmodule
