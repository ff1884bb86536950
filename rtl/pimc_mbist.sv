// March C- memory BIST controller broadcasting to every macro wrapper.
module pimc_mbist #(
  parameter int DRAIN_CYCLES = 8    // 1 to 16: last read, wrapper compare and drain
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       test_en,
  input  logic       start,
  output logic       bist_en,
  output logic       bist_rd,
  output logic       bist_wr,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_check,
  output logic       bist_clear,
  input  logic [9:0] macro_fail,     // sticky flags from the wrappers
  output logic       bist_busy,
  output logic       bist_done,
  output logic       bist_pass,
  output logic [9:0] bist_fail
);

  typedef enum logic [1:0] {
    MB_IDLE,
    MB_MARCH,
    MB_DRAIN
  } mb_state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // CLOCK GATE

  logic gclk;
  logic gate_enable;

  assign gate_enable = start || bist_busy || rst;

  pimc_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // MARCH ELEMENTS

  mb_state_t  state;
  logic       background;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_op;
  logic [3:0] drain_count;

  logic element_down;
  logic element_pair;
  logic read_inverted;
  logic write_inverted;
  logic op_read;
  logic op_value;

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  always_comb begin
    element_down = (element == 3'd3) || (element == 3'd4);
    element_pair = (element != 3'd0) && (element != LAST_ELEMENT);
    read_inverted = (element == 3'd2) || (element == 3'd4);
    write_inverted = (element == 3'd1) || (element == 3'd3);
  end

  assign op_read = element_pair ? !second_op : (element == LAST_ELEMENT);
  assign op_value = background ^ (op_read ? read_inverted : write_inverted);

  logic address_last;

  assign address_last = element_down ? (address == 8'd0) : (address == 8'd255);

  // SEQUENCER

  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= MB_IDLE;
      background <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second_op <= 1'b0;
      drain_count <= 4'd0;
    end else begin
      case (state)
        MB_IDLE: begin
          if (start) begin
            state <= MB_MARCH;
            background <= 1'b0;
            element <= 3'd0;
            address <= 8'd0;
            second_op <= 1'b0;
          end
        end

        MB_MARCH: begin
          if (element_pair && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!address_last) begin
              address <= element_down ? address - 8'd1 : address + 8'd1;
            end else if (element != LAST_ELEMENT) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end else if (!background) begin
              background <= 1'b1;
              element <= 3'd0;
              address <= 8'd0;
            end else begin
              state <= MB_DRAIN;
              drain_count <= 4'(DRAIN_CYCLES - 1);
            end
          end
        end

        default: begin
          if (drain_count == 4'd0) begin
            state <= MB_IDLE;
          end
          drain_count <= drain_count - 4'd1;
        end
      endcase
    end
  end

  // BIST BUS

  always_ff @(posedge gclk) begin
    if (rst) begin
      bist_en <= 1'b0;
      bist_rd <= 1'b0;
      bist_wr <= 1'b0;
      bist_addr <= 8'd0;
      bist_data <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= (state == MB_IDLE) ? start : (state != MB_DRAIN) || (drain_count != 4'd0);
      bist_clear <= (state == MB_IDLE) && start;
      bist_rd <= (state == MB_MARCH) && op_read;
      bist_wr <= (state == MB_MARCH) && !op_read;
      bist_check <= (state == MB_MARCH) && op_read;
      bist_addr <= address;
      bist_data <= op_value;
    end
  end

  a_one_operation: assert property (@(posedge clk) disable iff (rst) !(bist_rd && bist_wr));

  // RESULT

  always_ff @(posedge gclk) begin
    if (rst) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_fail <= 10'd0;
    end else if (state == MB_IDLE) begin
      if (start) begin
        bist_busy <= 1'b1;
        bist_done <= 1'b0;
        bist_pass <= 1'b0;
        bist_fail <= 10'd0;
      end
    end else if (state == MB_DRAIN && drain_count == 4'd0) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b1;
      bist_pass <= (macro_fail == 10'd0);
      bist_fail <= macro_fail;
    end
  end

endmodule
