// Reset synchroniser with asynchronous assertion and synchronous release.
module pimc_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [STAGES-1:0] chain;
  logic              rst_pin;    // inverted reset pin for the bypass
  logic              functional; // inverted test_mode

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain <= '1;
    end else begin
      chain <= {chain[STAGES-2:0], 1'b0};
    end
  end

  // TEST-MODE BYPASS
  // In shift mode the reset pin drives the domain directly, so the tester
  // controls every reset without clocking the chain. The select is built from
  // kit cells (INVx1_ASAP7_75t_L, AO22x1_ASAP7_75t_L) because synthesis folded
  // a behavioural select into one OA222 with rst_n on two inputs, and one of
  // them reached rst with test_mode at 0.
  INVx1_ASAP7_75t_L u_pin_inv (
    .A (rst_n),
    .Y (rst_pin)
  );

  INVx1_ASAP7_75t_L u_mode_inv (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1 (test_mode),
    .A2 (rst_pin),
    .B1 (functional),
    .B2 (chain[STAGES-1]),
    .Y  (rst)
  );

endmodule
