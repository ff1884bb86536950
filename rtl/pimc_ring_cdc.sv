// Core side of the register handshake between the ring node and the register file.
module pimc_ring_cdc (
  input  logic        clk,
  input  logic        rst,
  input  logic        cdc_req,        // clk_ring
  input  logic        cdc_write,      // clk_ring, stable while cdc_req is high
  input  logic [7:0]  cdc_addr,       // clk_ring, stable while cdc_req is high
  input  logic [15:0] cdc_wdata,      // clk_ring, stable while cdc_req is high
  output logic        cdc_ack,
  output logic [15:0] cdc_rdata,
  output logic [1:0]  cdc_status,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [7:0]  acc_addr,
  output logic [15:0] acc_wdata,
  input  logic        acc_done,
  input  logic [15:0] acc_rdata,
  input  logic [1:0]  acc_status
);

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACK
  } core_state_t;

  logic req_sync;

  pimc_sync #(.STAGES(3), .WIDTH(1)) u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (cdc_req),
    .q   (req_sync)
  );

  core_state_t state;

  a_single_access: assert property (@(posedge clk) disable iff (rst) acc_valid |=> !acc_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CORE_IDLE;
      acc_valid <= 1'b0;
      acc_write <= 1'b0;
      acc_addr <= 8'd0;
      acc_wdata <= 16'd0;
      cdc_ack <= 1'b0;
      cdc_rdata <= 16'd0;
      cdc_status <= 2'd0;
    end else begin
      acc_valid <= 1'b0;

      case (state)
        CORE_IDLE: begin
          if (req_sync) begin
            acc_valid <= 1'b1;
            acc_write <= cdc_write;
            acc_addr <= cdc_addr;
            acc_wdata <= cdc_wdata;
            state <= CORE_ACCESS;
          end
        end

        // An access that has been issued always completes. If the request
        // has fallen meanwhile (ring reset) it is not acknowledged.
        CORE_ACCESS: begin
          if (acc_done) begin
            if (req_sync) begin
              cdc_rdata <= acc_rdata;
              cdc_status <= acc_status;
              cdc_ack <= 1'b1;
              state <= CORE_ACK;
            end else begin
              state <= CORE_IDLE;
            end
          end
        end

        default: begin
          if (!req_sync) begin
            cdc_ack <= 1'b0;
            state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
