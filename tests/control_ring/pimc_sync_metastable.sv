// Synchroniser for the unit benches whose first stage may resolve one edge late.
module pimc_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH  = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [WIDTH-1:0] stage [STAGES];
  logic [WIDTH-1:0] late;          // bit kept its old value at the last edge

  // A bit that changes is taken at this edge or, at random, one edge later,
  // as a first-stage flop that goes metastable and resolves to the old value.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < STAGES; i++) begin
        stage[i] <= '0;
      end
      late <= '0;
    end else begin
      for (int b = 0; b < WIDTH; b++) begin
        if (d[b] != stage[0][b] && !late[b] && $urandom_range(0, 1) == 1) begin
          late[b] <= 1'b1;
        end else begin
          stage[0][b] <= d[b];
          late[b] <= 1'b0;
        end
      end
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign q = stage[STAGES-1];

endmodule
