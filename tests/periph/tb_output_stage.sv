// Unit test of the uplink output stage: arithmetic, latency and backpressure.
module tb_output_stage;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = 3;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        take = 1'b0;
  logic [31:0] d = '0;
  logic [33:0] estimate = '0;
  logic        zero_estimate = 1'b0;
  logic [31:0] m_data;
  logic        m_valid;
  logic        m_ready = 1'b1;
  logic        full;

  logic [66:0] stimulus [0:4096];
  logic [31:0] expected [0:4096];
  string       vector_dir;
  int          errors = 0;
  int          checks = 0;

  always #0.5 clk = ~clk;

  pimc_output_stage u_dut (
    .clk(clk), .rst(rst), .take(take), .d(d), .estimate(estimate), .zero_estimate(zero_estimate),
    .m_data(m_data), .m_valid(m_valid), .m_ready(m_ready), .full(full)
  );

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] wanted, input int n);
    checks++;
    if (seen !== wanted) begin
      errors++;
      $display("FAIL vector %0d %s: %h, expected %h", n, what, seen, wanted);
    end
  endtask

  initial begin
    int count;
    int stall;
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/periph/vectors";
    end
    $readmemh({vector_dir, "/output_in.hex"}, stimulus);
    $readmemh({vector_dir, "/output_out.hex"}, expected);
    count = int'(stimulus[0]);
    if (count == 0 || count > 4096) begin
      $fatal(1, "no output vectors in %s", vector_dir);
    end

    repeat (3) @(posedge clk);
    #0.1 rst = 1'b0;
    @(posedge clk);
    #0.1;
    check("full after reset", 32'(full), 32'd0, 0);

    for (int n = 1; n <= count; n++) begin
      {zero_estimate, estimate, d} = stimulus[n];
      take = 1'b1;
      stall = ($urandom_range(3) == 0) ? $urandom_range(1, 6) : 0;
      m_ready = stall == 0;
      @(posedge clk);
      #0.1;
      take = 1'b0;
      d = $urandom;
      estimate = {$urandom, $urandom};

      // ul_out appears exactly LATENCY cycles after the take
      for (int k = 1; k < LATENCY; k++) begin
        check("early valid", 32'(m_valid), 32'd0, n);
        check("full while busy", 32'(full), 32'd1, n);
        @(posedge clk);
        #0.1;
      end
      check("valid at latency", 32'(m_valid), 32'd1, n);
      check("data", m_data, expected[n], n);

      // held unchanged while ul_out_tready is low
      for (int k = 0; k < stall; k++) begin
        @(posedge clk);
        #0.1;
        check("held valid", 32'(m_valid), 32'd1, n);
        check("held data", m_data, expected[n], n);
        check("full while held", 32'(full), 32'd1, n);
      end
      m_ready = 1'b1;
      @(posedge clk);
      #0.1;
      check("valid after handshake", 32'(m_valid), 32'd0, n);
      check("full after handshake", 32'(full), 32'd0, n);
      repeat ($urandom_range(2)) @(posedge clk);
      #0.1;
    end

    if (errors == 0) begin
      $display("tb_output_stage: %0d passed, 0 failed", checks);
    end else begin
      $error("tb_output_stage: %0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

endmodule
