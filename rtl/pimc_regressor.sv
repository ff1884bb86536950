// Regressor window in flops, its checkpoint copy and the per-lane views.
module pimc_regressor #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               ckpt_clk,      // checkpoint path, runs only at a commit
  input  logic               rst,
  input  logic [107:0]       basis,
  input  logic               basis_valid,
  input  logic               take,          // shift the held basis in
  input  logic               clear,         // all words zero
  input  logic               restore,       // load the checked copy
  input  logic               commit,        // checked copy from the window before its last shift
  input  logic [3:0]         op,            // lane operation in its issue cycle
  input  logic [2:0]         vec,
  input  logic [1:0]         slot,
  output logic [36*LANES-1:0] lane_words,   // one word per lane, the cycle after issue
  output logic [107:0]       newest,        // c_i(n) of each channel
  output logic [107:0]       oldest         // c_i(n - TAPS) of each channel
);

  localparam int TAPS = LANES + 1;
  localparam int LENGTH = 3 * TAPS;

  localparam logic [3:0] OP_FDOT = 4'd1;
  localparam logic [3:0] OP_BDOT = 4'd2;

  logic [35:0]  window  [3][TAPS+1];
  logic [35:0]  checked [3][TAPS+1];
  logic [35:0]  dropped [3];
  logic [107:0] held;

  // BASIS HOLD
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else if (basis_valid) begin
      held <= basis;
    end
  end

  // WINDOW
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      for (int ch = 0; ch < 3; ch++) begin
        dropped[ch] <= '0;
        for (int d = 0; d <= TAPS; d++) begin
          window[ch][d] <= '0;
        end
      end
    end else if (restore) begin
      for (int ch = 0; ch < 3; ch++) begin
        for (int d = 0; d <= TAPS; d++) begin
          window[ch][d] <= checked[ch][d];
        end
      end
    end else if (take) begin
      for (int ch = 0; ch < 3; ch++) begin
        dropped[ch] <= window[ch][TAPS];
        window[ch][0] <= held[36*ch +: 36];
        for (int d = 1; d <= TAPS; d++) begin
          window[ch][d] <= window[ch][d-1];
        end
      end
    end
  end

  // CHECKPOINT COPY
  // The commit follows the checkpoint sample's shift, so the copy is the
  // shifted window moved back one place with the dropped word at the end.
  always_ff @(posedge ckpt_clk) begin
    if (rst) begin
      for (int ch = 0; ch < 3; ch++) begin
        for (int d = 0; d <= TAPS; d++) begin
          checked[ch][d] <= '0;
        end
      end
    end else if (commit) begin
      for (int ch = 0; ch < 3; ch++) begin
        for (int d = 0; d < TAPS; d++) begin
          checked[ch][d] <= window[ch][d+1];
        end
        checked[ch][TAPS] <= dropped[ch];
      end
    end
  end

  // VIEWS
  // View v is X_v(n) for v = 0..2 and X_2(n-1) for v = -1; element p holds
  // channel (v - p) mod 3 at delay -floor((v - p) / 3).
  function automatic int view_channel(input int v, input int p);
    int q;
    q = v - p;
    return ((q % 3) + 3) % 3;
  endfunction

  function automatic int view_delay(input int v, input int p);
    int q;
    q = v - p;
    return (q >= 0) ? 0 : ((2 - q) / 3);
  endfunction

  logic signed [2:0] view;

  always_comb begin
    case (op)
      OP_FDOT: view = signed'({1'b0, vec[1:0]}) - 3'sd1;
      OP_BDOT: view = 3'(vec - 3'd3);
      default: view = 3'sd2;
    endcase
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [35:0] selected;

    always_comb begin
      selected = '0;
      for (int v = -1; v <= 2; v++) begin
        for (int s = 0; s < 4; s++) begin
          if (view == 3'(v) && slot == 2'(s) && (4 * j + s) < LENGTH) begin
            selected = window[view_channel(v, 4 * j + s)][view_delay(v, 4 * j + s)];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_words[36*j +: 36] <= '0;
      end else begin
        lane_words[36*j +: 36] <= selected;
      end
    end
  end

  for (genvar ch = 0; ch < 3; ch++) begin : g_ends
    assign newest[36*ch +: 36] = window[ch][0];
    assign oldest[36*ch +: 36] = window[ch][TAPS];
  end

endmodule
