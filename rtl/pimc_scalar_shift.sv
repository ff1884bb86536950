// First half of the scalar normaliser: leading sign and shift, one bit short of rounding.
module pimc_scalar_shift #(
  parameter int WIDTH = 58,
  parameter int OUT_BITS = 25
) (
  input  logic signed [WIDTH-1:0]    in_re,
  input  logic signed [WIDTH-1:0]    in_im,
  input  logic signed [11:0]         in_exp,
  output logic signed [OUT_BITS+1:0] part_re,
  output logic signed [OUT_BITS+1:0] part_im,
  output logic                       rounds,    // the lowest bit is a rounding bit
  output logic signed [12:0]         part_exp,
  output logic                       is_zero
);

  localparam int SW = (WIDTH > OUT_BITS + 1) ? WIDTH : OUT_BITS + 1;

  logic [WIDTH-1:0]  magnitude;
  logic [6:0]        length;
  logic signed [7:0] shift;
  logic signed [SW:0] wide_re;
  logic signed [SW:0] wide_im;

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

  assign shift = signed'({1'b0, length}) - 8'(OUT_BITS - 1);

  // SHIFT
  assign wide_re = (SW + 1)'(in_re);
  assign wide_im = (SW + 1)'(in_im);

  always_comb begin
    if (shift > 0) begin
      part_re = (OUT_BITS + 2)'(wide_re >>> (shift - 1));
      part_im = (OUT_BITS + 2)'(wide_im >>> (shift - 1));
    end else begin
      part_re = (OUT_BITS + 2)'(wide_re <<< (-shift));
      part_im = (OUT_BITS + 2)'(wide_im <<< (-shift));
    end
  end

  assign rounds = shift > 0;
  assign part_exp = 13'(in_exp) + 13'(shift);

endmodule
