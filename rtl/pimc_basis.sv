// Basis generator: six complex products per sample on one time-shared multiplier.
module pimc_basis (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         start,
  input  logic [31:0]  x0,
  input  logic [31:0]  x1,
  input  logic         zero,
  input  logic [2:0]   s0,
  input  logic [2:0]   s1,
  input  logic [2:0]   s2,
  output logic         valid,
  output logic [107:0] c
);

  localparam int LAST = 20;     // sequence step that completes c2

  typedef struct packed {
    logic signed [17:0] im;
    logic signed [17:0] re;
  } complex18_t;

  logic               gclk;
  logic [4:0]         step;
  logic [31:0]        x0_q;         // carrier words, widened where used
  logic [31:0]        x1_q;
  complex18_t         x0_wide;
  complex18_t         x1_wide;
  complex18_t         x0_conj;
  complex18_t         x1_conj;
  logic [2:0]         shift0_q;
  logic [2:0]         shift1_q;
  logic [2:0]         shift2_q;
  complex18_t         p0_q;
  complex18_t         e0_q;
  complex18_t         e1_q;
  complex18_t         c0_q;
  complex18_t         c1_q;
  complex18_t         c2_q;

  // multiplier pipeline
  logic               issue;
  complex18_t         issue_a;
  complex18_t         issue_b;
  logic [4:0]         issue_shift;
  logic signed [17:0] op_x;         // part = x * y -/+ z * w
  logic signed [17:0] op_y;
  logic signed [17:0] op_z;
  logic signed [17:0] op_w;
  logic               op_sub;
  logic [4:0]         op_shift;
  logic signed [26:0] part_xy_lo;
  logic signed [26:0] part_xy_hi;
  logic signed [26:0] part_zw_lo;
  logic signed [26:0] part_zw_hi;
  logic               part_sub;
  logic [4:0]         part_shift;
  logic signed [36:0] sum;
  logic [4:0]         sum_shift;
  logic signed [36:0] sum_shifted;
  logic signed [17:0] sum_sat;
  logic signed [17:0] result;
  logic signed [17:0] result_re;    // real part, one step ahead of the imaginary part
  complex18_t         product;

  // CLOCK GATE
  pimc_clock_gate u_gate (
    .clk     (clk),
    .enable  (start | (step != 5'd0) | valid | rst),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // SEQUENCE
  always_ff @(posedge gclk) begin
    if (rst) begin
      step  <= '0;
      valid <= 1'b0;
    end else begin
      valid <= step == 5'(LAST);
      if (step == 5'(LAST)) begin
        step <= '0;
      end else if (step != 5'd0 || start) begin
        step <= step + 5'd1;
      end
    end
  end

  // CARRIER SAMPLES
  // A zero request clears the samples, and every product of zero rounds to zero.
  always_ff @(posedge gclk) begin
    if (rst) begin
      x0_q     <= '0;
      x1_q     <= '0;
      shift0_q <= '0;
      shift1_q <= '0;
      shift2_q <= '0;
    end else if (start && step == 5'd0) begin
      x0_q     <= zero ? '0 : x0;
      x1_q     <= zero ? '0 : x1;
      shift0_q <= s0;
      shift1_q <= s1;
      shift2_q <= s2;
    end
  end

  assign x0_wide.re = {x0_q[15:0], 2'b00};
  assign x0_wide.im = {x0_q[31:16], 2'b00};
  assign x1_wide.re = {x1_q[15:0], 2'b00};
  assign x1_wide.im = {x1_q[31:16], 2'b00};

  // The imaginary parts come from 16-bit words shifted left by 2, so the
  // negation saturates only for a word part of -32768.
  assign x0_conj.re = x0_wide.re;
  assign x0_conj.im = (x0_q[31:16] == 16'h8000) ? 18'sd131071 : -x0_wide.im;
  assign x1_conj.re = x1_wide.re;
  assign x1_conj.im = (x1_q[31:16] == 16'h8000) ? 18'sd131071 : -x1_wide.im;

  // OPERAND SCHEDULE
  // Each product takes two steps, the real part on the odd step and the
  // imaginary part on the even one. A product whose real part is issued at
  // step k is complete in step k + 5.
  always_comb begin
    issue       = 1'b1;
    issue_a     = x0_wide;
    issue_b     = x0_wide;
    issue_shift = 5'd17;
    case (step)
      5'd1, 5'd2: begin
        issue_a = x0_wide;
        issue_b = x0_wide;
      end
      5'd3, 5'd4: begin
        issue_a = x0_wide;
        issue_b = x0_conj;
      end
      5'd5, 5'd6: begin
        issue_a = x1_wide;
        issue_b = x1_conj;
      end
      5'd7, 5'd8: begin
        issue_a     = p0_q;
        issue_b     = x1_conj;
        issue_shift = 5'd17 - 5'(shift0_q);
      end
      5'd13, 5'd14: begin
        issue_a     = c0_q;
        issue_b     = e0_q;
        issue_shift = 5'd17 - 5'(shift1_q);
      end
      5'd15, 5'd16: begin
        issue_a     = c0_q;
        issue_b     = e1_q;
        issue_shift = 5'd17 - 5'(shift2_q);
      end
      default: begin
        issue = 1'b0;
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      op_x     <= '0;
      op_y     <= '0;
      op_z     <= '0;
      op_w     <= '0;
      op_sub   <= 1'b0;
      op_shift <= 5'd17;
    end else if (issue) begin
      op_x     <= issue_a.re;
      op_z     <= issue_a.im;
      op_y     <= step[0] ? issue_b.re : issue_b.im;
      op_w     <= step[0] ? issue_b.im : issue_b.re;
      op_sub   <= step[0];
      op_shift <= issue_shift;
    end
  end

  // PARTIAL PRODUCTS
  // Each 18x18 product is split on the second operand into a signed upper
  // and an unsigned lower 9-bit half. The halves are joined in the sum
  // stage, so a multiply spans two register stages.
  always_ff @(posedge gclk) begin
    if (rst) begin
      part_xy_lo <= '0;
      part_xy_hi <= '0;
      part_zw_lo <= '0;
      part_zw_hi <= '0;
      part_sub   <= 1'b0;
      part_shift <= 5'd17;
    end else begin
      part_xy_lo <= op_x * $signed({1'b0, op_y[8:0]});
      part_xy_hi <= op_x * $signed(op_y[17:9]);
      part_zw_lo <= op_z * $signed({1'b0, op_w[8:0]});
      part_zw_hi <= op_z * $signed(op_w[17:9]);
      part_sub   <= op_sub;
      part_shift <= op_shift;
    end
  end

  // SUM WITH ROUNDING
  always_ff @(posedge gclk) begin
    if (rst) begin
      sum       <= '0;
      sum_shift <= 5'd17;
    end else if (part_sub) begin
      sum       <= ((37'(part_xy_hi) - 37'(part_zw_hi)) <<< 9) + 37'(part_xy_lo) - 37'(part_zw_lo) + (37'sd1 <<< (part_shift - 5'd1));
      sum_shift <= part_shift;
    end else begin
      sum       <= ((37'(part_xy_hi) + 37'(part_zw_hi)) <<< 9) + 37'(part_xy_lo) + 37'(part_zw_lo) + (37'sd1 <<< (part_shift - 5'd1));
      sum_shift <= part_shift;
    end
  end

  // SHIFT AND SATURATE
  assign sum_shifted = sum >>> sum_shift;

  always_comb begin
    if (sum_shifted > 37'sd131071) begin
      sum_sat = 18'sd131071;
    end else if (sum_shifted < -37'sd131072) begin
      sum_sat = -18'sd131072;
    end else begin
      sum_sat = sum_shifted[17:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      result    <= '0;
      result_re <= '0;
    end else begin
      result    <= sum_sat;
      result_re <= result;
    end
  end

  assign product.re = result_re;
  assign product.im = result;

  // RESULTS
  always_ff @(posedge gclk) begin
    if (rst) begin
      p0_q <= '0;
      e0_q <= '0;
      e1_q <= '0;
      c0_q <= '0;
      c1_q <= '0;
      c2_q <= '0;
    end else begin
      case (step)
        5'd6: p0_q <= product;
        5'd8: e0_q <= product;
        5'd10: e1_q <= product;
        5'd12: c0_q <= product;
        5'd18: c1_q <= product;
        5'd20: c2_q <= product;
        default: ;
      endcase
    end
  end

  assign c = {c2_q, c1_q, c0_q};

endmodule
