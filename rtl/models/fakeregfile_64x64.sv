// Behavioural model of the kit's 64x64 register file with one read and one write port.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [64];
  logic [63:0] stuck_mask = '0;
  logic [63:0] stuck_value = '0;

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

  // Same plusargs as the RAM model: +bist_fault=NAME, +bist_fault_bit=N,
  // +bist_fault_value=V.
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
        stuck_mask[bit_index % 64]  = 1'b1;
        stuck_value[bit_index % 64] = (bit_value != 0);
        $display("fault: %m data bit %0d stuck at %0d", bit_index % 64, bit_value != 0);
      end
    end
  end

  // ARRAY
  // A read and a write of one address on the same edge return the old word.
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (((wdata_in & ~stuck_mask) | (stuck_value & stuck_mask)) & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
