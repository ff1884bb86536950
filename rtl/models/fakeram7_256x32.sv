// Behavioural model of the kit's 256x32 single-port RAM macro.
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] mem [256];
  logic [31:0] stuck_mask = '0;
  logic [31:0] stuck_value = '0;

  // FAULT INJECTION
  function automatic string squash(input string text);
    string result;
    result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "\\" || text[i] == " ") begin
        continue;
      end
      if ((text[i] >= "a" && text[i] <= "z") || (text[i] >= "A" && text[i] <= "Z") || (text[i] >= "0" && text[i] <= "9")) begin
        result = {result, text.substr(i, i)};
      end else begin
        result = {result, "_"};
      end
    end
    return result;
  endfunction

  function automatic bit fault_match(input string path, input string name);
    string haystack;
    string needle;
    haystack = squash(path);
    needle = squash(name);
    for (int i = 0; i + needle.len() <= haystack.len(); i++) begin
      if (haystack.substr(i, i + needle.len() - 1) == needle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // +bist_fault=NAME makes one data bit of every word stuck in each instance
  // whose path contains NAME (+bist_fault_bit=N, +bist_fault_value=V, default
  // bit 0 stuck at 1). Punctuation is ignored in the match so that the same
  // NAME finds the instance in RTL and in a flattened netlist.
  initial begin
    string pattern;
    int    bit_index;
    int    bit_value;
    bit_index = 0;
    bit_value = 1;
    if ($value$plusargs("bist_fault=%s", pattern)) begin
      void'($value$plusargs("bist_fault_bit=%d", bit_index));
      void'($value$plusargs("bist_fault_value=%d", bit_value));
      if (fault_match($sformatf("%m"), pattern)) begin
        stuck_mask[bit_index % 32]  = 1'b1;
        stuck_value[bit_index % 32] = (bit_value != 0);
        $display("fault: %m data bit %0d stuck at %0d", bit_index % 32, bit_value != 0);
      end
    end
  end

  // ARRAY
  // A write also reads the old word at its address, as the kit model does.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= (wd_in & ~stuck_mask) | (stuck_value & stuck_mask);
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
