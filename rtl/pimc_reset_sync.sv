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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain <= '1;
    end else begin
      chain <= {chain[STAGES-2:0], 1'b0};
    end
  end

  // In shift mode the reset pin drives the domain directly, so the tester
  // controls every reset without clocking the chain.
  assign rst = test_mode ? ~rst_n : chain[STAGES-1];

endmodule
