// Uplink output stage: subtracts the estimate, saturates and holds under backpressure.
module pimc_output_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        take,
  input  logic [31:0] d,
  input  logic [33:0] estimate,
  input  logic        zero_estimate,
  output logic [31:0] m_data,
  output logic        m_valid,
  input  logic        m_ready,
  output logic        full
);

  logic               input_valid;
  logic signed [15:0] input_i;
  logic signed [15:0] input_q;
  logic signed [16:0] estimate_i;
  logic signed [16:0] estimate_q;
  logic               diff_valid;
  logic signed [17:0] diff_i;
  logic signed [17:0] diff_q;
  logic [15:0]        sat_i;
  logic [15:0]        sat_q;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_i     <= '0;
      input_q     <= '0;
      estimate_i  <= '0;
      estimate_q  <= '0;
    end else begin
      input_valid <= take;
      if (take) begin
        input_i    <= d[15:0];
        input_q    <= d[31:16];
        estimate_i <= zero_estimate ? '0 : estimate[16:0];
        estimate_q <= zero_estimate ? '0 : estimate[33:17];
      end
    end
  end

  // DIFFERENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      diff_valid <= 1'b0;
      diff_i     <= '0;
      diff_q     <= '0;
    end else begin
      diff_valid <= input_valid;
      if (input_valid) begin
        diff_i <= 18'(input_i) - 18'(estimate_i);
        diff_q <= 18'(input_q) - 18'(estimate_q);
      end
    end
  end

  // SATURATION AND HOLD
  always_comb begin
    if (diff_i > 18'sd32767) begin
      sat_i = 16'h7fff;
    end else if (diff_i < -18'sd32768) begin
      sat_i = 16'h8000;
    end else begin
      sat_i = diff_i[15:0];
    end
  end

  always_comb begin
    if (diff_q > 18'sd32767) begin
      sat_q = 16'h7fff;
    end else if (diff_q < -18'sd32768) begin
      sat_q = 16'h8000;
    end else begin
      sat_q = diff_q[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= 1'b0;
      m_data  <= '0;
    end else if (diff_valid) begin
      m_valid <= 1'b1;
      m_data  <= {sat_q, sat_i};
    end else if (m_ready) begin
      m_valid <= 1'b0;
    end
  end

  assign full = input_valid | diff_valid | m_valid;

endmodule
