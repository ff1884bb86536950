// Core-domain register file reached through the ring crossing.
module pimc_regfile (
  input  logic        clk,
  input  logic        rst,
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [15:0] acc_wdata,
  output logic        acc_done,
  output logic [15:0] acc_rdata,
  output logic [1:0]  acc_status,
  output logic        cfg_enable,
  output logic        cfg_adapt,
  output logic [7:0]  cfg_delay0,
  output logic [7:0]  cfg_delay1,
  output logic [3:0]  cfg_lambda_shift,
  output logic [2:0]  cfg_shift0,
  output logic [2:0]  cfg_shift1,
  output logic [2:0]  cfg_shift2,
  output logic [7:0]  cfg_ckpt_interval,
  output logic [15:0] cfg_repeat_window,
  output logic [15:0] cfg_gamma_min,
  output logic [15:0] cfg_exc_threshold,
  output logic [15:0] cfg_power_limit,
  output logic [15:0] cfg_init_energy,
  output logic        bist_start,
  output logic        restart_req,
  output logic        inject_req,
  input  logic [2:0]  st_state,
  input  logic        st_ckpt_valid,
  input  logic        sample_tick,
  input  logic        ev_rollback,
  input  logic        ev_restart,
  input  logic        ev_underrun,
  input  logic [10:0] cause_set,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [9:0]  bist_fail,
  output logic        irq_line
);

  // ADDRESS MAP

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_VERSION       = 8'h01;
  localparam logic [7:0] ADDR_CTRL          = 8'h02;
  localparam logic [7:0] ADDR_STATUS        = 8'h03;
  localparam logic [7:0] ADDR_CAUSE         = 8'h04;
  localparam logic [7:0] ADDR_IRQ           = 8'h05;
  localparam logic [7:0] ADDR_DELAY0        = 8'h06;
  localparam logic [7:0] ADDR_DELAY1        = 8'h07;
  localparam logic [7:0] ADDR_LAMBDA        = 8'h08;
  localparam logic [7:0] ADDR_SHIFT         = 8'h09;
  localparam logic [7:0] ADDR_CKPT_INTERVAL = 8'h0A;
  localparam logic [7:0] ADDR_REPEAT_WINDOW = 8'h0B;
  localparam logic [7:0] ADDR_GAMMA_MIN     = 8'h0C;
  localparam logic [7:0] ADDR_EXC_THRESHOLD = 8'h0D;
  localparam logic [7:0] ADDR_POWER_LIMIT   = 8'h0E;
  localparam logic [7:0] ADDR_INIT_ENERGY   = 8'h0F;
  localparam logic [7:0] ADDR_SAMPLES_LO    = 8'h10;
  localparam logic [7:0] ADDR_SAMPLES_HI    = 8'h11;
  localparam logic [7:0] ADDR_ROLLBACKS     = 8'h12;
  localparam logic [7:0] ADDR_RESTARTS      = 8'h13;
  localparam logic [7:0] ADDR_UNDERRUNS     = 8'h14;
  localparam logic [7:0] ADDR_EVENT_SAMPLE  = 8'h15;
  localparam logic [7:0] ADDR_EVENT_CAUSE   = 8'h16;
  localparam logic [7:0] ADDR_BIST_FAIL     = 8'h18;

  // RESET VALUES

  localparam logic [15:0] BLOCK_ID              = 16'h5043;
  localparam logic [15:0] BLOCK_VERSION         = 16'h0002;
  localparam logic [7:0]  DEFAULT_DELAY         = 8'd2;
  localparam logic [3:0]  DEFAULT_LAMBDA        = 4'd7;
  localparam logic [7:0]  DEFAULT_CKPT_INTERVAL = 8'd1;
  localparam logic [15:0] DEFAULT_REPEAT_WINDOW = 16'h0040;
  localparam logic [15:0] DEFAULT_GAMMA_MIN     = 16'h0100;
  localparam logic [15:0] DEFAULT_EXC_THRESHOLD = 16'h0010;
  localparam logic [15:0] DEFAULT_POWER_LIMIT   = 16'h0200;
  localparam logic [15:0] DEFAULT_INIT_ENERGY   = 16'h0400;

  localparam logic [7:0] DELAY_MIN  = 8'd2;
  localparam logic [3:0] LAMBDA_MIN = 4'd3;
  localparam logic [3:0] LAMBDA_MAX = 4'd10;

  localparam logic [1:0] STATUS_DONE     = 2'd0;
  localparam logic [1:0] STATUS_UNMAPPED = 2'd2;

  // WRITE DECODE

  logic write_strobe;
  logic read_strobe;

  assign write_strobe = acc_valid && acc_write;
  assign read_strobe = acc_valid && !acc_write;

  logic write_ctrl;
  logic write_cause;
  logic write_irq;

  assign write_ctrl = write_strobe && (acc_addr == ADDR_CTRL);
  assign write_cause = write_strobe && (acc_addr == ADDR_CAUSE);
  assign write_irq = write_strobe && (acc_addr == ADDR_IRQ);

  logic enable_rise;

  assign enable_rise = write_ctrl && acc_wdata[0] && !cfg_enable;

  logic [7:0] delay_written;
  logic [3:0] lambda_written;

  assign delay_written = (acc_wdata[7:0] < DELAY_MIN) ? DELAY_MIN : acc_wdata[7:0];

  always_comb begin
    if (acc_wdata[3:0] < LAMBDA_MIN) begin
      lambda_written = LAMBDA_MIN;
    end else if (acc_wdata[3:0] > LAMBDA_MAX) begin
      lambda_written = LAMBDA_MAX;
    end else begin
      lambda_written = acc_wdata[3:0];
    end
  end

  // CONFIGURATION

  logic [7:0] ckpt_interval;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_adapt <= 1'b0;
      cfg_delay0 <= DEFAULT_DELAY;
      cfg_delay1 <= DEFAULT_DELAY;
      cfg_lambda_shift <= DEFAULT_LAMBDA;
      cfg_shift0 <= 3'd0;
      cfg_shift1 <= 3'd0;
      cfg_shift2 <= 3'd0;
      ckpt_interval <= DEFAULT_CKPT_INTERVAL;
      cfg_repeat_window <= DEFAULT_REPEAT_WINDOW;
      cfg_gamma_min <= DEFAULT_GAMMA_MIN;
      cfg_exc_threshold <= DEFAULT_EXC_THRESHOLD;
      cfg_power_limit <= DEFAULT_POWER_LIMIT;
      cfg_init_energy <= DEFAULT_INIT_ENERGY;
    end else if (write_strobe) begin
      case (acc_addr)
        ADDR_CTRL: begin
          cfg_enable <= acc_wdata[0];
          cfg_adapt <= acc_wdata[1];
        end
        ADDR_DELAY0: cfg_delay0 <= delay_written;
        ADDR_DELAY1: cfg_delay1 <= delay_written;
        ADDR_LAMBDA: cfg_lambda_shift <= lambda_written;
        ADDR_SHIFT: begin
          cfg_shift0 <= acc_wdata[2:0];
          cfg_shift1 <= acc_wdata[6:4];
          cfg_shift2 <= acc_wdata[10:8];
        end
        ADDR_CKPT_INTERVAL: ckpt_interval <= acc_wdata[7:0];
        ADDR_REPEAT_WINDOW: cfg_repeat_window <= acc_wdata;
        ADDR_GAMMA_MIN: cfg_gamma_min <= acc_wdata;
        ADDR_EXC_THRESHOLD: cfg_exc_threshold <= acc_wdata;
        ADDR_POWER_LIMIT: cfg_power_limit <= acc_wdata;
        ADDR_INIT_ENERGY: cfg_init_energy <= acc_wdata;
        default: ;
      endcase
    end
  end

  // CKPT_INTERVAL reads back as written, while the sequencer never sees 0.
  assign cfg_ckpt_interval = (ckpt_interval == 8'd0) ? 8'd1 : ckpt_interval;

  // CONTROL PULSES

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_start <= 1'b0;
      restart_req <= 1'b0;
      inject_req <= 1'b0;
    end else begin
      bist_start <= write_ctrl && acc_wdata[2] && !acc_wdata[0] && !cfg_enable && !bist_busy;
      restart_req <= write_ctrl && acc_wdata[3] && acc_wdata[0] && cfg_enable && !bist_busy;
      inject_req <= write_ctrl && acc_wdata[4] && !acc_wdata[3] && acc_wdata[0] && cfg_enable && !bist_busy;
    end
  end

  // CAUSE AND INTERRUPT

  logic [10:0] cause;
  logic        irq;
  logic        divergence_event;

  assign divergence_event = ev_rollback || ev_restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      cause <= 11'd0;
      irq <= 1'b0;
    end else begin
      if (write_cause) begin
        cause <= (cause & ~acc_wdata[10:0]) | cause_set;
      end else begin
        cause <= cause | cause_set;
      end

      if (divergence_event) begin
        irq <= 1'b1;
      end else if (write_irq && acc_wdata[0]) begin
        irq <= 1'b0;
      end
    end
  end

  // INTERRUPT MASK AND LINE
  // A write that sets both bits clears the mask. The line has a register of its own, so that the ring
  // side's synchroniser samples a flop and never the mask's gate.

  logic irq_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_mask <= 1'b0;
    end else if (write_ctrl && acc_wdata[6]) begin
      irq_mask <= 1'b0;
    end else if (write_ctrl && acc_wdata[5]) begin
      irq_mask <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_line <= 1'b0;
    end else begin
      irq_line <= irq && !irq_mask;
    end
  end

  // COUNTERS

  logic [31:0] samples;
  logic [15:0] samples_hi_held;  // SAMPLES_HI as of the last SAMPLES_LO read
  logic [15:0] rollbacks;
  logic [15:0] restarts;
  logic [15:0] underruns;
  logic [15:0] event_sample;
  logic [10:0] event_cause;

  always_ff @(posedge clk) begin
    if (rst || enable_rise) begin
      samples <= 32'd0;
    end else if (sample_tick && (samples != 32'hFFFF_FFFF)) begin
      samples <= samples + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || enable_rise) begin
      rollbacks <= 16'd0;
    end else if (ev_rollback && (rollbacks != 16'hFFFF)) begin
      rollbacks <= rollbacks + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || enable_rise) begin
      restarts <= 16'd0;
    end else if (ev_restart && (restarts != 16'hFFFF)) begin
      restarts <= restarts + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || enable_rise) begin
      underruns <= 16'd0;
    end else if (ev_underrun && (underruns != 16'hFFFF)) begin
      underruns <= underruns + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || enable_rise) begin
      event_sample <= 16'd0;
      event_cause <= 11'd0;
    end else if (divergence_event) begin
      event_sample <= samples[15:0];
      event_cause <= cause_set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      samples_hi_held <= 16'd0;
    end else if (read_strobe && (acc_addr == ADDR_SAMPLES_LO)) begin
      samples_hi_held <= samples[31:16];
    end
  end

  // READ MUX

  logic [15:0] read_value;
  logic        mapped;

  always_comb begin
    mapped = 1'b1;
    case (acc_addr)
      ADDR_ID:            read_value = BLOCK_ID;
      ADDR_VERSION:       read_value = BLOCK_VERSION;
      ADDR_CTRL:          read_value = {10'd0, irq_mask, 3'd0, cfg_adapt, cfg_enable};
      ADDR_STATUS:        read_value = {9'd0, bist_pass, bist_done, bist_busy, st_ckpt_valid, st_state};
      ADDR_CAUSE:         read_value = {5'd0, cause};
      ADDR_IRQ:           read_value = {15'd0, irq};
      ADDR_DELAY0:        read_value = {8'd0, cfg_delay0};
      ADDR_DELAY1:        read_value = {8'd0, cfg_delay1};
      ADDR_LAMBDA:        read_value = {12'd0, cfg_lambda_shift};
      ADDR_SHIFT:         read_value = {5'd0, cfg_shift2, 1'b0, cfg_shift1, 1'b0, cfg_shift0};
      ADDR_CKPT_INTERVAL: read_value = {8'd0, ckpt_interval};
      ADDR_REPEAT_WINDOW: read_value = cfg_repeat_window;
      ADDR_GAMMA_MIN:     read_value = cfg_gamma_min;
      ADDR_EXC_THRESHOLD: read_value = cfg_exc_threshold;
      ADDR_POWER_LIMIT:   read_value = cfg_power_limit;
      ADDR_INIT_ENERGY:   read_value = cfg_init_energy;
      ADDR_SAMPLES_LO:    read_value = samples[15:0];
      ADDR_SAMPLES_HI:    read_value = samples_hi_held;
      ADDR_ROLLBACKS:     read_value = rollbacks;
      ADDR_RESTARTS:      read_value = restarts;
      ADDR_UNDERRUNS:     read_value = underruns;
      ADDR_EVENT_SAMPLE:  read_value = event_sample;
      ADDR_EVENT_CAUSE:   read_value = {5'd0, event_cause};
      ADDR_BIST_FAIL:     read_value = {6'd0, bist_fail};
      default: begin
        read_value = 16'd0;
        mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_done <= 1'b0;
      acc_rdata <= 16'd0;
      acc_status <= STATUS_DONE;
    end else begin
      acc_done <= acc_valid;
      if (acc_valid) begin
        acc_rdata <= (acc_write || !mapped) ? 16'd0 : read_value;
        acc_status <= mapped ? STATUS_DONE : STATUS_UNMAPPED;
      end
    end
  end

endmodule
