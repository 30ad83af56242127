// Scan shift bench for the slice or top layout netlist
//
// Every chain shifts its own stream (alternating, a walking one, then
// pseudo-random), and each scan_out must return it after exactly the chain's
// length, inverted once per flip-flop because the scan cells only have QN.
// Every flip-flop in the chain table must also hold the bit of its position,
// so a table whose order differs from the netlist fails too. Lockup latches
// add no cycle.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CYCLES = 3 * LONGEST + 2;
  localparam int REPORTED = 5;

  logic clock = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  // Device in scan shift
`ifdef XCHG_TOP
  xchg_top dut (
    .clk           (1'b0),
    .rst_n         (1'b0),
    .s_axis_tdata  (256'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (),
    .m_axis_tkeep  (),
    .m_axis_tdest  (),
    .m_axis_tuser  (),
    .tck           (1'b0),
    .trst_n        (1'b0),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       (),
    .tap_tdo_en    (),
    .scan_clk      (clock),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  xchg_slice dut (
    .clk             (clock),
    .rst_n           (1'b0),
    .row_valid       (1'b0),
    .row_heap        (1'b0),
    .row_dest        (3'd0),
    .row_null        (8'd0),
    .row_len         (9'd0),
    .row_last        (1'b0),
    .row_data        (256'd0),
    .row_credit      (),
    .drain_valid     (),
    .drain_data      (),
    .drain_last      (),
    .drain_bytes     (),
    .drain_credit    (1'b0),
    .cfg_width       (16'd0),
    .cfg_var_en      (1'b0),
    .cfg_var_col     (3'd0),
    .cfg_row_limit   (6'd0),
    .cfg_heap_limit  (9'd0),
    .cfg_flush       (1'b0),
    .cfg_idle        (),
    .bist_start      (1'b0),
    .bist_done       (),
    .bist_fail       (),
    .bist_fail_macro (),
    .bist_fail_addr  (),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // Scan clock, 100 MHz
  always #5 clock = ~clock;

  // Bit that enters a chain's scan_in before rising edge number cycle
  function automatic logic stream(int chain, int cycle);
    logic [31:0] hash;
    if (cycle < 0) begin
      return 1'b0;
    end
    if (cycle < LONGEST) begin
      return 1'((cycle + chain) % 2);
    end
    if (cycle < 2 * LONGEST) begin
      return cycle - LONGEST == chain;
    end
    hash = 32'(chain) * 32'h9E37_79B1 ^ 32'(cycle) * 32'h85EB_CA6B;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return hash[0];
  endfunction

  // scan_out of each chain after every rising edge
  logic out_history [CHAINS][CYCLES];

  // Flip-flop list, in the order of flop_state
  int flop_chain [FLOPS];
  int flop_position [FLOPS];
  string flop_name [FLOPS];

  task automatic read_flops();
    string path;
    int file;
    int fields;
    path = "";
    void'($value$plusargs("flops=%s", path));
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("error: cannot open the flip-flop list '%s' (+flops=)", path);
      $finish;
    end
    for (int flop = 0; flop < FLOPS; flop++) begin
      fields = $fscanf(file, "%d %d %s\n", flop_chain[flop], flop_position[flop], flop_name[flop]);
      if (fields != 3) begin
        $display("error: line %0d of %s cannot be read", flop + 1, path);
        $finish;
      end
    end
    $fclose(file);
  endtask

  int flop_errors;
  int chain_flop_errors [CHAINS];
  int port_errors;
  string stage;

  // Measured length: the delay and inversion under which the port matches
  // its stream in every cycle, or -1.
  function automatic int measured_length(int chain);
    for (int delay = 1; delay < CYCLES; delay++) begin
      bit matched;
      matched = 1'b1;
      for (int cycle = delay - 1; cycle < CYCLES && matched; cycle++) begin
        if (out_history[chain][cycle] !== (stream(chain, cycle - delay + 1) ^ 1'(delay % 2))) begin
          matched = 1'b0;
        end
      end
      if (matched) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    stage = "unnamed";
    void'($value$plusargs("stage=%s", stage));
    read_flops();
    flop_errors = 0;
    port_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_flop_errors[chain] = 0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[CHAIN_PORT[chain]] = stream(chain, 0);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Sample in the low phase, after the lockup latches have opened.
      @(posedge clock);
      #7;
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_history[chain][cycle] = scan_out[CHAIN_PORT[chain]];
      end

      // Position p holds the bit of cycle - p, inverted p + 1 times.
      for (int flop = 0; flop < FLOPS; flop++) begin
        int position;
        logic expected;
        position = flop_position[flop];
        if (cycle >= position) begin
          expected = stream(flop_chain[flop], cycle - position) ^ 1'((position + 1) % 2);
          if (flop_state[flop] !== expected) begin
            if (flop_errors < REPORTED) begin
              $display("error: cycle %0d: chain %0d position %0d (%s) holds %b, expected %b",
                       cycle, CHAIN_PORT[flop_chain[flop]], position, flop_name[flop],
                       flop_state[flop], expected);
            end
            flop_errors++;
            chain_flop_errors[flop_chain[flop]]++;
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[CHAIN_PORT[chain]] = stream(chain, cycle + 1);
      end
    end

    // Port check per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      int measured;
      length = CHAIN_LENGTH[chain];
      mismatches = 0;
      for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
        if (out_history[chain][cycle] !== (stream(chain, cycle - length + 1) ^ 1'(length % 2))) begin
          mismatches++;
        end
      end
      measured = measured_length(chain);
      $display("chain %0d: %0d flip-flops in the table, measured %0d, %0d of %0d port samples differ, %0d flip-flop samples differ",
               CHAIN_PORT[chain], length, measured, mismatches, CYCLES - length + 1, chain_flop_errors[chain]);
      if (mismatches != 0 || measured != length) begin
        $display("error: chain %0d does not shift its stream through %0d flip-flops", CHAIN_PORT[chain], length);
        port_errors++;
      end
    end

    if (flop_errors > 0) begin
      $display("error: %0d flip-flop samples differ from their chain position", flop_errors);
    end
    if (port_errors == 0 && flop_errors == 0) begin
      $display("SCAN SHIFT PASS on %s: %0d chains, %0d flip-flops, longest %0d, %0d shift cycles",
               stage, CHAINS, FLOPS, LONGEST, CYCLES);
    end else begin
      $display("SCAN SHIFT FAIL on %s: %0d of %0d chains fail at the port, %0d flip-flop samples differ",
               stage, port_errors, CHAINS, flop_errors);
    end
    $finish;
  end

endmodule
