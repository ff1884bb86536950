// Unit bench of the March C- controller with the real memory wrappers and macro models.
module tb_mbist_wrappers;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MARCH_CYCLES = 2 * 10 * 256 + 8;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;

  always begin
    #542ps clk = 1'b1;
    #543ps clk = 1'b0;
  end

  // DESIGN

  logic       bist_en;
  logic       bist_rd;
  logic       bist_wr;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_check;
  logic       bist_clear;
  logic [9:0] macro_fail;
  logic       bist_busy;
  logic       bist_done;
  logic       bist_pass;
  logic [9:0] bist_fail;

  pimc_mbist u_mbist (
    .clk        (clk),
    .rst        (rst),
    .test_en    (1'b0),
    .start      (start),
    .bist_en    (bist_en),
    .bist_rd    (bist_rd),
    .bist_wr    (bist_wr),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .macro_fail (macro_fail),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_pass  (bist_pass),
    .bist_fail  (bist_fail)
  );

  // The functional ports stay idle; BIST owns the macros.
  logic [31:0] line_rdata [2];
  logic [63:0] lane_rdata [8];

  pimc_sram_sp u_line0 (
    .clk(clk), .rst(rst), .test_en(1'b0), .en(1'b0), .we(1'b0), .addr(8'd0), .wdata(32'd0), .rdata(line_rdata[0]),
    .bist_en(bist_en), .bist_rd(bist_rd), .bist_wr(bist_wr), .bist_addr(bist_addr), .bist_data(bist_data),
    .bist_check(bist_check), .bist_clear(bist_clear), .bist_fail(macro_fail[0]));
  pimc_sram_sp u_line1 (
    .clk(clk), .rst(rst), .test_en(1'b0), .en(1'b0), .we(1'b0), .addr(8'd0), .wdata(32'd0), .rdata(line_rdata[1]),
    .bist_en(bist_en), .bist_rd(bist_rd), .bist_wr(bist_wr), .bist_addr(bist_addr), .bist_data(bist_data),
    .bist_check(bist_check), .bist_clear(bist_clear), .bist_fail(macro_fail[1]));

  for (genvar m = 0; m < 8; m++) begin : g_lane_memory
    pimc_sram_rf u_memory (
      .clk(clk), .rst(rst), .test_en(1'b0), .rd_en(1'b0), .rd_addr(6'd0), .rd_data(lane_rdata[m]),
      .wr_en(1'b0), .wr_addr(6'd0), .wr_data(64'd0),
      .bist_en(bist_en), .bist_rd(bist_rd), .bist_wr(bist_wr), .bist_addr(bist_addr), .bist_data(bist_data),
      .bist_check(bist_check), .bist_clear(bist_clear), .bist_fail(macro_fail[2 + m]));
  end

  // CHECKING

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $realtime, what);
    end
  endtask

  task automatic run_bist(input logic [9:0] expect_fail, input string what);
    int cycles;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!bist_done && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    check(bist_done && cycles == MARCH_CYCLES + 1, $sformatf("%s: BIST ends after %0d cycles", what, cycles));
    check(bist_fail == expect_fail && bist_pass == (expect_fail == 10'd0),
          $sformatf("%s: BIST_FAIL 0x%03h, expected 0x%03h", what, bist_fail, expect_fail));
  endtask

  // FAULTS

  // Stuck bits are set in the macro models; one macro at a time.
  task automatic set_stuck(input int macro, input int bit_index, input logic value, input bit enable);
    case (macro)
      0: begin u_line0.u_macro.stuck_mask[bit_index] = enable; u_line0.u_macro.stuck_value[bit_index] = value; end
      1: begin u_line1.u_macro.stuck_mask[bit_index] = enable; u_line1.u_macro.stuck_value[bit_index] = value; end
      2: begin g_lane_memory[0].u_memory.u_macro.stuck_mask[bit_index] = enable; g_lane_memory[0].u_memory.u_macro.stuck_value[bit_index] = value; end
      3: begin g_lane_memory[1].u_memory.u_macro.stuck_mask[bit_index] = enable; g_lane_memory[1].u_memory.u_macro.stuck_value[bit_index] = value; end
      4: begin g_lane_memory[2].u_memory.u_macro.stuck_mask[bit_index] = enable; g_lane_memory[2].u_memory.u_macro.stuck_value[bit_index] = value; end
      5: begin g_lane_memory[3].u_memory.u_macro.stuck_mask[bit_index] = enable; g_lane_memory[3].u_memory.u_macro.stuck_value[bit_index] = value; end
      6: begin g_lane_memory[4].u_memory.u_macro.stuck_mask[bit_index] = enable; g_lane_memory[4].u_memory.u_macro.stuck_value[bit_index] = value; end
      7: begin g_lane_memory[5].u_memory.u_macro.stuck_mask[bit_index] = enable; g_lane_memory[5].u_memory.u_macro.stuck_value[bit_index] = value; end
      8: begin g_lane_memory[6].u_memory.u_macro.stuck_mask[bit_index] = enable; g_lane_memory[6].u_memory.u_macro.stuck_value[bit_index] = value; end
      default: begin g_lane_memory[7].u_memory.u_macro.stuck_mask[bit_index] = enable; g_lane_memory[7].u_memory.u_macro.stuck_value[bit_index] = value; end
    endcase
  endtask

  initial begin
    int seed;
    int bit_index;
    logic value;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    run_bist(10'd0, "clean");
    for (int m = 0; m < 10; m++) begin
      bit_index = $urandom_range(0, (m < 2) ? 31 : 63);
      value = 1'($urandom());
      set_stuck(m, bit_index, value, 1'b1);
      run_bist(10'(1 << m), $sformatf("macro %0d bit %0d stuck at %0d", m, bit_index, value));
      set_stuck(m, bit_index, value, 1'b0);
    end
    run_bist(10'd0, "clean again");

    $display("BIST with the memory wrappers: %0d cycles a run", MARCH_CYCLES + 1);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "tb_mbist_wrappers: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
