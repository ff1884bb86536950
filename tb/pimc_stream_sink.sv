`timescale 1ns/1ps
// AXI4-Stream sink of the testbench, comparing every word with the expected one.
module pimc_stream_sink
  import pimc_tb_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] tdata,
  input  logic        tvalid,
  output logic        tready
);

  logic [31:0] expected[$];
  logic [31:0] source_word[$];   // the uplink input of each expected word, for messages
  int          expected_index[$];

  bit  active = 0;              // no word is judged before the first reset
  int  received = 0;
  bit  compare = 1;             // 0 counts the words without comparing them
  int  mismatches = 0;
  int  mismatch_print_limit = 10;
  int  stall_percent = 0;       // chance of tready low in a cycle
  int  hold_cycles = 0;         // forced tready low
  logic [31:0] random_state = 32'h1;

  int  power_from = 0;          // sample index where the power sums start
  real output_power = 0.0;
  real input_power = 0.0;
  int  power_count = 0;

  bit          waiting = 0;
  logic [31:0] waiting_data = 32'h0;

  initial
    tready = 1'b1;

  // CHECK
  always @(posedge clk) begin
    if (active) begin
      if (waiting && (tvalid !== 1'b1 || tdata !== waiting_data))
        fail_rule("ul_out stable", $sformatf("ul_out: word %s withdrawn or changed to %s while tready was low",
                                             hex_word(waiting_data), hex_word(tdata)));
      waiting = 0;

      if (tvalid === 1'b1 && tready === 1'b1) begin
        if (expected.size() == 0) begin
          fail($sformatf("ul_out: word %s without an uplink sample", hex_word(tdata)));
        end else begin
          if (compare && tdata !== expected[0]) begin
            mismatches++;
            if (mismatches <= mismatch_print_limit)
              $display("MISMATCH ul_out sample %0d: got %s expected %s (ul_in %s)", expected_index[0],
                       hex_word(tdata), hex_word(expected[0]), hex_word(source_word[0]));
            fail_rule("ul_out data", $sformatf("ul_out sample %0d differs from the expected word",
                                               expected_index[0]));
          end
          if (expected_index[0] >= power_from) begin
            output_power += sample_power(tdata);
            input_power += sample_power(source_word[0]);
            power_count++;
          end
          void'(expected.pop_front());
          void'(source_word.pop_front());
          void'(expected_index.pop_front());
        end
        received++;
      end else if (tvalid === 1'b1) begin
        waiting = 1;
        waiting_data = tdata;
      end
    end

    if (hold_cycles > 0)
      hold_cycles--;
  end

  // READY
  always @(negedge clk) begin
    if (hold_cycles > 0)
      tready = 1'b0;
    else if (stall_percent > 0)
      tready = (random_below(random_state, 100) >= stall_percent);
    else
      tready = 1'b1;
  end

  function automatic void expect_word(input int index, input logic [31:0] word, input logic [31:0] input_word);
    expected.push_back(word);
    source_word.push_back(input_word);
    expected_index.push_back(index);
  endfunction

  function automatic void hold(input int cycles);
    if (cycles > hold_cycles)
      hold_cycles = cycles;
  endfunction

  function automatic void clear();
    expected.delete();
    source_word.delete();
    expected_index.delete();
    waiting = 0;
    received = 0;
    mismatches = 0;
  endfunction

  function automatic int outstanding();
    return expected.size();
  endfunction

endmodule
