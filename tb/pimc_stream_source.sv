`timescale 1ns/1ps
// AXI4-Stream source of the testbench, sending queued words in order.
module pimc_stream_source
  import pimc_tb_pkg::*;
(
  input  logic        clk,
  output logic [31:0] tdata,
  output logic        tvalid,
  input  logic        tready
);

  logic [31:0] pending[$];
  int burst_limit = MAX_DOWNLINK_BURST;   // transfers in a row before one idle cycle
  int sent = 0;                           // transfers since the last clear

  int  run = 0;
  bit  stalled = 0;

  initial begin
    tdata = 32'h0000_0000;
    tvalid = 1'b0;
  end

  // The data of a stalled transfer must hold, so only an idle or accepted source picks the next word.
  always @(posedge clk) begin
    stalled = 0;
    if (tvalid === 1'b1 && tready === 1'b1) begin
      void'(pending.pop_front());
      sent++;
      run++;
    end else if (tvalid === 1'b1) begin
      stalled = 1;
    end else begin
      run = 0;
    end
  end

  always @(negedge clk) begin
    if (!stalled) begin
      if (pending.size() != 0 && run < burst_limit) begin
        tvalid = 1'b1;
        tdata = pending[0];
      end else begin
        tvalid = 1'b0;
        run = 0;
      end
    end
  end

  function automatic void push(input logic [31:0] word);
    pending.push_back(word);
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && tvalid !== 1'b1;
  endfunction

  function automatic void clear();
    pending.delete();
    sent = 0;
    stalled = 0;
  endfunction

endmodule
