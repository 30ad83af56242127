// Testbench of the on-chip clock controller xchg_occ
`timescale 1ns/1ps

module xchg_occ_tb;

  localparam real CLK_HIGH_NS = 0.471;
  localparam real CLK_LOW_NS = 0.472;
  localparam real CLK_PERIOD_NS = CLK_HIGH_NS + CLK_LOW_NS;
  localparam real SCAN_HALF_NS = 5.0;
  localparam int PHASES = 24;
  localparam int SHIFT_PULSES = 4;
  localparam int CAPTURE_CYCLES = 64;
  localparam real TOLERANCE_NS = 0.0005;

  logic clk;
  logic scan_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic core_clk;

  xchg_occ dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_clk(core_clk)
  );

  int errors;
  int clk_edges;
  int core_edges;
  realtime core_rise_times [$];
  bit watch_alignment;

  initial begin : clock_generator
    clk = 1'b0;
    forever begin
      #(CLK_LOW_NS);
      clk = 1'b1;
      #(CLK_HIGH_NS);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_edges++;
  end

  // capture and functional edges of core_clk must fall on clk edges
  always @(posedge core_clk) begin
    core_edges++;
    core_rise_times.push_back($realtime);
    if (watch_alignment && !on_clk_edge($realtime)) begin
      fail($sformatf("core_clk rose at %0.3f ns, away from a clk edge", $realtime));
    end
  end

  function automatic bit on_clk_edge(realtime time_ns);
    real since;
    real cycles;
    since = time_ns - CLK_LOW_NS;
    cycles = $floor(since / CLK_PERIOD_NS + 0.5);
    return since - cycles * CLK_PERIOD_NS < TOLERANCE_NS && cycles * CLK_PERIOD_NS - since < TOLERANCE_NS;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("error: %0.3f ns: %s", $realtime, message);
    end
  endfunction

  task automatic scan_pulses(int count);
    repeat (count) begin
      scan_clk = 1'b1;
      #(SCAN_HALF_NS);
      scan_clk = 1'b0;
      #(SCAN_HALF_NS);
    end
  endtask

  // core_clk must equal clk in every cycle of the window
  task automatic check_pass_through(int cycles, string when);
    int clk_start;
    int core_start;
    int mismatches;
    @(negedge clk);
    clk_start = clk_edges;
    core_start = core_edges;
    mismatches = 0;
    watch_alignment = 1'b1;
    repeat (cycles) begin
      @(posedge clk);
      #(CLK_HIGH_NS / 2.0);
      if (core_clk !== 1'b1) begin
        mismatches++;
      end
      @(negedge clk);
      #(CLK_LOW_NS / 2.0);
      if (core_clk !== 1'b0) begin
        mismatches++;
      end
    end
    watch_alignment = 1'b0;
    if (mismatches != 0 || core_edges - core_start != clk_edges - clk_start) begin
      fail($sformatf("%s: %0d clk edges gave %0d core_clk edges, %0d samples differ", when,
                     clk_edges - clk_start, core_edges - core_start, mismatches));
    end
  endtask

  // one shift of SHIFT_PULSES, then scan_en falls at the given offset and capture runs
  task automatic shift_and_capture(real offset, int phase);
    int start;
    realtime first;
    realtime second;
    realtime high_time;
    realtime fall_time;
    scan_en = 1'b1;
    #(2.0 * SCAN_HALF_NS);
    start = core_edges;
    scan_pulses(SHIFT_PULSES);
    if (core_edges - start != SHIFT_PULSES) begin
      fail($sformatf("phase %0d: %0d scan_clk pulses in shift gave %0d core_clk pulses", phase,
                     SHIFT_PULSES, core_edges - start));
    end

    // capture
    @(posedge clk);
    #(offset);
    core_rise_times.delete();
    start = core_edges;
    scan_en = 1'b0;
    fall_time = $realtime;
    watch_alignment = 1'b1;
    repeat (CAPTURE_CYCLES) @(posedge clk);
    watch_alignment = 1'b0;
    if (core_edges - start != 2) begin
      fail($sformatf("phase %0d (scan_en falls %0.3f ns after clk): %0d capture pulses, expected 2",
                     phase, offset, core_edges - start));
    end else begin
      first = core_rise_times[0];
      second = core_rise_times[1];
      // The layout constraints give scan_en two clk periods to reach every
      // scan enable. The launch pulse comes at least three periods after the
      // fall, which leaves a period for the clock tree's insertion delay.
      if (first - fall_time < 3.0 * CLK_PERIOD_NS) begin
        fail($sformatf("phase %0d: launch pulse %0.3f ns after scan_en fell, less than three clk periods",
                       phase, first - fall_time));
      end
      if (second - first > CLK_PERIOD_NS + TOLERANCE_NS ||
          second - first < CLK_PERIOD_NS - TOLERANCE_NS) begin
        fail($sformatf("phase %0d: launch and capture pulses %0.3f ns apart, expected one clk period",
                       phase, second - first));
      end
    end
    if (core_clk !== 1'b0) begin
      fail($sformatf("phase %0d: core_clk left high after capture", phase));
    end
  endtask

  initial begin : main
    int start;
    errors = 0;
    clk_edges = 0;
    core_edges = 0;
    watch_alignment = 1'b0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b1;

    // power-up state as the simulator set it, scan_clk tied low
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    start = core_edges;
    repeat (13) @(negedge clk);
    if (core_edges - start != 13) begin
      fail($sformatf("core_clk gave %0d pulses in 13 clk cycles of reset", core_edges - start));
    end
    rst_n = 1'b1;
    check_pass_through(64, "functional mode after reset");

    // functional mode ignores scan_clk
    fork
      scan_pulses(6);
      check_pass_through(64, "functional mode with scan_clk running");
    join

    // shift and capture at every phase of scan_en against clk
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(4.0 * SCAN_HALF_NS);
    for (int phase = 0; phase < PHASES; phase++) begin
      shift_and_capture(phase * CLK_PERIOD_NS / PHASES + 0.013, phase);
    end
    scan_en = 1'b1;
    #(4.0 * SCAN_HALF_NS);
    test_mode = 1'b0;
    scan_en = 1'b0;
    repeat (8) @(posedge clk);
    check_pass_through(64, "functional mode after test mode");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin : watchdog
    #(20000.0);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
