// Unit bench of the March C- controller against ten macro stand-ins.
module tb_mbist;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MACROS = 10;
  localparam int MARCH_OPS = 2 * 10 * 256;
  localparam int DRAIN_CYCLES = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_en = 1'b0;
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
    .test_en    (test_en),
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

  // Macros 0 and 1 are the 256x32 alignment memories, 2 to 9 the 64x64 lane memories.
  bist_macro_standin #(.DEPTH(256), .WIDTH(32)) u_macro0 (
    .clk(clk), .rst(rst), .bist_en(bist_en), .bist_rd(bist_rd), .bist_wr(bist_wr), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_check(bist_check), .bist_clear(bist_clear), .bist_fail(macro_fail[0]));
  bist_macro_standin #(.DEPTH(256), .WIDTH(32)) u_macro1 (
    .clk(clk), .rst(rst), .bist_en(bist_en), .bist_rd(bist_rd), .bist_wr(bist_wr), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_check(bist_check), .bist_clear(bist_clear), .bist_fail(macro_fail[1]));
  bist_macro_standin #(.DEPTH(64), .WIDTH(64)) u_macro2 (
    .clk(clk), .rst(rst), .bist_en(bist_en), .bist_rd(bist_rd), .bist_wr(bist_wr), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_check(bist_check), .bist_clear(bist_clear), .bist_fail(macro_fail[2]));
  bist_macro_standin #(.DEPTH(64), .WIDTH(64)) u_macro3 (
    .clk(clk), .rst(rst), .bist_en(bist_en), .bist_rd(bist_rd), .bist_wr(bist_wr), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_check(bist_check), .bist_clear(bist_clear), .bist_fail(macro_fail[3]));
  bist_macro_standin #(.DEPTH(64), .WIDTH(64)) u_macro4 (
    .clk(clk), .rst(rst), .bist_en(bist_en), .bist_rd(bist_rd), .bist_wr(bist_wr), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_check(bist_check), .bist_clear(bist_clear), .bist_fail(macro_fail[4]));
  bist_macro_standin #(.DEPTH(64), .WIDTH(64)) u_macro5 (
    .clk(clk), .rst(rst), .bist_en(bist_en), .bist_rd(bist_rd), .bist_wr(bist_wr), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_check(bist_check), .bist_clear(bist_clear), .bist_fail(macro_fail[5]));
  bist_macro_standin #(.DEPTH(64), .WIDTH(64)) u_macro6 (
    .clk(clk), .rst(rst), .bist_en(bist_en), .bist_rd(bist_rd), .bist_wr(bist_wr), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_check(bist_check), .bist_clear(bist_clear), .bist_fail(macro_fail[6]));
  bist_macro_standin #(.DEPTH(64), .WIDTH(64)) u_macro7 (
    .clk(clk), .rst(rst), .bist_en(bist_en), .bist_rd(bist_rd), .bist_wr(bist_wr), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_check(bist_check), .bist_clear(bist_clear), .bist_fail(macro_fail[7]));
  bist_macro_standin #(.DEPTH(64), .WIDTH(64)) u_macro8 (
    .clk(clk), .rst(rst), .bist_en(bist_en), .bist_rd(bist_rd), .bist_wr(bist_wr), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_check(bist_check), .bist_clear(bist_clear), .bist_fail(macro_fail[8]));
  bist_macro_standin #(.DEPTH(64), .WIDTH(64)) u_macro9 (
    .clk(clk), .rst(rst), .bist_en(bist_en), .bist_rd(bist_rd), .bist_wr(bist_wr), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_check(bist_check), .bist_clear(bist_clear), .bist_fail(macro_fail[9]));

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

  // EXPECTED MARCH

  // Operation k of a run: {read, address, data}
  function automatic logic [9:0] march_op(input int k);
    int background;
    int element;
    int step;
    int address;
    bit read;
    bit value;
    background = k / 2560;
    k = k % 2560;
    if (k < 256) begin
      element = 0;
      step = k;
    end else if (k < 2304) begin
      element = 1 + (k - 256) / 512;
      step = (k - 256) % 512;
    end else begin
      element = 5;
      step = k - 2304;
    end
    if (element == 0) begin
      address = step;
      read = 1'b0;
      value = 1'b0;
    end else if (element == 5) begin
      address = step;
      read = 1'b1;
      value = 1'b0;
    end else begin
      address = (element >= 3) ? 255 - step / 2 : step / 2;
      read = (step % 2 == 0);
      if (read) begin
        value = (element == 2 || element == 4);
      end else begin
        value = (element == 1 || element == 3);
      end
    end
    return {read, 8'(address), value ^ 1'(background)};
  endfunction

  // BUS MONITOR

  int  op_count = 0;
  int  clear_count = 0;
  int  enable_cycles = 0;
  int  sequence_errors = 0;
  int  gated_edges = 0;

  always @(posedge clk) begin
    if (bist_en && !rst) begin
      enable_cycles++;
      if (bist_clear) begin
        clear_count++;
        check(op_count == 0 && !bist_rd && !bist_wr, $sformatf("clear comes alone before the first operation (op %0d)", op_count));
      end
      if (bist_rd || bist_wr) begin
        if (op_count < MARCH_OPS) begin
          if ({bist_rd, bist_addr, bist_data} != march_op(op_count) || bist_rd == bist_wr || bist_check != bist_rd) begin
            sequence_errors++;
            if (sequence_errors < 5) begin
              $display("operation %0d: rd %0b wr %0b addr %0d data %0b check %0b, expected %h",
                       op_count, bist_rd, bist_wr, bist_addr, bist_data, bist_check, march_op(op_count));
            end
          end
        end
        op_count++;
      end
    end
  end

  always @(posedge u_mbist.gclk) begin
    gated_edges++;
  end

  // RUN

  int run_cycles;

  task automatic run_bist(input logic [9:0] expect_fail);
    op_count = 0;
    clear_count = 0;
    enable_cycles = 0;
    sequence_errors = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    check(bist_busy && !bist_done && !bist_pass && bist_fail == 10'd0, "start clears the previous result");
    run_cycles = 1;
    while (!bist_done && run_cycles < 20000) begin
      @(negedge clk);
      run_cycles++;
    end
    check(bist_done && !bist_busy, "BIST ends");
    check(run_cycles == MARCH_OPS + DRAIN_CYCLES + 1, $sformatf("BIST takes %0d cycles from start to done", run_cycles));
    check(op_count == MARCH_OPS && sequence_errors == 0, $sformatf("March sequence (%0d operations, %0d wrong)", op_count, sequence_errors));
    check(clear_count == 1, "one clear per run");
    check(enable_cycles == MARCH_OPS + DRAIN_CYCLES, $sformatf("bist_en high for %0d cycles", enable_cycles));
    check(!bist_en, "bus released");
    check(bist_fail == expect_fail, $sformatf("BIST_FAIL 0x%03h, expected 0x%03h", bist_fail, expect_fail));
    check(bist_pass == (expect_fail == 10'd0), "bist_pass");
  endtask

  task automatic set_fault(input int macro, input int kind, input int address, input int other, input int bit_index, input logic value);
    case (macro)
      0: begin u_macro0.fault_kind = kind; u_macro0.fault_address = address; u_macro0.fault_other = other; u_macro0.fault_bit = bit_index; u_macro0.fault_value = value; end
      1: begin u_macro1.fault_kind = kind; u_macro1.fault_address = address; u_macro1.fault_other = other; u_macro1.fault_bit = bit_index; u_macro1.fault_value = value; end
      2: begin u_macro2.fault_kind = kind; u_macro2.fault_address = address; u_macro2.fault_other = other; u_macro2.fault_bit = bit_index; u_macro2.fault_value = value; end
      3: begin u_macro3.fault_kind = kind; u_macro3.fault_address = address; u_macro3.fault_other = other; u_macro3.fault_bit = bit_index; u_macro3.fault_value = value; end
      4: begin u_macro4.fault_kind = kind; u_macro4.fault_address = address; u_macro4.fault_other = other; u_macro4.fault_bit = bit_index; u_macro4.fault_value = value; end
      5: begin u_macro5.fault_kind = kind; u_macro5.fault_address = address; u_macro5.fault_other = other; u_macro5.fault_bit = bit_index; u_macro5.fault_value = value; end
      6: begin u_macro6.fault_kind = kind; u_macro6.fault_address = address; u_macro6.fault_other = other; u_macro6.fault_bit = bit_index; u_macro6.fault_value = value; end
      7: begin u_macro7.fault_kind = kind; u_macro7.fault_address = address; u_macro7.fault_other = other; u_macro7.fault_bit = bit_index; u_macro7.fault_value = value; end
      8: begin u_macro8.fault_kind = kind; u_macro8.fault_address = address; u_macro8.fault_other = other; u_macro8.fault_bit = bit_index; u_macro8.fault_value = value; end
      default: begin u_macro9.fault_kind = kind; u_macro9.fault_address = address; u_macro9.fault_other = other; u_macro9.fault_bit = bit_index; u_macro9.fault_value = value; end
    endcase
  endtask

  task automatic clear_faults();
    for (int m = 0; m < MACROS; m++) begin
      set_fault(m, 0, 0, 0, 0, 1'b0);
    end
  endtask

  initial begin
    int edges_before;
    int depth;
    int kind;
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // reset from an arbitrary state
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    check(!bist_busy && !bist_done && !bist_pass && bist_fail == 10'd0 && !bist_en, "reset values");
    check(!$isunknown({bist_en, bist_rd, bist_wr, bist_addr, bist_data, bist_check, bist_clear, bist_busy,
                       bist_done, bist_pass, bist_fail}), "no unknown output after reset");

    // clock gated while idle
    edges_before = gated_edges;
    repeat (50) @(negedge clk);
    check(gated_edges == edges_before, "BIST clock stopped while idle");

    // clean run
    run_bist(10'd0);
    $display("clean run: %0d cycles from start to done, %0d operations", run_cycles, op_count);
    edges_before = gated_edges;
    repeat (50) @(negedge clk);
    check(gated_edges == edges_before, "BIST clock stopped after the run");
    check(bist_done && bist_pass, "result held while idle");

    // one fault in each macro in turn, then two at once
    for (int m = 0; m < MACROS; m++) begin
      depth = (m < 2) ? 256 : 64;
      kind = 1 + (m % 3);
      clear_faults();
      set_fault(m, kind, $urandom_range(0, depth - 1), $urandom_range(0, depth - 1), $urandom_range(0, (m < 2) ? 31 : 63), 1'($urandom()));
      if (kind == 3) begin
        set_fault(m, kind, 5, 9, 0, 1'b0);
      end
      run_bist(10'(1 << m));
    end
    clear_faults();
    set_fault(0, 1, 255, 0, 31, 1'b1);
    set_fault(9, 2, 63, 0, 0, 1'b0);
    run_bist(10'h201);

    // addresses above 63 reach the alignment memories
    clear_faults();
    set_fault(1, 1, 200, 0, 3, 1'b0);
    run_bist(10'h002);

    // a new start clears the last result
    clear_faults();
    run_bist(10'd0);

    // start while busy is ignored
    op_count = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    run_cycles = 1;
    repeat (100) begin
      @(negedge clk);
      run_cycles++;
    end
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    run_cycles++;
    while (!bist_done) begin
      @(negedge clk);
      run_cycles++;
    end
    check(bist_pass && op_count == MARCH_OPS && run_cycles == MARCH_OPS + DRAIN_CYCLES + 1, "start while busy ignored");

    // reset during a run stops it
    op_count = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (777) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    check(!bist_busy && !bist_done && !bist_pass && bist_fail == 10'd0 && !bist_en, "reset during BIST clears it");
    run_bist(10'd0);

    // test enable opens the gate for shifting
    edges_before = gated_edges;
    test_en = 1'b1;
    repeat (10) @(negedge clk);
    test_en = 1'b0;
    check(gated_edges - edges_before >= 9, "test enable opens the clock gate");

    $display("BIST run: %0d cycles from the start pulse to bist_done (%0d operations, %0d drain)",
             MARCH_OPS + DRAIN_CYCLES + 1, MARCH_OPS, DRAIN_CYCLES);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "tb_mbist: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
