// Release 1.0 and working-tree lane multipliers side by side.
module lane_pair (
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  input  logic [3:0]  in_mode,
  output logic        differ
);

  logic [50:0] old_re, old_im, new_re, new_im;

  gold u_old (.clk, .rst, .operand_a(in_a), .operand_b_re(in_b[17:0]), .operand_b_im(in_b[35:18]),
              .product_re(old_re), .product_im(old_im));
  gate u_new (.clk, .rst, .operand_a(in_a), .operand_b_re(in_b[17:0]), .operand_b_im(in_b[35:18]),
              .product_re(new_re), .product_im(new_im));

  assign differ = {old_re, old_im} != {new_re, new_im};

endmodule
