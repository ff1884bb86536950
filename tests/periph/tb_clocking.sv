// Unit test of the clock gate, clock mux, synchroniser and reset synchroniser.
module tb_clocking;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic clk_test = 1'b0;
  int   errors = 0;
  int   checks = 0;

  always #0.5 clk = ~clk;
  always #2.5 clk_test = ~clk_test;

  task automatic check(input string what, input logic seen, input logic wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      $display("FAIL %0t %s: %b, expected %b", $time, what, seen, wanted);
    end
  endtask

  // CLOCK GATE
  logic enable = 1'b0;
  logic test_en = 1'b0;
  logic gclk;
  int   gated_edges = 0;

  pimc_clock_gate u_gate (.clk(clk), .enable(enable), .test_en(test_en), .gclk(gclk));

  always @(posedge gclk) begin
    gated_edges++;
  end

  // CLOCK MUX
  logic test_mode = 1'b0;
  logic clk_out;

  pimc_clock_mux u_mux (.clk_func(clk), .clk_test(clk_test), .test_mode(test_mode), .clk_out(clk_out));

  // SYNCHRONISERS
  logic       rst_n = 1'b0;
  logic       rst;
  logic [2:0] sync_d = '0;
  logic [2:0] sync_q;

  pimc_reset_sync #(.STAGES(3)) u_reset (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst(rst));
  pimc_sync #(.STAGES(2), .WIDTH(3)) u_sync (.clk(clk), .rst(rst), .d(sync_d), .q(sync_q));

  initial begin
    int edges;

    // reset release on the third edge, assertion without a clock edge
    repeat (4) @(posedge clk);
    #0.2;
    check("rst held", rst, 1'b1);
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    check("rst after edge 1", rst, 1'b1);
    @(posedge clk);
    #0.1;
    check("rst after edge 2", rst, 1'b1);
    @(posedge clk);
    #0.1;
    check("rst after edge 3", rst, 1'b0);
    #0.2;
    rst_n = 1'b0;
    #0.01;
    check("rst asserts at once", rst, 1'b1);
    #0.1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    check("rst released again", rst, 1'b0);

    // two-stage synchroniser
    sync_d = 3'b101;
    @(posedge clk);
    #0.1;
    check("sync after 1", sync_q == 3'b101, 1'b0);
    @(posedge clk);
    #0.1;
    check("sync after 2", sync_q == 3'b101, 1'b1);

    // clock gate passes whole pulses only while enabled
    gated_edges = 0;
    repeat (5) @(posedge clk);
    check("gate closed", gated_edges == 0, 1'b1);
    #0.1 enable = 1'b1;
    repeat (5) @(posedge clk);
    #0.1 enable = 1'b0;
    @(posedge clk);
    #0.1;
    check("gate open 5 edges", gated_edges == 5, 1'b1);
    check("gate closed, clock low", gclk, 1'b0);
    // an enable raised in the low phase opens the next edge, one dropped
    // again before that edge does not
    @(negedge clk);
    #0.1;
    enable = 1'b1;
    #0.1;
    enable = 1'b0;
    @(posedge clk);
    #0.1;
    check("short enable in the low phase", gated_edges == 5, 1'b1);
    @(negedge clk);
    #0.1;
    enable = 1'b1;
    @(posedge clk);
    #0.1;
    enable = 1'b0;
    check("enable raised in the low phase", gated_edges == 6, 1'b1);
    test_en = 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    check("test enable opens", gated_edges == 9, 1'b1);
    test_en = 1'b0;

    // clock mux and the reset bypass in shift mode
    @(posedge clk);
    #0.2;
    check("mux func high", clk_out, clk);
    #0.5;
    check("mux func low", clk_out, clk);
    test_mode = 1'b1;
    for (int k = 0; k < 20; k++) begin
      #0.37;
      check("mux test", clk_out, clk_test);
    end
    rst_n = 1'b0;
    #0.01;
    check("bypass assert", rst, 1'b1);
    rst_n = 1'b1;
    #0.01;
    check("bypass release", rst, 1'b0);
    test_mode = 1'b0;
    #0.01;
    check("chain still in reset", rst, 1'b1);

    if (errors == 0) begin
      $display("tb_clocking: %0d passed, 0 failed", checks);
    end else begin
      $error("tb_clocking: %0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

endmodule
