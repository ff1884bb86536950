// Stand-in for a macro wrapper's BIST port, with one injectable fault.
module bist_macro_standin #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 64
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       bist_en,
  input  logic       bist_rd,
  input  logic       bist_wr,
  input  logic [7:0] bist_addr,
  input  logic       bist_data,
  input  logic       bist_check,
  input  logic       bist_clear,
  output logic       bist_fail
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_STUCK = 1;       // cell stuck at fault_value
  localparam int FAULT_RISE = 2;        // cell cannot go from 0 to 1
  localparam int FAULT_ALIAS = 3;       // a write to fault_address also lands at fault_other

  int   fault_kind = FAULT_NONE;
  int   fault_address = 0;
  int   fault_other = 0;
  int   fault_bit = 0;
  logic fault_value = 1'b0;

  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] read_word;
  logic             check_pending;
  logic             check_value;

  function automatic logic [WIDTH-1:0] stored(input int address, input logic [WIDTH-1:0] word);
    logic [WIDTH-1:0] result;
    result = word;
    if (address == fault_address) begin
      if (fault_kind == FAULT_STUCK) begin
        result[fault_bit] = fault_value;
      end else if (fault_kind == FAULT_RISE && !memory[address][fault_bit]) begin
        result[fault_bit] = 1'b0;
      end
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      check_pending <= 1'b0;
      check_value <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      check_pending <= 1'b0;
      if (bist_en && int'(bist_addr) < DEPTH) begin
        if (bist_wr) begin
          memory[bist_addr] <= stored(int'(bist_addr), {WIDTH{bist_data}});
          if (fault_kind == FAULT_ALIAS && int'(bist_addr) == fault_address) begin
            memory[fault_other] <= {WIDTH{bist_data}};
          end
        end
        if (bist_rd) begin
          read_word <= memory[bist_addr];
          check_pending <= bist_check;
          check_value <= bist_data;
        end
      end
      if (check_pending && read_word != {WIDTH{check_value}}) begin
        bist_fail <= 1'b1;
      end else if (bist_en && bist_clear) begin
        bist_fail <= 1'b0;
      end
    end
  end

endmodule
