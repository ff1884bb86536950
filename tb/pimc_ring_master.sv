`timescale 1ns/1ps
// Register ring master of the testbench, closing the ring around one node.
module pimc_ring_master
  import pimc_tb_pkg::*;
(
  input  logic       clk,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);

  int cycle = 0;                            // clk_ring edges seen by the monitor
  bit lenient = 0;                          // set while a reset may cut frames, which are then not judged
  int response_limit = RING_RESPONSE_TIME;  // clk_ring cycles from request byte 3 to response byte 0

  logic [31:0] frame_word[$];
  int          frame_stamp[$];
  logic [7:0]  loose_data[$];
  int          loose_stamp[$];

  logic [7:0]  rx_bytes[4];
  int          rx_count = 0;
  int          rx_stamp = 0;

  initial begin
    ring_in_data = 8'h00;
    ring_in_frame = 1'b0;
    foreach (rx_bytes[i])
      rx_bytes[i] = 8'h00;
  end

  // RECEIVE
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (ring_out_frame === 1'b1) begin
      if (rx_count != 0 && !lenient)
        fail($sformatf("ring: frame cut after %0d bytes by a new frame marker", rx_count));
      rx_bytes[0] = ring_out_data;
      rx_stamp = cycle;
      rx_count = 1;
    end else if (rx_count != 0) begin
      rx_bytes[rx_count] = ring_out_data;
      rx_count++;
      if (rx_count == 4) begin
        frame_word.push_back({rx_bytes[0], rx_bytes[1], rx_bytes[2], rx_bytes[3]});
        frame_stamp.push_back(rx_stamp);
        rx_count = 0;
      end
    end else if (ring_out_data !== 8'h00) begin
      loose_data.push_back(ring_out_data);
      loose_stamp.push_back(cycle);
    end
  end

  // TRANSMIT
  // A byte driven at a falling edge is taken by the node at the next rising edge,
  // which the monitor numbers cycle + 1.
  task automatic send_byte(input logic frame, input logic [7:0] data, output int stamp);
    @(negedge clk);
    ring_in_frame = frame;
    ring_in_data = data;
    stamp = cycle + 1;
  endtask

  task automatic send_idle(input int count);
    int stamp;
    repeat (count)
      send_byte(1'b0, 8'h00, stamp);
  endtask

  task automatic send_frame(input logic [31:0] word, output int first_stamp, output int last_stamp);
    int stamp;
    send_byte(1'b1, word[31:24], first_stamp);
    send_byte(1'b0, word[23:16], stamp);
    send_byte(1'b0, word[15:8], stamp);
    send_byte(1'b0, word[7:0], last_stamp);
    @(negedge clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
  endtask

  function automatic void flush();
    frame_word.delete();
    frame_stamp.delete();
    loose_data.delete();
    loose_stamp.delete();
  endfunction

  task automatic settle(input int cycles);
    repeat (cycles)
      @(posedge clk);
    rx_count = 0;
    flush();
  endtask

  function automatic void expect_quiet(input string context_text);
    if (frame_word.size() != 0 && !lenient)
      fail($sformatf("ring: unexpected frame %08h at cycle %0d (%s)", frame_word[0], frame_stamp[0], context_text));
    if (loose_data.size() != 0 && !lenient)
      fail($sformatf("ring: unexpected byte %02h at cycle %0d (%s)", loose_data[0], loose_stamp[0], context_text));
    flush();
  endfunction

  // ACCESS
  // One process serves every access, so that callers stay small when the simulator inlines tasks.
  bit          request_pending = 0;
  bit          write = 0;
  logic [7:0]  addr = 8'h00;
  logic [15:0] wdata = 16'h0000;
  int          limit = RING_RESPONSE_LIMIT;
  logic [15:0] rdata = 16'h0000;
  logic [1:0]  status = 2'd0;
  bit          timed_out = 0;

  task automatic access(input bit access_write, input logic [7:0] access_addr, input logic [15:0] access_wdata,
                        output logic [15:0] access_rdata, output logic [1:0] access_status,
                        output bit access_timed_out, input int access_limit = RING_RESPONSE_LIMIT);
    while (request_pending)
      @(posedge clk);
    write = access_write;
    addr = access_addr;
    wdata = access_wdata;
    limit = access_limit;
    request_pending = 1;
    wait (request_pending == 0);
    access_rdata = rdata;
    access_status = status;
    access_timed_out = timed_out;
  endtask

  initial
    forever begin
      wait (request_pending == 1);
      serve_access();
      request_pending = 0;
    end

  task automatic serve_access();
    logic [31:0] request;
    logic [31:0] response;
    int first_stamp;
    int last_stamp;
    int response_stamp;
    int waited;

    expect_quiet($sformatf("before access to %s", register_name(addr)));
    request = {1'b1, write, 6'd0, addr, write ? wdata : 16'h0000};
    send_frame(request, first_stamp, last_stamp);

    waited = 0;
    while (frame_word.size() == 0 && waited < limit) begin
      @(posedge clk);
      #0.001;
      waited++;
    end

    rdata = 16'h0000;
    status = RING_ERROR;
    timed_out = (frame_word.size() == 0);
    if (timed_out) begin
      if (!lenient)
        fail($sformatf("ring: no response to %s %s within %0d cycles", write ? "write" : "read",
                       register_name(addr), limit));
      flush();
      return;
    end

    response = frame_word.pop_front();
    response_stamp = frame_stamp.pop_front();
    if (!lenient) begin
      if (response_stamp - last_stamp > response_limit)
        fail_rule("ring response time", $sformatf("ring: response byte 0 %0d cycles after request byte 3",
                                                  response_stamp - last_stamp));
    end
    if (loose_data.size() != 0 && !lenient)
      fail($sformatf("ring: request bytes for the node left it as %02h at cycle %0d", loose_data[0], loose_stamp[0]));
    loose_data.delete();
    loose_stamp.delete();

    status = response[29:28];
    rdata = response[15:0];
    if (!lenient) begin
      if (response[31] !== 1'b0 || response[30] !== write || response[27:24] !== 4'h0)
        fail($sformatf("ring: bad response byte 0 %02h to %s %s", response[31:24], write ? "write" : "read",
                       register_name(addr)));
      if (response[23:16] !== addr)
        fail($sformatf("ring: response names address %02h for %02h", response[23:16], addr));
      if (status == 2'd3)
        fail($sformatf("ring: reserved status 3 from %s", register_name(addr)));
      if (write && status != RING_ERROR && rdata !== wdata)
        fail($sformatf("ring: write response to %s carries %04h for %04h", register_name(addr), rdata, wdata));
    end
  endtask

  // Access with the status that the address calls for.
  task automatic write_reg(input logic [7:0] target, input logic [15:0] data);
    logic [15:0] echo;
    logic [1:0] result;
    bit missing;
    access(1'b1, target, data, echo, result, missing);
    if (!missing && result != (is_mapped(target) ? RING_DONE : RING_UNMAPPED))
      fail($sformatf("ring: write %04h to %s gave status %0d", data, register_name(target), result));
  endtask

  task automatic read_reg(input logic [7:0] target, output logic [15:0] data);
    logic [1:0] result;
    bit missing;
    access(1'b0, target, 16'h0000, data, result, missing);
    if (!missing && result != (is_mapped(target) ? RING_DONE : RING_UNMAPPED))
      fail($sformatf("ring: read of %s gave status %0d", register_name(target), result));
  endtask

  task automatic expect_reg(input logic [7:0] target, input logic [15:0] expected, input logic [15:0] mask,
                            input string context_text);
    logic [15:0] data;
    read_reg(target, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: %s reads %04h, expected %04h (mask %04h)", context_text, register_name(target),
                     data, expected, mask));
  endtask

  // FORWARDING
  // A frame that is not for this node must come back one cycle later, a request with its hop count less one.
  task automatic expect_forward(input logic [31:0] word);
    logic [31:0] expected;
    int first_stamp;
    int last_stamp;
    expect_quiet("before forwarding");
    expected = word;
    if (word[31])
      expected[29:24] = word[29:24] - 6'd1;
    send_frame(word, first_stamp, last_stamp);
    repeat (3)
      @(posedge clk);
    #0.001;
    if (frame_word.size() != 1)
      fail($sformatf("ring: frame %08h came back as %0d frames", word, frame_word.size()));
    else if (frame_word[0] !== expected || frame_stamp[0] != first_stamp + 1)
      fail($sformatf("ring: frame %08h came back as %08h after %0d cycles, expected %08h after 1", word,
                     frame_word[0], frame_stamp[0] - first_stamp, expected));
    flush();
    repeat (3)
      @(posedge clk);
    #0.001;
    expect_quiet("after forwarding");
  endtask

  task automatic expect_loose_forward(input logic [7:0] data);
    int stamp;
    expect_quiet("before a loose byte");
    send_byte(1'b0, data, stamp);
    send_idle(1);
    repeat (2)
      @(posedge clk);
    #0.001;
    if (loose_data.size() != 1 || loose_data[0] !== data || loose_stamp[0] != stamp + 1)
      fail($sformatf("ring: byte %02h without a frame marker was not passed on one cycle later", data));
    flush();
    repeat (3)
      @(posedge clk);
    #0.001;
    expect_quiet("after a loose byte");
  endtask

endmodule
