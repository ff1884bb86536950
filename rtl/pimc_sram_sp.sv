// Single-port 256x32 memory wrapper with its BIST port and clock gate.
module pimc_sram_sp (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic        bist_rd,
  input  logic        bist_wr,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;
  logic        mem_clk;
  logic        read_done;     // macro output holds the last read
  logic [31:0] read_hold;
  logic        check_pending;
  logic        check_value;
  logic        mismatch;

  // PORT SELECT
  assign mem_ce    = bist_en ? (bist_rd | bist_wr) : en;
  assign mem_we    = bist_en ? bist_wr : we;
  assign mem_addr  = bist_en ? bist_addr : addr;
  assign mem_wdata = bist_en ? {32{bist_data}} : wdata;

  pimc_clock_gate u_gate (
    .clk     (clk),
    .enable  (mem_ce | rst),
    .test_en (test_en),
    .gclk    (mem_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (mem_clk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_addr),
    .wd_in   (mem_wdata),
    .rd_out  (mem_rdata)
  );

  // READ DATA HOLD
  // A write also drives the macro output (with the old word at the written
  // address), so the last read word is kept here and shown after a write.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= mem_ce & ~mem_we;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_hold <= '0;
    end else if (read_done) begin
      read_hold <= mem_rdata;
    end
  end

  assign rdata = read_done ? mem_rdata : read_hold;

  // BIST COMPARE
  always_ff @(posedge clk) begin
    if (rst) begin
      check_pending <= 1'b0;
      check_value   <= 1'b0;
    end else begin
      check_pending <= bist_en & bist_rd & ~bist_wr & bist_check;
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
