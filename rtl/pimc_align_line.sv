// Alignment line of one downlink carrier: writes every sample, reads the paired word.
module pimc_align_line (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        s_valid,
  input  logic [31:0] s_data,
  output logic        s_ready,
  input  logic        discard,
  output logic [15:0] wr_count,
  input  logic        rd_req,
  input  logic [15:0] rd_index,
  output logic        rd_done,
  output logic [31:0] rd_data,
  output logic        rd_missing,
  output logic        rd_overwritten,
  input  logic        bist_en,
  input  logic        bist_rd,
  input  logic        bist_wr,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        write;
  logic        read;
  logic        read_pending;
  logic [15:0] read_index;
  logic [15:0] ahead;             // read_index - wr_count
  logic        not_written;
  logic [15:0] behind;            // wr_count - read_index
  logic        read_issued;
  logic        issued_missing;
  logic        issued_overwritten;
  logic [31:0] mem_rdata;

  // Writes take every sample, so the line never stalls the downlink.
  assign s_ready = 1'b1;
  assign write   = s_valid & ~discard;
  assign read    = read_pending & ~write;

  // WRITE COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_count <= '0;
    end else if (write) begin
      wr_count <= wr_count + 16'd1;
    end
  end

  // READ REQUEST
  // A read waits for a cycle without a write; the downlink sends at most
  // eight words back to back.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_index   <= '0;
    end else if (rd_req) begin
      read_pending <= 1'b1;
      read_index   <= rd_index;
    end else if (read) begin
      read_pending <= 1'b0;
    end
  end

  // The count is stable in the read cycle, so the word's state is judged
  // there: not yet written, or already replaced by a word 256 later.
  assign ahead  = read_index - wr_count;
  assign behind = wr_count - read_index;
  assign not_written = ahead < 16'h8000;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued        <= 1'b0;
      issued_missing     <= 1'b0;
      issued_overwritten <= 1'b0;
    end else begin
      read_issued <= read;
      if (read) begin
        issued_missing     <= not_written;
        issued_overwritten <= !not_written && behind >= 16'd257;
      end
    end
  end

  pimc_sram_sp u_sram (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .en         (write | read),
    .we         (write),
    .addr       (write ? wr_count[7:0] : read_index[7:0]),
    .wdata      (s_data),
    .rdata      (mem_rdata),
    .bist_en    (bist_en),
    .bist_rd    (bist_rd),
    .bist_wr    (bist_wr),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

  // READ RESULT
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_done        <= 1'b0;
      rd_data        <= '0;
      rd_missing     <= 1'b0;
      rd_overwritten <= 1'b0;
    end else begin
      rd_done <= read_issued;
      if (read_issued) begin
        rd_data        <= mem_rdata;
        rd_missing     <= issued_missing;
        rd_overwritten <= issued_overwritten;
      end
    end
  end

endmodule
