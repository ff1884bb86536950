// Unit test of the stream input stage and the alignment line.
module tb_stream_align;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   errors = 0;
  int   checks = 0;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL cycle %0d %s: %h, expected %h", cycle, what, seen, wanted);
      end
    end
  endtask

  // DOWNLINK INTO THE LINE
  logic [31:0] dl_tdata = '0;
  logic        dl_tvalid = 1'b0;
  logic        dl_tready;
  logic [31:0] stage_data;
  logic        stage_valid;
  logic        line_ready;
  logic        discard = 1'b0;
  logic [15:0] wr_count;
  logic        rd_req = 1'b0;
  logic [15:0] rd_index = '0;
  logic        rd_done;
  logic [31:0] rd_data;
  logic        rd_missing;
  logic        rd_overwritten;
  logic        bist_fail;

  pimc_stream_in #(.SKID(1'b0)) u_stream (
    .clk(clk), .rst(rst),
    .s_tdata(dl_tdata), .s_tvalid(dl_tvalid), .s_tready(dl_tready),
    .m_data(stage_data), .m_valid(stage_valid), .m_ready(line_ready)
  );

  pimc_align_line u_line (
    .clk(clk), .rst(rst), .test_en(1'b0),
    .s_valid(stage_valid), .s_data(stage_data), .s_ready(line_ready),
    .discard(discard), .wr_count(wr_count),
    .rd_req(rd_req), .rd_index(rd_index),
    .rd_done(rd_done), .rd_data(rd_data), .rd_missing(rd_missing), .rd_overwritten(rd_overwritten),
    .bist_en(1'b0), .bist_rd(1'b0), .bist_wr(1'b0), .bist_addr(8'd0), .bist_data(1'b0),
    .bist_check(1'b0), .bist_clear(1'b0), .bist_fail(bist_fail)
  );

  // STREAM STAGE UNDER BACKPRESSURE
  logic [31:0] skid_tdata = '0;
  logic        skid_tvalid = 1'b0;
  logic        skid_tready;
  logic [31:0] skid_out;
  logic        skid_out_valid;
  logic        skid_out_ready = 1'b0;

  pimc_stream_in u_skid (
    .clk(clk), .rst(rst),
    .s_tdata(skid_tdata), .s_tvalid(skid_tvalid), .s_tready(skid_tready),
    .m_data(skid_out), .m_valid(skid_out_valid), .m_ready(skid_out_ready)
  );

  // REFERENCE MODEL OF THE LINE
  logic [31:0] words [65536];
  int          model_count = 0;       // words written, not wrapped
  logic [15:0] model_wr = '0;         // the same, wrapped
  logic        model_stage_valid = 1'b0;
  logic [31:0] model_stage_data;
  bit          model_pending = 1'b0;
  logic [15:0] model_index;
  bit          issued = 1'b0;
  bit          issued_missing;
  bit          issued_overwritten;
  logic [31:0] issued_word;
  bit          done = 1'b0;
  bit          done_missing;
  bit          done_overwritten;
  logic [31:0] done_word;
  int          max_wait = 0;
  int          wait_cycles = 0;
  int          reads = 0;
  int          missing_reads = 0;
  int          overwritten_reads = 0;

  always @(posedge clk) begin
    bit write;
    bit read;
    logic [15:0] ahead;
    logic [15:0] behind;
    cycle <= cycle + 1;
    if (rst) begin
      model_stage_valid = 1'b0;
      model_count = 0;
      model_wr = '0;
      model_pending = 1'b0;
      issued = 1'b0;
      done = 1'b0;
    end else begin
      // outputs seen at this edge
      check("rd_done", 32'(rd_done), 32'(done));
      if (done) begin
        check("rd_missing", 32'(rd_missing), 32'(done_missing));
        check("rd_overwritten", 32'(rd_overwritten), 32'(done_overwritten));
        if (!done_missing && !done_overwritten) begin
          check("rd_data", rd_data, done_word);
        end
      end
      check("wr_count", 32'(wr_count), 32'(model_wr));
      check("line ready", 32'(line_ready), 32'd1);

      // state update for this edge
      done = issued;
      done_missing = issued_missing;
      done_overwritten = issued_overwritten;
      done_word = issued_word;
      write = model_stage_valid && !discard;
      read = model_pending && !write;
      issued = read;
      if (read) begin
        ahead = model_index - model_wr;
        behind = model_wr - model_index;
        issued_missing = ahead < 16'h8000;
        issued_overwritten = !issued_missing && behind >= 16'd257;
        issued_word = words[model_index];
        model_pending = 1'b0;
        max_wait = wait_cycles > max_wait ? wait_cycles : max_wait;
      end
      if (model_pending) begin
        wait_cycles++;
      end
      if (rd_req) begin
        model_pending = 1'b1;
        model_index = rd_index;
        wait_cycles = 0;
      end
      if (write) begin
        words[model_wr] = model_stage_data;
        model_wr++;
        model_count++;
      end
      model_stage_valid = dl_tvalid && dl_tready;
      model_stage_data = dl_tdata;
    end
  end

  // tready follows reset at once and is high otherwise
  always @(negedge clk) begin
    check("dl_tready", 32'(dl_tready), 32'(!rst));
  end

  // DOWNLINK STIMULUS
  initial begin
    int burst;
    int phase;
    burst = 0;
    repeat (3) @(posedge clk);
    #0.1 rst = 1'b0;
    for (int n = 0; n < CYCLES; n++) begin
      @(posedge clk);
      #0.1;
      phase = (n / 5000) % 4;
      if (burst >= 8) begin
        dl_tvalid = 1'b0;
        burst = 0;
      end else begin
        case (phase)
          0: dl_tvalid = $urandom_range(3) != 0;
          1: dl_tvalid = $urandom_range(7) == 0;
          default: dl_tvalid = $urandom_range(1) == 0;
        endcase
        burst = dl_tvalid ? burst + 1 : 0;
      end
      dl_tdata = $urandom;
      discard = phase == 3 && ((n / 1000) % 2 == 0);
    end
  end

  // READ REQUESTS
  initial begin
    int offset;
    @(negedge rst);
    repeat (20) @(posedge clk);
    while (cycle < CYCLES) begin
      repeat ($urandom_range(14)) @(posedge clk);
      #0.1;
      case ($urandom_range(7))
        0: offset = $urandom_range(3);
        1: offset = -256;
        2: offset = -257;
        3: offset = -257 - $urandom_range(40000);
        default: offset = -1 - $urandom_range(250);
      endcase
      rd_req = 1'b1;
      rd_index = 16'(wr_count + offset);
      @(posedge clk);
      #0.1;
      rd_req = 1'b0;
      while (!rd_done) begin
        @(posedge clk);
        #0.1;
      end
      reads++;
      missing_reads += int'(rd_missing);
      overwritten_reads += int'(rd_overwritten);
    end
  end

  // BACKPRESSURE RUN OF THE STREAM STAGE
  logic [31:0] skid_sent [$];
  initial begin
    @(negedge rst);
    while (cycle < CYCLES / 4) begin
      @(posedge clk);
      #0.1;
      skid_out_ready = $urandom_range(2) != 0;
      if (!skid_tvalid || skid_tready) begin
        skid_tvalid = $urandom_range(1) == 0;
        skid_tdata = $urandom;
      end
    end
    skid_tvalid = 1'b0;
    skid_out_ready = 1'b1;
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (skid_tvalid && skid_tready) begin
        skid_sent.push_back(skid_tdata);
      end
      if (skid_out_valid && skid_out_ready) begin
        check("skid order", skid_out, skid_sent.size() > 0 ? skid_sent.pop_front() : 32'hdeadbeef);
      end
    end
  end

  initial begin
    wait (cycle == CYCLES + 20);
    check("skid drained", 32'(skid_sent.size()), 32'd0);
    $display("reads %0d (missing %0d, overwritten %0d), longest wait %0d cycles, words %0d",
             reads, missing_reads, overwritten_reads, max_wait, model_count);
    if (missing_reads == 0 || overwritten_reads == 0 || model_count < 65536) begin
      errors++;
      $display("FAIL stimulus did not reach every case");
    end
    if (errors == 0) begin
      $display("tb_stream_align: %0d passed, 0 failed", checks);
    end else begin
      $error("tb_stream_align: %0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

endmodule
