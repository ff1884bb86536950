// Scalar normaliser in one cycle: an OUT_BITS mantissa per part and a 10-bit exponent.
module pimc_scalar_norm #(
  parameter int WIDTH = 58,
  parameter int OUT_BITS = 25
) (
  input  logic signed [WIDTH-1:0]    in_re,
  input  logic signed [WIDTH-1:0]    in_im,
  input  logic signed [11:0]         in_exp,
  output logic signed [OUT_BITS-1:0] out_re,
  output logic signed [OUT_BITS-1:0] out_im,
  output logic signed [9:0]          out_exp
);

  logic signed [OUT_BITS+1:0] part_re;
  logic signed [OUT_BITS+1:0] part_im;
  logic                       rounds;
  logic signed [12:0]         part_exp;
  logic                       is_zero;

  pimc_scalar_shift #(.WIDTH(WIDTH), .OUT_BITS(OUT_BITS)) u_shift (
    .in_re    (in_re),
    .in_im    (in_im),
    .in_exp   (in_exp),
    .part_re  (part_re),
    .part_im  (part_im),
    .rounds   (rounds),
    .part_exp (part_exp),
    .is_zero  (is_zero)
  );

  pimc_scalar_round #(.OUT_BITS(OUT_BITS)) u_round (
    .part_re  (part_re),
    .part_im  (part_im),
    .rounds   (rounds),
    .part_exp (part_exp),
    .is_zero  (is_zero),
    .out_re   (out_re),
    .out_im   (out_im),
    .out_exp  (out_exp)
  );

endmodule
