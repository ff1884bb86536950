// Scalar normaliser over two cycles, registered between the shift and the rounding.
module pimc_scalar_norm2 #(
  parameter int WIDTH = 58,
  parameter int OUT_BITS = 25
) (
  input  logic                       clk,
  input  logic                       rst,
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
  logic signed [OUT_BITS+1:0] held_re;
  logic signed [OUT_BITS+1:0] held_im;
  logic                       held_rounds;
  logic signed [12:0]         held_exp;
  logic                       held_zero;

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

  always_ff @(posedge clk) begin
    if (rst) begin
      held_re     <= '0;
      held_im     <= '0;
      held_rounds <= 1'b0;
      held_exp    <= '0;
      held_zero   <= 1'b1;
    end else begin
      held_re     <= part_re;
      held_im     <= part_im;
      held_rounds <= rounds;
      held_exp    <= part_exp;
      held_zero   <= is_zero;
    end
  end

  pimc_scalar_round #(.OUT_BITS(OUT_BITS)) u_round (
    .part_re  (held_re),
    .part_im  (held_im),
    .rounds   (held_rounds),
    .part_exp (held_exp),
    .is_zero  (held_zero),
    .out_re   (out_re),
    .out_im   (out_im),
    .out_exp  (out_exp)
  );

endmodule
