// Release 1.0 and working-tree scalar multipliers side by side.
module scalar_pair (
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  input  logic [3:0]  in_mode,
  output logic        differ
);

  logic [53:0] old_re, old_im, old_mp_re, old_mp_im;
  logic [53:0] new_re, new_im, new_mp_re, new_mp_im;

  gold u_old (.clk, .rst, .mul_x(in_a[59:0]), .mul_y(in_b[59:0]), .mul_mode(in_mode),
              .mprod_re(old_re), .mprod_im(old_im), .mp_re(old_mp_re), .mp_im(old_mp_im));
  gate u_new (.clk, .rst, .mul_x(in_a[59:0]), .mul_y(in_b[59:0]), .mul_mode(in_mode),
              .mprod_re(new_re), .mprod_im(new_im), .mp_re(new_mp_re), .mp_im(new_mp_im));

  assign differ = {old_re, old_im, old_mp_re, old_mp_im} != {new_re, new_im, new_mp_re, new_mp_im};

endmodule
