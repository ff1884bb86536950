// Unit test of the memory wrappers and macro models, BIST port included.
module tb_sram;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   errors = 0;
  int   checks = 0;
  string fault_target;

  always #1 clk = ~clk;

  // SINGLE-PORT WRAPPER
  logic        sp_en, sp_we;
  logic [7:0]  sp_addr;
  logic [31:0] sp_wdata, sp_rdata;
  logic        sp_bist_fail;

  // REGISTER-FILE WRAPPER
  logic        rf_rd_en, rf_wr_en;
  logic [5:0]  rf_rd_addr, rf_wr_addr;
  logic [63:0] rf_wr_data, rf_rd_data;
  logic        rf_bist_fail;

  // BIST BUS
  logic       bist_en, bist_rd, bist_wr, bist_data, bist_check, bist_clear;
  logic [7:0] bist_addr;

  pimc_sram_sp u_sp (
    .clk(clk), .rst(rst), .test_en(1'b0),
    .en(sp_en), .we(sp_we), .addr(sp_addr), .wdata(sp_wdata), .rdata(sp_rdata),
    .bist_en(bist_en), .bist_rd(bist_rd), .bist_wr(bist_wr), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_check(bist_check), .bist_clear(bist_clear), .bist_fail(sp_bist_fail)
  );

  pimc_sram_rf u_rf (
    .clk(clk), .rst(rst), .test_en(1'b0),
    .rd_en(rf_rd_en), .rd_addr(rf_rd_addr), .rd_data(rf_rd_data),
    .wr_en(rf_wr_en), .wr_addr(rf_wr_addr), .wr_data(rf_wr_data),
    .bist_en(bist_en), .bist_rd(bist_rd), .bist_wr(bist_wr), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_check(bist_check), .bist_clear(bist_clear), .bist_fail(rf_bist_fail)
  );

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      $display("FAIL %s: got %h, expected %h", what, seen, wanted);
    end
  endtask

  task automatic idle();
    sp_en = 1'b0;
    sp_we = 1'b0;
    rf_rd_en = 1'b0;
    rf_wr_en = 1'b0;
    bist_rd = 1'b0;
    bist_wr = 1'b0;
    bist_check = 1'b0;
    bist_clear = 1'b0;
  endtask

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // BIST OPERATIONS
  task automatic bist_write_all(input logic value, input int depth);
    for (int a = 0; a < depth; a++) begin
      idle();
      bist_wr = 1'b1;
      bist_addr = 8'(a);
      bist_data = value;
      step();
    end
    idle();
  endtask

  task automatic bist_read_all(input logic value, input int depth);
    for (int a = 0; a < depth; a++) begin
      idle();
      bist_rd = 1'b1;
      bist_check = 1'b1;
      bist_addr = 8'(a);
      bist_data = value;
      step();
    end
    idle();
    step();
  endtask

  logic [31:0] sp_image [256];
  logic [63:0] rf_image [64];
  bit expect_sp_fault;
  bit expect_rf_fault;

  initial begin
    idle();
    bist_en = 1'b0;
    bist_addr = '0;
    bist_data = 1'b0;
    sp_addr = '0;
    sp_wdata = '0;
    rf_rd_addr = '0;
    rf_wr_addr = '0;
    rf_wr_data = '0;
    fault_target = "";
    void'($value$plusargs("bist_fault=%s", fault_target));
    expect_sp_fault = fault_target == "u_sp";
    expect_rf_fault = fault_target == "u_rf";
    repeat (4) step();
    rst = 1'b0;
    step();

    // FUNCTIONAL WRITES AND READS
    if (fault_target == "") begin
      for (int a = 0; a < 256; a++) begin
        sp_image[a] = $urandom;
        idle();
        sp_en = 1'b1;
        sp_we = 1'b1;
        sp_addr = 8'(a);
        sp_wdata = sp_image[a];
        if (a < 64) begin
          rf_image[a] = {$urandom, $urandom};
          rf_wr_en = 1'b1;
          rf_wr_addr = 6'(a);
          rf_wr_data = rf_image[a];
        end
        step();
      end

      for (int n = 0; n < 300; n++) begin
        int a;
        int b;
        logic [31:0] sp_word;
        logic [63:0] rf_word;
        a = $urandom_range(255);
        b = $urandom_range(255);
        idle();
        sp_en = 1'b1;
        sp_addr = 8'(a);
        rf_rd_en = 1'b1;
        rf_rd_addr = 6'(a);
        step();
        expect_equal("sp read", 64'(sp_rdata), 64'(sp_image[a]));
        expect_equal("rf read", rf_rd_data, rf_image[a % 64]);
        sp_word = sp_image[a];
        rf_word = rf_image[a % 64];

        // a write or an idle cycle after the read keeps the read word
        idle();
        if (n % 2 == 0) begin
          sp_image[b] = $urandom;
          sp_en = 1'b1;
          sp_we = 1'b1;
          sp_addr = 8'(b);
          sp_wdata = sp_image[b];
          rf_image[b % 64] = {$urandom, $urandom};
          rf_wr_en = 1'b1;
          rf_wr_addr = 6'(b);
          rf_wr_data = rf_image[b % 64];
        end
        step();
        idle();
        step();
        expect_equal("sp hold", 64'(sp_rdata), 64'(sp_word));
        expect_equal("rf hold", rf_rd_data, rf_word);
      end

      // read and write of one register-file address on one edge
      idle();
      rf_rd_en = 1'b1;
      rf_rd_addr = 6'd5;
      rf_wr_en = 1'b1;
      rf_wr_addr = 6'd5;
      rf_wr_data = ~rf_image[5];
      step();
      idle();
      expect_equal("rf read during write", rf_rd_data, rf_image[5]);
      rf_image[5] = ~rf_image[5];
      rf_rd_en = 1'b1;
      step();
      idle();
      expect_equal("rf read after write", rf_rd_data, rf_image[5]);
    end

    // BIST WITH MATCHING DATA
    bist_en = 1'b1;
    idle();
    bist_clear = 1'b1;
    step();
    for (int value = 0; value < 2; value++) begin
      bist_write_all(value[0], 256);
      bist_read_all(value[0], 256);
    end
    expect_equal("sp bist pass", 64'(sp_bist_fail), 64'(expect_sp_fault));
    expect_equal("rf bist pass", 64'(rf_bist_fail), 64'(expect_rf_fault));

    if (fault_target == "") begin
      // an address beyond 63 does not alias into the register file
      bist_write_all(1'b0, 64);
      idle();
      bist_wr = 1'b1;
      bist_addr = 8'd64;
      bist_data = 1'b1;
      step();
      bist_read_all(1'b0, 64);
      expect_equal("rf out of range", 64'(rf_bist_fail), 64'd0);

      // a wrong expectation sets the sticky flag, and clear removes it
      idle();
      bist_rd = 1'b1;
      bist_check = 1'b1;
      bist_addr = 8'd3;
      bist_data = 1'b1;
      step();
      idle();
      step();
      expect_equal("sp bist mismatch", 64'(sp_bist_fail), 64'd1);
      expect_equal("rf bist mismatch", 64'(rf_bist_fail), 64'd1);
      repeat (3) step();
      expect_equal("sp bist sticky", 64'(sp_bist_fail), 64'd1);
      bist_clear = 1'b1;
      step();
      idle();
      expect_equal("sp bist clear", 64'(sp_bist_fail), 64'd0);
      expect_equal("rf bist clear", 64'(rf_bist_fail), 64'd0);

      // a read without check leaves the flag alone
      bist_rd = 1'b1;
      bist_addr = 8'd3;
      bist_data = 1'b1;
      step();
      idle();
      step();
      expect_equal("sp read without check", 64'(sp_bist_fail), 64'd0);

      // functional ports are ignored while BIST owns the macros
      sp_en = 1'b1;
      sp_we = 1'b1;
      sp_addr = 8'd3;
      sp_wdata = '1;
      step();
      idle();
      bist_read_all(1'b0, 8);
      expect_equal("sp functional port ignored", 64'(sp_bist_fail), 64'd0);
    end

    if (errors == 0) begin
      $display("tb_sram: %0d passed, 0 failed", checks);
    end else begin
      $error("tb_sram: %0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

endmodule
