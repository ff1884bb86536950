// Unit test of the basis generator against the Python reference vectors.
module tb_basis;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = 21;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         start = 1'b0;
  logic [31:0]  x0 = '0;
  logic [31:0]  x1 = '0;
  logic         zero = 1'b0;
  logic [2:0]   s0 = '0;
  logic [2:0]   s1 = '0;
  logic [2:0]   s2 = '0;
  logic         valid;
  logic [107:0] c;

  logic [75:0]  stimulus [0:4096];
  logic [107:0] expected [0:4096];
  string        vector_dir;
  int           errors = 0;
  int           checks = 0;
  int           cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  pimc_basis u_dut (
    .clk(clk), .rst(rst), .test_en(1'b0),
    .start(start), .x0(x0), .x1(x1), .zero(zero),
    .s0(s0), .s1(s1), .s2(s2),
    .valid(valid), .c(c)
  );

  initial begin
    int count;
    int started;
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/periph/vectors";
    end
    $readmemh({vector_dir, "/basis_in.hex"}, stimulus);
    $readmemh({vector_dir, "/basis_out.hex"}, expected);
    count = int'(stimulus[0]);
    if (count == 0 || count > 4096) begin
      $fatal(1, "no basis vectors in %s", vector_dir);
    end

    repeat (3) @(posedge clk);
    #0.1 rst = 1'b0;

    for (int n = 1; n <= count; n++) begin
      // idle gap of 0 to 3 cycles; a gap of 0 starts in the valid cycle
      repeat ($urandom_range(3)) @(posedge clk);
      #0.1;
      {zero, s2, s1, s0, x1, x0} = stimulus[n][73:0];
      start = 1'b1;
      started = cycle;
      @(posedge clk);
      #0.1;
      start = 1'b0;
      x0 = $urandom;
      x1 = $urandom;
      zero = 1'b0;
      while (!valid) begin
        @(posedge clk);
        #0.1;
        if (cycle - started > 40) begin
          $fatal(1, "no valid for vector %0d", n);
        end
      end
      checks++;
      if (cycle - started != LATENCY) begin
        errors++;
        $display("FAIL vector %0d: latency %0d", n, cycle - started);
      end
      if (c !== expected[n]) begin
        errors++;
        $display("FAIL vector %0d: c %h, expected %h", n, c, expected[n]);
      end
    end

    if (errors == 0) begin
      $display("tb_basis: %0d passed, 0 failed", checks);
    end else begin
      $error("tb_basis: %0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

endmodule
