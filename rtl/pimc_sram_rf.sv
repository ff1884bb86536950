// Two-port 64x64 register-file wrapper with its BIST port and clock gates.
module pimc_sram_rf (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        bist_en,
  input  logic        bist_rd,
  input  logic        bist_wr,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        bist_in_range;
  logic        mem_ren;
  logic [5:0]  mem_raddr;
  logic        mem_wen;
  logic [5:0]  mem_waddr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;
  logic        mem_rclk;
  logic        mem_wclk;
  logic        check_pending;
  logic        check_value;
  logic        mismatch;

  // PORT SELECT
  assign bist_in_range = bist_addr[7:6] == 2'b00;

  assign mem_ren   = bist_en ? (bist_rd & bist_in_range) : rd_en;
  assign mem_raddr = bist_en ? bist_addr[5:0] : rd_addr;
  assign mem_wen   = bist_en ? (bist_wr & bist_in_range) : wr_en;
  assign mem_waddr = bist_en ? bist_addr[5:0] : wr_addr;
  assign mem_wdata = bist_en ? {64{bist_data}} : wr_data;

  // CLOCK GATES
  pimc_clock_gate u_rgate (
    .clk     (clk),
    .enable  (mem_ren | rst),
    .test_en (test_en),
    .gclk    (mem_rclk)
  );

  pimc_clock_gate u_wgate (
    .clk     (clk),
    .enable  (mem_wen | rst),
    .test_en (test_en),
    .gclk    (mem_wclk)
  );

  // The read port is clocked only when it reads, so its output holds the
  // last read word without a register here.
  fakeregfile_64x64 u_macro (
    .rclk      (mem_rclk),
    .ren_in    (mem_ren),
    .raddr_in  (mem_raddr),
    .rdata_out (mem_rdata),
    .wclk      (mem_wclk),
    .wen_in    (mem_wen),
    .waddr_in  (mem_waddr),
    .wdata_in  (mem_wdata),
    .wmask_in  ({64{1'b1}})
  );

  assign rd_data = mem_rdata;

  // BIST COMPARE
  always_ff @(posedge clk) begin
    if (rst) begin
      check_pending <= 1'b0;
      check_value   <= 1'b0;
    end else begin
      check_pending <= bist_en & bist_rd & bist_in_range & bist_check;
      check_value   <= bist_data;
    end
  end

  assign mismatch = check_pending & (check_value ? ~&mem_rdata : |mem_rdata);

  // A mismatch in the cycle of a clear still sets the flag.
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= (bist_fail & ~bist_clear) | mismatch;
    end
  end

endmodule
