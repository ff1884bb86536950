// Unit bench of pimc_engine against command and result vectors from the engine model. A command may carry a write
// of LAMBDA, INIT_ENERGY and GAMMA_MIN, made before it starts or in a given cycle while it runs.
module tb_engine;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 4;

  localparam int MAX_ENTRIES = 8192;
  localparam logic [7:0] UPDATE = 8'd0;
  localparam logic [7:0] COMMIT = 8'd1;
  localparam logic [7:0] RESTORE = 8'd2;
  localparam logic [7:0] COLD = 8'd3;
  localparam logic [7:0] PREDICTORS = 8'd4;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic               rst;
  logic               start;
  logic [31:0]        d;
  logic               run_predictors;
  logic               run_weights;
  logic               ckpt_write;
  logic [107:0]       basis;
  logic               basis_valid;
  logic               commit;
  logic               restore;
  logic               init_cold;
  logic               init_predictors;
  logic               busy;
  logic               done;
  logic [33:0]        estimate;
  logic [4:0]         flags;
  logic [2*LANES-1:0] bist_fail;
  logic [3:0]         cfg_lambda_shift;
  logic [15:0]        cfg_init_energy;
  logic [15:0]        cfg_gamma_min;

  pimc_engine #(.LANES(LANES)) dut (
    .clk              (clk),
    .rst              (rst),
    .test_en          (1'b0),
    .cfg_lambda_shift (cfg_lambda_shift),
    .cfg_init_energy  (cfg_init_energy),
    .cfg_gamma_min    (cfg_gamma_min),
    .start            (start),
    .d                (d),
    .run_predictors   (run_predictors),
    .run_weights      (run_weights),
    .ckpt_write       (ckpt_write),
    .basis            (basis),
    .basis_valid      (basis_valid),
    .commit           (commit),
    .restore          (restore),
    .init_cold        (init_cold),
    .init_predictors  (init_predictors),
    .busy             (busy),
    .done             (done),
    .estimate         (estimate),
    .flags            (flags),
    .bist_en          (1'b0),
    .bist_rd          (1'b0),
    .bist_wr          (1'b0),
    .bist_addr        (8'd0),
    .bist_data        (1'b0),
    .bist_check       (1'b0),
    .bist_clear       (1'b0),
    .bist_fail        (bist_fail)
  );

  logic [207:0] commands [MAX_ENTRIES];
  logic [39:0]  results  [MAX_ENTRIES];

  int    command_count;
  int    result_count;
  int    result_index;
  int    errors;
  int    cycles;
  int    worst [5];
  int    writes_running;
  string folder;

  // COMMAND DRIVER
  task automatic write_config(input logic [207:0] entry);
    cfg_lambda_shift = entry[195:192];
    cfg_init_energy  = entry[191:176];
    cfg_gamma_min    = entry[175:160];
  endtask

  task automatic issue(input logic [207:0] entry, input int index);
    logic [7:0] kind;
    int         delay;
    logic       write;
    int         write_cycle;
    kind = entry[159:152];
    delay = 1 + (index * 37) % 60;
    write = entry[199];
    write_cycle = int'(entry[207:200]);
    @(negedge clk);
    if (write && write_cycle == 0) begin
      write_config(entry);
    end
    run_predictors = entry[151];
    run_weights    = entry[150];
    ckpt_write     = entry[149];
    d              = entry[143:112];
    basis          = entry[107:0];
    start           = (kind == UPDATE);
    commit          = (kind == COMMIT);
    restore         = (kind == RESTORE);
    init_cold       = (kind == COLD);
    init_predictors = (kind == PREDICTORS);
    @(negedge clk);
    start           = 1'b0;
    commit          = 1'b0;
    restore         = 1'b0;
    init_cold       = 1'b0;
    init_predictors = 1'b0;
    if (kind == COMMIT) begin
      return;
    end
    cycles = 1;
    while (!done) begin
      if (write && write_cycle == cycles) begin
        write_config(entry);
        writes_running++;
      end
      if ((kind == UPDATE || kind == RESTORE) && cycles == delay) begin
        basis_valid = 1'b1;
      end else begin
        basis_valid = 1'b0;
      end
      @(negedge clk);
      cycles++;
      if (cycles > 400) begin
        $error("command %0d (kind %0d) did not finish", index, kind);
        $finish;
      end
    end
    basis_valid = 1'b0;
    if (write && write_cycle >= cycles) begin
      $error("command %0d (kind %0d) ended in cycle %0d, before its configuration write in cycle %0d",
             index, kind, cycles, write_cycle);
      errors++;
    end
    if (cycles > worst[kind]) begin
      worst[kind] = cycles;
    end
    check(kind, index);
  endtask

  task automatic check(input logic [7:0] kind, input int index);
    logic [39:0] expected;
    logic [39:0] seen;
    expected = results[result_index];
    seen = {1'b0, flags, estimate};
    if (kind != UPDATE) begin
      seen[38:34] = 5'd0;
      expected[38:34] = 5'd0;
    end
    if (seen !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH command %0d kind %0d result %0d: flags %b estimate %h, expected flags %b estimate %h",
                 index, kind, result_index, seen[38:34], seen[33:0], expected[38:34], expected[33:0]);
      end
    end
    result_index++;
  endtask

  initial begin
    rst = 1'b1;
    start = 1'b0;
    commit = 1'b0;
    restore = 1'b0;
    init_cold = 1'b0;
    init_predictors = 1'b0;
    run_predictors = 1'b0;
    run_weights = 1'b0;
    ckpt_write = 1'b0;
    basis_valid = 1'b0;
    d = '0;
    basis = '0;
    cfg_lambda_shift = 4'd7;
    cfg_init_energy = 16'h0400;
    cfg_gamma_min = 16'h0100;
    errors = 0;
    writes_running = 0;
    result_index = 1;
    for (int k = 0; k < 5; k++) begin
      worst[k] = 0;
    end
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/engine/vectors_l4";
    end
    $readmemh({folder, "/commands.hex"}, commands);
    $readmemh({folder, "/results.hex"}, results);
    command_count = int'(commands[0]);
    result_count = int'(results[0]);
    repeat (5) @(posedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);
    for (int k = 1; k <= command_count; k++) begin
      issue(commands[k], k);
    end
    if (result_index != result_count + 1) begin
      $error("checked %0d results of %0d", result_index - 1, result_count);
    end
    $display("FIGURE engine_update_cycles %0d", worst[UPDATE]);
    $display("FIGURE engine_restore_cycles %0d", worst[RESTORE]);
    $display("FIGURE engine_cold_cycles %0d", worst[COLD]);
    $display("FIGURE engine_predictors_cycles %0d", worst[PREDICTORS]);
    $display("FIGURE engine_config_writes_in_commands %0d", writes_running);
    if (errors != 0) begin
      $error("%0d of %0d results differ from the model", errors, result_count);
    end else begin
      $display("PASS %0d commands, %0d results equal to the model", command_count, result_count);
    end
    $finish;
  end

endmodule
