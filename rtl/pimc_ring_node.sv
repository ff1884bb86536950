// Register ring node on clk_ring with the ring side of the register handshake.
module pimc_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        cdc_req,
  output logic        cdc_write,
  output logic [7:0]  cdc_addr,
  output logic [15:0] cdc_wdata,
  input  logic        cdc_ack,        // clk_core
  input  logic [15:0] cdc_rdata,      // clk_core, stable while cdc_ack is high
  input  logic [1:0]  cdc_status,     // clk_core, stable while cdc_ack is high
  input  logic        core_rst,       // core reset synchroniser output
  input  logic        irq_core,       // IRQ[0], clk_core
  output logic        irq_divergence
);

  typedef enum logic [1:0] {
    RX_NONE,
    RX_FORWARD,
    RX_TAKE,
    RX_DROP
  } rx_mode_t;

  typedef enum logic [1:0] {
    HS_IDLE,
    HS_REQUEST,
    HS_RELEASE
  } hs_state_t;

  localparam logic [1:0] STATUS_ERROR = 2'd1;

  // SYNCHRONISERS

  logic ack_sync;
  logic ack_sync_last;
  logic core_in_reset;

  pimc_sync #(.STAGES(2), .WIDTH(1)) u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (cdc_ack),
    .q   (ack_sync)
  );

  pimc_sync #(.STAGES(2), .WIDTH(1)) u_core_reset_sync (
    .clk (clk),
    .rst (rst),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  pimc_sync #(.STAGES(2), .WIDTH(1)) u_irq_sync (
    .clk (clk),
    .rst (rst),
    .d   (irq_core),
    .q   (irq_divergence)
  );

  // STATE

  rx_mode_t   rx_mode;
  logic [1:0] rx_index;          // index of the next byte of the current frame
  hs_state_t  hs_state;
  logic       access_wait;       // request taken, outcome not yet known
  logic       resp_ready;        // outcome known, response not yet started
  logic       acked;             // response of the raised request captured
  logic       send_active;       // response bytes 1 to 3 leaving
  logic [1:0] send_index;
  logic [15:0] resp_rdata;
  logic [1:0]  resp_status;

  logic pending;

  assign pending = access_wait | resp_ready | send_active;

  // FRAME DECODE

  logic     in_request;
  logic     hop_zero;
  rx_mode_t frame_mode;
  logic     take_done;
  logic     send_start;

  assign in_request = ring_in_data[7];
  assign hop_zero = (ring_in_data[5:0] == 6'd0);

  always_comb begin
    if (send_active) begin
      frame_mode = RX_DROP;
    end else if (in_request && hop_zero) begin
      frame_mode = pending ? RX_DROP : RX_TAKE;
    end else begin
      frame_mode = RX_FORWARD;
    end
  end

  assign take_done = !ring_in_frame && (rx_mode == RX_TAKE) && (rx_index == 2'd3);

  // A response waits for a cycle with no frame start and no forwarded frame in progress.
  assign send_start = resp_ready && !send_active && !ring_in_frame && (rx_mode != RX_FORWARD);

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_mode <= RX_NONE;
      rx_index <= 2'd0;
    end else if (ring_in_frame) begin
      rx_mode <= frame_mode;
      rx_index <= 2'd1;
    end else if (rx_mode != RX_NONE) begin
      if (rx_index == 2'd3) begin
        rx_mode <= RX_NONE;
      end
      rx_index <= rx_index + 2'd1;
    end
  end

  // CROSSING BUS

  // On a ring reset that meets a raised request the bus is cleared one cycle
  // after cdc_req falls, because the core side may still be sampling it.
  always_ff @(posedge clk) begin
    if (rst) begin
      if (!cdc_req) begin
        cdc_write <= 1'b0;
        cdc_addr <= 8'd0;
        cdc_wdata <= 16'd0;
      end
    end else if (ring_in_frame) begin
      if (frame_mode == RX_TAKE) begin
        cdc_write <= ring_in_data[6];
      end
    end else if (rx_mode == RX_TAKE) begin
      case (rx_index)
        2'd1: cdc_addr <= ring_in_data;
        2'd2: cdc_wdata[15:8] <= ring_in_data;
        default: cdc_wdata[7:0] <= ring_in_data;
      endcase
    end
  end

  // The crossing bus changes only at a take, which waits until the request has fallen.
  a_bus_held: assert property (@(posedge clk) disable iff (rst) $past(cdc_req) |-> $stable({cdc_write, cdc_addr, cdc_wdata}));

  // HANDSHAKE, RING SIDE

  always_ff @(posedge clk) begin
    if (rst) begin
      hs_state <= HS_IDLE;
      ack_sync_last <= 1'b0;
      cdc_req <= 1'b0;
      access_wait <= 1'b0;
      resp_ready <= 1'b0;
      acked <= 1'b0;
      resp_rdata <= 16'd0;
      resp_status <= 2'd0;
    end else begin
      ack_sync_last <= ack_sync;

      if (take_done) begin
        access_wait <= 1'b1;
      end

      if (send_start) begin
        resp_ready <= 1'b0;
      end

      case (hs_state)
        HS_IDLE: begin
          if (access_wait) begin
            if (core_in_reset) begin
              access_wait <= 1'b0;
              resp_ready <= 1'b1;
              resp_rdata <= 16'd0;
              resp_status <= STATUS_ERROR;
            end else if (!ack_sync) begin
              cdc_req <= 1'b1;
              hs_state <= HS_REQUEST;
            end
          end
        end

        HS_REQUEST: begin
          if (core_in_reset) begin
            cdc_req <= 1'b0;
            hs_state <= HS_RELEASE;
            access_wait <= 1'b0;
            resp_ready <= 1'b1;
            resp_rdata <= 16'd0;
            resp_status <= STATUS_ERROR;
          end else if (ack_sync) begin
            cdc_req <= 1'b0;
            hs_state <= HS_RELEASE;
            acked <= 1'b1;
            resp_rdata <= cdc_rdata;
            resp_status <= cdc_status;
          end
        end

        // A core reset seen before the handshake ends fails the access,
        // since the captured read data may already have been cleared. The
        // acknowledge must stay low for two cycles before the end, because
        // a reset that clears it can reach core_in_reset one cycle later.
        default: begin
          if (access_wait && core_in_reset) begin
            access_wait <= 1'b0;
            acked <= 1'b0;
            resp_ready <= 1'b1;
            resp_rdata <= 16'd0;
            resp_status <= STATUS_ERROR;
          end else if (!ack_sync && !ack_sync_last && !core_in_reset) begin
            hs_state <= HS_IDLE;
            acked <= 1'b0;
            if (access_wait && acked) begin
              access_wait <= 1'b0;
              resp_ready <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // RESPONSE AND OUTPUT

  logic [7:0] resp_byte;
  logic [1:0] resp_index;

  assign resp_index = send_active ? send_index : 2'd0;

  always_comb begin
    case (resp_index)
      2'd0: resp_byte = {1'b0, cdc_write, resp_status, 4'd0};
      2'd1: resp_byte = cdc_addr;
      2'd2: resp_byte = cdc_write ? cdc_wdata[15:8] : resp_rdata[15:8];
      default: resp_byte = cdc_write ? cdc_wdata[7:0] : resp_rdata[7:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      send_active <= 1'b0;
      send_index <= 2'd0;
    end else if (send_start) begin
      send_active <= 1'b1;
      send_index <= 2'd1;
    end else if (send_active) begin
      if (send_index == 2'd3) begin
        send_active <= 1'b0;
      end
      send_index <= send_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_data <= 8'd0;
      ring_out_frame <= 1'b0;
    end else if (send_start || send_active) begin
      ring_out_data <= resp_byte;
      ring_out_frame <= !send_active;
    end else if (ring_in_frame) begin
      if (frame_mode == RX_FORWARD) begin
        ring_out_data <= in_request ? {ring_in_data[7:6], ring_in_data[5:0] - 6'd1} : ring_in_data;
        ring_out_frame <= 1'b1;
      end else begin
        ring_out_data <= 8'd0;
        ring_out_frame <= 1'b0;
      end
    end else if (rx_mode == RX_FORWARD || rx_mode == RX_NONE) begin
      ring_out_data <= ring_in_data;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= 8'd0;
      ring_out_frame <= 1'b0;
    end
  end

endmodule
