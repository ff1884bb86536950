// AXI4-Stream input register behind a registered tready, with an optional skid register.
module pimc_stream_in #(
  parameter bit SKID = 1'b1     // 0: the consumer takes every beat, so no skid register
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] s_tdata,
  input  logic        s_tvalid,
  output logic        s_tready,
  output logic [31:0] m_data,
  output logic        m_valid,
  input  logic        m_ready
);

  logic ready_q;
  logic accept;
  logic room;                   // a beat accepted now has a register to go to

  // The reset synchroniser output is asserted asynchronously, so tready
  // drops with the reset pin and no transfer lands during reset.
  assign s_tready = ready_q & ~rst;
  assign accept   = s_tvalid & s_tready;

  if (SKID) begin : g_skid
    logic        out_free;
    logic        skid_valid;
    logic [31:0] skid_data;

    assign out_free = ~m_valid | m_ready;
    assign room     = out_free | ~(skid_valid | accept);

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
  end else begin : g_direct
    assign room = 1'b1;

    // OUTPUT REGISTER
    always_ff @(posedge clk) begin
      if (rst) begin
        m_valid <= 1'b0;
        m_data  <= '0;
      end else begin
        m_valid <= accept;
        if (accept) begin
          m_data <= s_tdata;
        end
      end
    end

    // Without the skid register a beat that is not taken at once is lost.
    a_taken: assert property (@(posedge clk) disable iff (rst) m_valid |-> m_ready);
  end

  // Ready comes out of reset high, so tready is high from the first cycle
  // after the reset is released.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= room;
    end
  end

endmodule
