// Simulation model of the kit macro fakeregfile_128x64 (1R1W, bit mask)
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];

  // Fault injection
  bit    fault_armed = 1'b0;
  int    fault_address = 0;
  int    fault_bit = 0;
  string fault_instance;
  string instance_name;

  // Each part of the pattern between '*' must appear in the instance path, in
  // order, so that a pattern also matches the flattened names of a netlist.
  function automatic bit name_contains(string text, string pattern);
    int position;
    int part_start;
    string part;
    position = 0;
    part_start = 0;
    for (int end_index = 0; end_index <= pattern.len(); end_index++) begin
      if (end_index == pattern.len() || pattern[end_index] == "*") begin
        if (end_index > part_start) begin
          bit found;
          part = pattern.substr(part_start, end_index - 1);
          found = 1'b0;
          for (int i = position; i + part.len() <= text.len(); i++) begin
            if (!found && text.substr(i, i + part.len() - 1) == part) begin
              found = 1'b1;
              position = i + part.len();
            end
          end
          if (!found) begin
            return 1'b0;
          end
        end
        part_start = end_index + 1;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    instance_name = $sformatf("%m");
    if ($value$plusargs("bist_fault_inst=%s", fault_instance) && fault_instance.len() > 0) begin
      if (name_contains(instance_name, fault_instance)) begin
        void'($value$plusargs("bist_fault_addr=%d", fault_address));
        void'($value$plusargs("bist_fault_bit=%d", fault_bit));
        fault_armed = 1'b1;
        $display("%s: bit %0d of word %0d stuck at 0", instance_name, fault_bit, fault_address);
      end
    end
  end

  // Masked write
  function automatic logic [63:0] written_word(logic [63:0] old_word, logic [63:0] data, logic [63:0] mask, logic [6:0] address);
    logic [63:0] word;
    word = (old_word & ~mask) | (data & mask);
    if (fault_armed && int'(address) == fault_address) begin
      word[fault_bit] = 1'b0;
    end
    return word;
  endfunction

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= written_word(memory[waddr_in], wdata_in, wmask_in, waddr_in);
    end
  end

  // Read, output held between reads
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
