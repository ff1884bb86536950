`timescale 1ns/1ps
// Shared constants, checks and random numbers of the pimc testbench.
package pimc_tb_pkg;

  // REGISTER MAP
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_VERSION       = 8'h01;
  localparam logic [7:0] REG_CTRL          = 8'h02;
  localparam logic [7:0] REG_STATUS        = 8'h03;
  localparam logic [7:0] REG_CAUSE         = 8'h04;
  localparam logic [7:0] REG_IRQ           = 8'h05;
  localparam logic [7:0] REG_DELAY0        = 8'h06;
  localparam logic [7:0] REG_DELAY1        = 8'h07;
  localparam logic [7:0] REG_LAMBDA        = 8'h08;
  localparam logic [7:0] REG_SHIFT         = 8'h09;
  localparam logic [7:0] REG_CKPT_INTERVAL = 8'h0A;
  localparam logic [7:0] REG_REPEAT_WINDOW = 8'h0B;
  localparam logic [7:0] REG_GAMMA_MIN     = 8'h0C;
  localparam logic [7:0] REG_EXC_THRESHOLD = 8'h0D;
  localparam logic [7:0] REG_POWER_LIMIT   = 8'h0E;
  localparam logic [7:0] REG_INIT_ENERGY   = 8'h0F;
  localparam logic [7:0] REG_SAMPLES_LO    = 8'h10;
  localparam logic [7:0] REG_SAMPLES_HI    = 8'h11;
  localparam logic [7:0] REG_ROLLBACKS     = 8'h12;
  localparam logic [7:0] REG_RESTARTS      = 8'h13;
  localparam logic [7:0] REG_UNDERRUNS     = 8'h14;
  localparam logic [7:0] REG_EVENT_SAMPLE  = 8'h15;
  localparam logic [7:0] REG_EVENT_CAUSE   = 8'h16;
  localparam logic [7:0] REG_BIST_FAIL     = 8'h18;

  localparam logic [15:0] CTRL_ENABLE = 16'h0001;
  localparam logic [15:0] CTRL_ADAPT  = 16'h0002;
  localparam logic [15:0] CTRL_BIST   = 16'h0004;
  localparam logic [15:0] CTRL_RESTART = 16'h0008;
  localparam logic [15:0] CTRL_INJECT = 16'h0010;
  localparam logic [15:0] CTRL_MASK_SET   = 16'h0020;
  localparam logic [15:0] CTRL_MASK_CLEAR = 16'h0040;

  localparam int STATE_BIST = 5;

  localparam int CAUSE_INJECTED = 10;

  localparam logic [1:0] RING_DONE     = 2'd0;
  localparam logic [1:0] RING_ERROR    = 2'd1;
  localparam logic [1:0] RING_UNMAPPED = 2'd2;

  // RESET VALUES AND MASKS
  localparam logic [15:0] EXC_THRESHOLD_RESET = 16'h0010;
  localparam logic [15:0] POWER_LIMIT_RESET   = 16'h0200;
  localparam logic [15:0] INIT_ENERGY_RESET   = 16'h0400;

  localparam int REGISTER_COUNT = 24;

  function automatic logic [7:0] register_addr(input int index);
    return (index < 23) ? 8'(index) : REG_BIST_FAIL;
  endfunction

  function automatic string register_name(input logic [7:0] addr);
    case (addr)
      REG_ID:            return "ID";
      REG_VERSION:       return "VERSION";
      REG_CTRL:          return "CTRL";
      REG_STATUS:        return "STATUS";
      REG_CAUSE:         return "CAUSE";
      REG_IRQ:           return "IRQ";
      REG_DELAY0:        return "DELAY0";
      REG_DELAY1:        return "DELAY1";
      REG_LAMBDA:        return "LAMBDA";
      REG_SHIFT:         return "SHIFT";
      REG_CKPT_INTERVAL: return "CKPT_INTERVAL";
      REG_REPEAT_WINDOW: return "REPEAT_WINDOW";
      REG_GAMMA_MIN:     return "GAMMA_MIN";
      REG_EXC_THRESHOLD: return "EXC_THRESHOLD";
      REG_POWER_LIMIT:   return "POWER_LIMIT";
      REG_INIT_ENERGY:   return "INIT_ENERGY";
      REG_SAMPLES_LO:    return "SAMPLES_LO";
      REG_SAMPLES_HI:    return "SAMPLES_HI";
      REG_ROLLBACKS:     return "ROLLBACKS";
      REG_RESTARTS:      return "RESTARTS";
      REG_UNDERRUNS:     return "UNDERRUNS";
      REG_EVENT_SAMPLE:  return "EVENT_SAMPLE";
      REG_EVENT_CAUSE:   return "EVENT_CAUSE";
      REG_BIST_FAIL:     return "BIST_FAIL";
      default:           return $sformatf("0x%02h", addr);
    endcase
  endfunction

  function automatic logic [15:0] register_reset(input logic [7:0] addr);
    case (addr)
      REG_ID:            return 16'h5043;
      REG_VERSION:       return 16'h0002;
      REG_DELAY0:        return 16'h0002;
      REG_DELAY1:        return 16'h0002;
      REG_LAMBDA:        return 16'h0007;
      REG_CKPT_INTERVAL: return 16'h0001;
      REG_REPEAT_WINDOW: return 16'h0040;
      REG_GAMMA_MIN:     return 16'h0100;
      REG_EXC_THRESHOLD: return EXC_THRESHOLD_RESET;
      REG_POWER_LIMIT:   return POWER_LIMIT_RESET;
      REG_INIT_ENERGY:   return INIT_ENERGY_RESET;
      default:           return 16'h0000;
    endcase
  endfunction

  // Bits that a write stores and a read returns; zero for read-only and RW1C registers.
  function automatic logic [15:0] register_mask(input logic [7:0] addr);
    case (addr)
      REG_CTRL:          return 16'h0003;
      REG_DELAY0:        return 16'h00FF;
      REG_DELAY1:        return 16'h00FF;
      REG_LAMBDA:        return 16'h000F;
      REG_SHIFT:         return 16'h0777;
      REG_CKPT_INTERVAL: return 16'h00FF;
      REG_REPEAT_WINDOW: return 16'hFFFF;
      REG_GAMMA_MIN:     return 16'hFFFF;
      REG_EXC_THRESHOLD: return 16'hFFFF;
      REG_POWER_LIMIT:   return 16'hFFFF;
      REG_INIT_ENERGY:   return 16'hFFFF;
      default:           return 16'h0000;
    endcase
  endfunction

  function automatic bit is_mapped(logic [7:0] addr);
    return addr <= 8'h16 || addr == 8'h18;
  endfunction

  // TIMING RULES
  localparam int UPLINK_LATENCY      = 3;
  localparam int MAX_DOWNLINK_BURST  = 8;
  localparam int RING_RESPONSE_LIMIT = 64;    // clk_ring cycles the master waits for a response
  localparam int RING_RESPONSE_TIME  = 16;    // clk_ring cycles from request byte 3 to response byte 0, ring quiet
  localparam int IDLE_INTERVAL       = 16;    // transfer to ul_in_tready high while disabled or in BIST
  localparam int RING_TAKE_CYCLES    = 4;     // clk_ring edges from a reset release to the first byte 0 taken
  localparam int TREADY_LOW_EDGES    = 2;     // clk_core edges after the core reset release with tready still low
  localparam int TREADY_HIGH_EDGES   = 5;     // by this edge after the release tready must be high
  localparam int IRQ_FOLLOW_CYCLES   = 3;     // clk_ring cycles after one clk_core cycle for irq_divergence to follow

  localparam real RESET_CORE_MIN_NS = 40.0;
  localparam real RESET_RING_MIN_NS = 20.0;

  // ERROR COUNT
  int error_count = 0;
  int print_limit = 40;

  int check_count[string];

  function automatic void fail(string message);
    error_count++;
    if (error_count <= print_limit)
      $display("ERROR %0.1f ns: %s", $realtime, message);
    else if (error_count == print_limit + 1)
      $display("ERROR %0.1f ns: further errors not printed", $realtime);
  endfunction

  // A rule checked at every edge reports its first three breaches only.
  function automatic void fail_rule(string rule, string message);
    if (!check_count.exists(rule))
      check_count[rule] = 0;
    check_count[rule]++;
    if (check_count[rule] <= 3) begin
      fail(message);
    end else begin
      error_count++;
      if (check_count[rule] == 4)
        $display("ERROR %0.1f ns: %s: further breaches not printed", $realtime, rule);
    end
  endfunction

  // RANDOM NUMBERS
  // xorshift32 keeps the draws equal in every simulator for a given +seed.
  function automatic logic [31:0] next_random(inout logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'd0) ? 32'h9E3779B9 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state = value;
    return value;
  endfunction

  function automatic int random_below(inout logic [31:0] state, input int limit);
    logic [31:0] value;
    value = next_random(state);
    if (limit <= 1)
      return 0;
    return int'(value % 32'(limit));
  endfunction

  function automatic logic [31:0] seed_state(input int seed, input int stream);
    logic [31:0] state;
    state = 32'(seed) * 32'h01000193 ^ 32'(stream) * 32'h9E3779B9 ^ 32'h811C9DC5;
    void'(next_random(state));
    void'(next_random(state));
    return state;
  endfunction

  // SAMPLE ARITHMETIC
  function automatic real sample_power(input logic [31:0] word);
    real i_part;
    real q_part;
    i_part = real'($signed(word[15:0]));
    q_part = real'($signed(word[31:16]));
    return i_part * i_part + q_part * q_part;
  endfunction

  function automatic string hex_word(input logic [31:0] word);
    return $sformatf("%04h_%04h", word[31:16], word[15:0]);
  endfunction

endpackage
