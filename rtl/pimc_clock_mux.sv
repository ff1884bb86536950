// Static clock select between the functional and the scan clock.
module pimc_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  // The kit has no multiplexer or clock-mux cell, so the select is plain
  // AND-OR logic. test_mode only changes while both clocks are stopped, so
  // no glitch-free switching is needed.
  assign clk_out = (clk_func & ~test_mode) | (clk_test & test_mode);

endmodule
