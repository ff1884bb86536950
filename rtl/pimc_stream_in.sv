// AXI4-Stream input register with a skid register behind a registered tready.
module pimc_stream_in #(
  parameter bit SINGLE = 1'b0   // tready falls after every transfer
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        allow,    // low holds tready low from the next cycle
  input  logic [31:0] s_tdata,
  input  logic        s_tvalid,
  output logic        s_tready,
  output logic [31:0] m_data,
  output logic        m_valid,
  input  logic        m_ready
);

  logic        ready_q;
  logic        accept;
  logic        out_free;
  logic        skid_valid;
  logic [31:0] skid_data;

  // The reset synchroniser output is asserted asynchronously, so tready
  // drops with the reset pin and no transfer lands during reset.
  assign s_tready = ready_q & ~rst;
  assign accept   = s_tvalid & s_tready;
  assign out_free = ~m_valid | m_ready;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= 1'b0;
      m_data  <= '0;
    end else if (out_free) begin
      if (skid_valid) begin
        m_valid <= 1'b1;
        m_data  <= skid_data;
      end else begin
        m_valid <= accept;
        m_data  <= s_tdata;
      end
    end
  end

  // SKID REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      skid_data  <= '0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
      skid_data  <= s_tdata;
    end
  end

  // Ready comes out of reset high, so with allow tied high tready is high
  // from the first cycle after the reset is released.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= allow & ~(SINGLE & accept) & (out_free | ~(skid_valid | accept));
    end
  end

endmodule
