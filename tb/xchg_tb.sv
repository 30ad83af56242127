// Top-level testbench of xchg_top
`timescale 1ns/1ps

module xchg_tb;

  localparam int STIMULUS_DEPTH = 65536;
  localparam int EXPECTED_DEPTH = 65536;
  localparam int MAX_SEGMENTS = 9;
  localparam int LISTS = 33;
  localparam int ACK_LIST = 32;

  localparam int KIND_BEAT = 0;
  localparam int KIND_MARK = 1;
  localparam int KIND_SEGMENT = 2;
  localparam int KIND_END = 3;

  localparam logic [31:0] IDCODE = 32'h1C4A_6001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int STATUS_BITS = 73;

  localparam int RESET_CYCLES = 16;
  localparam real TCK_HALF_NS = 20.0;
  localparam real SCAN_HALF_NS = 5.0;
  localparam int SEAL_LIMIT = 16;
  localparam int ROW_TO_SEAL = 5;
  localparam int MIN_ROWS_PER_KCYCLE = 990;
  localparam int PROGRESS_LIMIT = 30000;

  localparam int READY_ALWAYS = 0;
  localparam int READY_LIGHT = 1;
  localparam int READY_STALLS = 2;

  // device ports
  logic clk;
  logic rst_n;
  logic [255:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tlast;
  logic s_axis_tuser;
  logic [255:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic [31:0] m_axis_tkeep;
  logic [4:0] m_axis_tdest;
  logic m_axis_tuser;
  logic tck;
  logic trst_n;
  logic tap_tms;
  logic tap_tdi;
  logic tap_tdo;
  logic tap_tdo_en;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [47:0] scan_in;
  logic [47:0] scan_out;

  xchg_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tuser(m_axis_tuser),
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .tap_tdo_en(tap_tdo_en),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  real clk_period_ns;
  int unsigned random_state;
  longint max_cycles;
  longint cycle;
  int errors;
  int message_limit;
  bit finished;

  // clocks
  bit tck_enable;
  bit tck_hold;
  bit scan_clk_enable;
  longint tck_edges;

  initial begin : clock_generator
    real period;
    real high_ns;
    clk = 1'b0;
    period = 0.943;
    void'($value$plusargs("period_ns=%f", period));
    clk_period_ns = period;
    high_ns = $rtoi(period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high_ns);
      clk = 1'b1;
      #(period - high_ns);
      clk = 1'b0;
    end
  end

  initial begin : tck_generator
    tck = 1'b0;
    forever begin
      #(TCK_HALF_NS);
      if (tck_hold) begin
        continue;
      end
      if (tck_enable) begin
        tck = ~tck;
      end else begin
        tck = 1'b0;
      end
    end
  end

  initial begin : scan_clock_generator
    scan_clk = 1'b0;
    forever begin
      #(SCAN_HALF_NS);
      if (scan_clk_enable) begin
        scan_clk = ~scan_clk;
      end else begin
        scan_clk = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge tck) begin
    tck_edges <= tck_edges + 1;
  end

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= message_limit) begin
      $display("error: cycle %0d: %s", cycle, message);
    end
    if (errors == message_limit + 1) begin
      $display("error: further messages suppressed");
    end
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("test %s ran %0d cycles", test_name, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ingress stimulus

  logic [287:0] stimulus [STIMULUS_DEPTH];
  int stimulus_segment [MAX_SEGMENTS];
  int stimulus_index;
  int gap_left;
  bit beat_loaded;
  bit ingress_enable;
  bit ingress_offered;
  bit ingress_ready;
  bit stimulus_done;
  bit stimulus_stopped;
  int mark_reached;
  int mark_release;
  longint rows_accepted;
  longint segment_rows;
  longint last_accept_cycle;
  longint window_first_row;
  longint window_last_row;
  longint window_start_cycle;
  longint window_end_cycle;
  longint stall_run;
  longint longest_stall;
  bit ingress_progress;

  // probes are FLUSH packets offered without pause while the stimulus is set aside
  bit probe_mode;
  longint probes_accepted;
  longint probe_acks;

  // configuration packets accepted whose acknowledgment has not left yet
  int acks_owed;

  // Per-phase ingress figures of the one-slice rate case (run_slice_rates): rows are counted
  // by the segment's row number, and a wait is a cycle in which a row is offered and
  // s_axis_tready is low, counted from the segment's first accepted row on. Waits while the
  // bench holds m_axis_tready low are counted apart: the block's buffers fill and ingress
  // stops, as the specification has it. Waits in a cycle in which egress moved no beat are
  // also counted on their own: then the block, not egress, held the row back.
  localparam int RATE_PHASES = 4;
  localparam int RATE_SLICE_ROWS = 10752;
  localparam int RATE_PHASE_END [RATE_PHASES] = '{3072, 6144, 7680, 10752};
  bit rate_active;
  longint rate_waits [RATE_PHASES];
  longint rate_held_waits [RATE_PHASES];
  longint rate_idle_waits [RATE_PHASES];
  bit rate_egress_moved;

  always @(posedge clk) begin
    rate_egress_moved <= m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;
  end
  longint rate_first_cycle [RATE_PHASES];
  longint rate_last_cycle [RATE_PHASES];

  function automatic int rate_phase(longint row);
    for (int p = 0; p < RATE_PHASES; p++) begin
      if (row <= RATE_PHASE_END[p]) begin
        return p;
      end
    end
    return RATE_PHASES - 1;
  endfunction

  function automatic void count_rate_row();
    int p;
    if (!rate_active) begin
      return;
    end
    p = rate_phase(segment_rows);
    if (rate_first_cycle[p] < 0) begin
      rate_first_cycle[p] = cycle;
    end
    rate_last_cycle[p] = cycle;
  endfunction

  function automatic void count_rate_wait();
    if (!rate_active || rate_first_cycle[0] < 0 || probe_mode) begin
      return;
    end
    if (egress_hold) begin
      rate_held_waits[rate_phase(segment_rows + 1)]++;
    end else begin
      rate_waits[rate_phase(segment_rows + 1)]++;
      if (!rate_egress_moved) begin
        rate_idle_waits[rate_phase(segment_rows + 1)]++;
      end
    end
  endfunction

  // The schema rate case counts waits the same way in each of its two row runs, from the
  // run's first accepted row on. A configuration packet is not a row, so the barrier between
  // the runs adds no wait.
  localparam int SCHEMA_RUNS = 2;
  localparam int SCHEMA_RUN_END [SCHEMA_RUNS] = '{4000, 9000};
  localparam int SCHEMA_RUN_COLUMNS [SCHEMA_RUNS] = '{1, 7};
  bit schema_rate_active;
  longint schema_waits [SCHEMA_RUNS];
  longint schema_idle_waits [SCHEMA_RUNS];
  longint schema_first_cycle [SCHEMA_RUNS];
  longint schema_last_cycle [SCHEMA_RUNS];

  function automatic int schema_run(longint row);
    return row <= SCHEMA_RUN_END[0] ? 0 : 1;
  endfunction

  function automatic void count_schema_row();
    int run;
    if (!schema_rate_active) begin
      return;
    end
    run = schema_run(segment_rows);
    if (schema_first_cycle[run] < 0) begin
      schema_first_cycle[run] = cycle;
    end
    schema_last_cycle[run] = cycle;
  endfunction

  function automatic void count_schema_wait();
    int run;
    if (!schema_rate_active || probe_mode || !stimulus[stimulus_index][258]) begin
      return;
    end
    run = schema_run(segment_rows + 1);
    if (schema_first_cycle[run] < 0) begin
      return;
    end
    schema_waits[run]++;
    if (!rate_egress_moved) begin
      schema_idle_waits[run]++;
    end
  endfunction

  function automatic void accept_beat();
    logic [287:0] entry;
    last_accept_cycle = cycle;
    ingress_progress = 1'b1;
    if (probe_mode) begin
      probes_accepted++;
      acks_owed++;
      return;
    end
    entry = stimulus[stimulus_index];
    if (entry[256] && !entry[258]) begin
      acks_owed++;
    end
    if (entry[258]) begin
      rows_accepted++;
      segment_rows++;
      count_rate_row();
      count_schema_row();
      if (rows_accepted == window_first_row) begin
        window_start_cycle = cycle;
      end
      if (rows_accepted == window_last_row) begin
        window_end_cycle = cycle;
      end
    end
    stimulus_index++;
    beat_loaded = 1'b0;
  endfunction

  function automatic void drive_ingress();
    logic [287:0] entry;
    int kind;
    s_axis_tvalid = 1'b0;
    stimulus_stopped = 1'b0;
    if (!ingress_enable) begin
      return;
    end
    if (probe_mode) begin
      s_axis_tdata = {240'b0, 8'(probes_accepted), 8'h04};
      s_axis_tuser = 1'b1;
      s_axis_tlast = 1'b1;
      s_axis_tvalid = 1'b1;
      return;
    end
    while (1) begin
      entry = stimulus[stimulus_index];
      kind = int'(entry[287:280]);
      if (kind == KIND_BEAT) begin
        if (!beat_loaded) begin
          gap_left = int'(entry[279:264]);
          beat_loaded = 1'b1;
        end
        if (gap_left > 0) begin
          gap_left--;
          return;
        end
        s_axis_tdata = entry[255:0];
        s_axis_tuser = entry[256];
        s_axis_tlast = entry[257];
        s_axis_tvalid = 1'b1;
        return;
      end
      if (kind == KIND_MARK) begin
        mark_reached = int'(entry[7:0]);
        if (mark_release != mark_reached) begin
          return;
        end
        stimulus_index++;
        beat_loaded = 1'b0;
        continue;
      end
      if (kind == KIND_END) begin
        stimulus_done = 1'b1;
      end
      stimulus_stopped = 1'b1;
      return;
    end
  endfunction

  // The barrier keeps ingress closed from a configuration packet until its acknowledgment
  // has been taken on egress.
  always @(negedge clk) begin : ingress
    if (ingress_offered && ingress_ready) begin
      accept_beat();
    end
    if (acks_owed > 0 && s_axis_tready === 1'b1 && !reset_window) begin
      fail($sformatf("s_axis_tready is 1 with %0d acknowledgments still to leave", acks_owed));
    end
    if (ingress_offered && !ingress_ready) begin
      count_rate_wait();
      count_schema_wait();
      stall_run++;
      if (stall_run > longest_stall) begin
        longest_stall = stall_run;
      end
    end else begin
      stall_run = 0;
    end
    ingress_ready = s_axis_tready;
    drive_ingress();
    ingress_offered = s_axis_tvalid;
  end

  // expected egress

  logic [319:0] expected [EXPECTED_DEPTH];
  int next_packet [EXPECTED_DEPTH];
  int segment_first [MAX_SEGMENTS][LISTS];
  int segment_chunks [MAX_SEGMENTS];
  int segment_acks [MAX_SEGMENTS];
  int segment_count;
  int list_head [LISTS];
  int monitor_segment;
  bit monitor_active;

  function automatic void index_expected();
    int segment;
    int last [LISTS];
    int list;
    int kind;
    bit open;
    segment = -1;
    open = 1'b0;
    for (int index = 0; index < EXPECTED_DEPTH; index++) begin
      kind = int'(expected[index][303:296]);
      if (kind == KIND_END) begin
        break;
      end
      if (kind == KIND_SEGMENT) begin
        segment++;
        segment_chunks[segment] = 0;
        segment_acks[segment] = 0;
        for (int l = 0; l < LISTS; l++) begin
          segment_first[segment][l] = -1;
          last[l] = -1;
        end
        continue;
      end
      if (!open) begin
        list = expected[index][289] ? ACK_LIST : int'(expected[index][294:290]);
        next_packet[index] = -1;
        if (last[list] < 0) begin
          segment_first[segment][list] = index;
        end else begin
          next_packet[last[list]] = index;
        end
        last[list] = index;
        if (list == ACK_LIST) begin
          segment_acks[segment]++;
        end else begin
          segment_chunks[segment]++;
        end
      end
      open = !expected[index][288];
    end
    segment_count = segment + 1;
  endfunction

  string case_folder;

  function automatic void load_case();
    int segment;
    for (int index = 0; index < STIMULUS_DEPTH; index++) begin
      stimulus[index] = {8'(KIND_END), 280'b0};
    end
    for (int index = 0; index < EXPECTED_DEPTH; index++) begin
      expected[index] = {16'b0, 8'(KIND_END), 296'b0};
    end
    $readmemh({case_folder, test_name, "_ingress.hex"}, stimulus);
    $readmemh({case_folder, test_name, "_egress.hex"}, expected);
    segment = 0;
    for (int index = 0; index < STIMULUS_DEPTH; index++) begin
      if (int'(stimulus[index][287:280]) == KIND_SEGMENT && segment < MAX_SEGMENTS) begin
        stimulus_segment[segment] = index;
        segment++;
      end
      if (int'(stimulus[index][287:280]) == KIND_END) begin
        break;
      end
    end
    index_expected();
    if (segment == 0 || segment != segment_count) begin
      fail($sformatf("case files of %s: %0d stimulus segments, %0d expected segments",
                     test_name, segment, segment_count));
    end
  endfunction

  // egress monitor

  bit packet_open;
  bit packet_skip;
  int packet_list;
  int packet_first;
  int packet_beat;
  int expected_index;
  int chunks_received;
  int acks_received;
  longint packets_started;
  longint packet_start_cycle;
  bit start_recorded;
  bit egress_progress;

  logic egress_valid;
  logic egress_ready;
  logic [255:0] egress_data;
  logic [31:0] egress_keep;
  logic egress_last;
  logic egress_user;
  logic [4:0] egress_dest;

  bit outputs_checked;
  int ready_mode;
  int ready_pattern;
  int ready_left;
  bit reset_window;

  // held egress, with single cycles of m_axis_tready high
  bit egress_hold;
  int egress_release;

  function automatic void monitor_start(int segment);
    monitor_segment = segment;
    monitor_active = 1'b1;
    for (int l = 0; l < LISTS; l++) begin
      list_head[l] = segment_first[segment][l];
    end
    packet_open = 1'b0;
    start_recorded = 1'b0;
    chunks_received = 0;
    acks_received = 0;
  endfunction

  function automatic bit segment_complete();
    for (int l = 0; l < LISTS; l++) begin
      if (list_head[l] >= 0) begin
        return 1'b0;
      end
    end
    return !packet_open;
  endfunction

  function automatic string beat_label(int first, int beat);
    logic [255:0] header;
    int position;
    int width;
    header = expected[first][255:0];
    if (expected[first][289]) begin
      return "acknowledgment";
    end
    if (beat == 0) begin
      return "header";
    end
    if (beat == 1) begin
      return "null bitmaps";
    end
    position = 2;
    for (int c = 0; c < 8; c++) begin
      width = int'(header[8 * (8 + c) +: 8]);
      if (beat < position + width) begin
        return $sformatf("column %0d beat %0d", c, beat - position);
      end
      position += width;
    end
    return $sformatf("heap beat %0d", beat - position);
  endfunction

  function automatic string packet_name(int first);
    if (expected[first][289]) begin
      return $sformatf("acknowledgment of opcode 0x%02h tag %0d", expected[first][7:0],
                       expected[first][15:8]);
    end
    return $sformatf("dest %0d sequence %0d", expected[first][7:0], expected[first][31:16]);
  endfunction

  function automatic void compare_beat(logic [319:0] entry);
    string where;
    int first_byte;
    int differing;
    where = $sformatf("%s, %s (beat %0d)", packet_name(packet_first),
                      beat_label(packet_first, packet_beat), packet_beat);
    if (egress_data !== entry[255:0]) begin
      first_byte = -1;
      differing = 0;
      for (int b = 0; b < 32; b++) begin
        if (egress_data[8 * b +: 8] !== entry[8 * b +: 8]) begin
          differing++;
          if (first_byte < 0) begin
            first_byte = b;
          end
        end
      end
      fail($sformatf("%s: tdata differs in %0d bytes from byte %0d\n  expected %h\n  got      %h",
                     where, differing, first_byte, entry[255:0], egress_data));
    end
    if (egress_keep !== entry[287:256]) begin
      fail($sformatf("%s: tkeep expected %h got %h", where, entry[287:256], egress_keep));
    end
    if (egress_user !== entry[289]) begin
      fail($sformatf("%s: tuser expected %b got %b", where, entry[289], egress_user));
    end
    if (egress_dest !== entry[294:290]) begin
      fail($sformatf("%s: tdest expected %0d got %0d", where, entry[294:290], egress_dest));
    end
  endfunction

  function automatic void check_beat();
    logic [319:0] entry;
    egress_progress = 1'b1;
    if (probe_mode) begin
      if (egress_user !== 1'b1 || egress_last !== 1'b1 || egress_data[7:0] !== 8'h04 ||
          egress_data[255:16] !== '0) begin
        fail($sformatf("expected the acknowledgment of a FLUSH probe, got %h (tuser %b tlast %b)",
                       egress_data, egress_user, egress_last));
      end
      probe_acks++;
      if (acks_owed > 0) begin
        acks_owed--;
      end
      return;
    end
    if (!packet_open) begin
      packet_list = egress_user ? ACK_LIST : int'(egress_dest);
      packet_skip = 1'b0;
      packet_beat = 0;
      packet_open = 1'b1;
      if (!monitor_active || list_head[packet_list] < 0) begin
        string kind;
        kind = "chunk";
        if (egress_user) begin
          kind = "acknowledgment";
        end
        fail($sformatf("unexpected %s packet (tdest %0d), first beat %h", kind, egress_dest,
                       egress_data));
        packet_skip = 1'b1;
      end else begin
        packet_first = list_head[packet_list];
        expected_index = packet_first;
        if (packet_list == ACK_LIST && chunks_received != int'(expected[packet_first][319:304])) begin
          fail($sformatf("%s sent after %0d chunks, expected after %0d", packet_name(packet_first),
                         chunks_received, expected[packet_first][319:304]));
        end
      end
    end
    if (!packet_skip) begin
      entry = expected[expected_index];
      compare_beat(entry);
      if (entry[288] && !egress_last) begin
        fail($sformatf("%s: tlast missing on beat %0d, the packet is longer than expected",
                       packet_name(packet_first), packet_beat));
        list_head[packet_list] = next_packet[packet_first];
        packet_skip = 1'b1;
      end else if (!entry[288] && egress_last) begin
        fail($sformatf("%s: tlast on beat %0d, the packet is shorter than expected (%s)",
                       packet_name(packet_first), packet_beat, beat_label(packet_first, packet_beat)));
      end
      expected_index++;
    end
    packet_beat++;
    if (egress_last && egress_user && acks_owed > 0) begin
      acks_owed--;
    end
    if (egress_last) begin
      if (!packet_skip) begin
        list_head[packet_list] = next_packet[packet_first];
        if (packet_list == ACK_LIST) begin
          acks_received++;
        end else begin
          chunks_received++;
        end
      end
      packet_open = 1'b0;
      start_recorded = 1'b0;
    end
  endfunction

  function automatic logic next_ready();
    int unsigned draw;
    if (ready_mode == READY_ALWAYS) begin
      return 1'b1;
    end
    if (ready_mode == READY_LIGHT) begin
      return (next_random() % 10) != 0;
    end
    if (ready_left == 0) begin
      draw = next_random() % 100;
      if (draw < 40) begin
        ready_pattern = 0;
        ready_left = 50 + int'(next_random() % 350);
      end else if (draw < 70) begin
        ready_pattern = 1;
        ready_left = 50 + int'(next_random() % 350);
      end else if (draw < 85) begin
        ready_pattern = 2;
        ready_left = 200 + int'(next_random() % 1300);
      end else begin
        ready_pattern = 3;
        ready_left = 100 + int'(next_random() % 300);
      end
    end
    ready_left--;
    case (ready_pattern)
      0: return 1'b1;
      1: return next_random() % 2 == 0;
      2: return 1'b0;
      default: return next_random() % 10 == 0;
    endcase
  endfunction

  always @(negedge clk) begin : egress
    if (outputs_checked && egress_valid === 1'b1 && egress_ready) begin
      check_beat();
    end
    if (outputs_checked && egress_valid === 1'b1 && !egress_ready && !reset_window) begin
      if (m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid dropped without a transfer");
      end else if (m_axis_tdata !== egress_data || m_axis_tkeep !== egress_keep ||
                   m_axis_tlast !== egress_last || m_axis_tuser !== egress_user ||
                   m_axis_tdest !== egress_dest) begin
        fail("m_axis beat changed while m_axis_tready was low");
      end
    end
    if (outputs_checked && m_axis_tvalid === 1'b1 && !packet_open && !start_recorded) begin
      start_recorded = 1'b1;
      packets_started++;
      packet_start_cycle = cycle;
    end
    egress_valid = m_axis_tvalid;
    egress_data = m_axis_tdata;
    egress_keep = m_axis_tkeep;
    egress_last = m_axis_tlast;
    egress_user = m_axis_tuser;
    egress_dest = m_axis_tdest;
    m_axis_tready = next_ready();
    if (egress_hold) begin
      m_axis_tready = egress_release > 0;
      if (egress_release > 0) begin
        egress_release--;
      end
    end
    egress_ready = m_axis_tready;
  end

  // reset checks and watchdogs

  bit reset_check;
  longint reset_check_from;
  longint quiet_cycles;

  always @(negedge clk) begin : reset_checks
    if (reset_check && cycle >= reset_check_from) begin
      if (s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready is %b while the core is in reset", s_axis_tready));
      end
      if (m_axis_tvalid !== 1'b0) begin
        fail($sformatf("m_axis_tvalid is %b while the core is in reset", m_axis_tvalid));
      end
    end
  end

  always @(negedge clk) begin : watchdog
    if ((ingress_offered || (monitor_active && !segment_complete())) && !ingress_progress &&
        !egress_progress) begin
      quiet_cycles++;
    end else begin
      quiet_cycles = 0;
    end
    ingress_progress = 1'b0;
    egress_progress = 1'b0;
    if (quiet_cycles > PROGRESS_LIMIT) begin
      fail($sformatf("no progress for %0d cycles", PROGRESS_LIMIT));
      report_pending();
      finish_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
      report_pending();
      finish_run();
    end
  end

  function automatic void report_pending();
    int pending;
    int first;
    if (!stimulus_done) begin
      $display("  ingress at stimulus entry %0d, %0d rows accepted", stimulus_index, rows_accepted);
    end
    if (!monitor_active) begin
      return;
    end
    for (int l = 0; l < LISTS; l++) begin
      pending = 0;
      first = list_head[l];
      for (int index = first; index >= 0; index = next_packet[index]) begin
        pending++;
      end
      if (pending > 0) begin
        $display("  %0d packets outstanding, next is %s", pending, packet_name(first));
      end
    end
  endfunction

  task automatic wait_cycles(longint count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_egress(longint timeout, string what);
    longint start;
    start = cycle;
    while (!segment_complete()) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: egress incomplete after %0d cycles", what, timeout));
        report_pending();
        return;
      end
    end
  endtask

  task automatic wait_acks(int count, longint timeout, string what);
    longint start;
    start = cycle;
    while (acks_received < count) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: %0d of %0d acknowledgments after %0d cycles", what, acks_received,
                       count, timeout));
        report_pending();
        return;
      end
    end
  endtask

  task automatic wait_mark(int number, longint timeout);
    longint start;
    start = cycle;
    while (mark_reached != number) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("stimulus did not reach mark %0d within %0d cycles", number, timeout));
        report_pending();
        finish_run();
      end
    end
  endtask

  task automatic wait_stimulus(longint timeout);
    longint start;
    start = cycle;
    while (!stimulus_stopped) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("ingress stimulus not accepted within %0d cycles", timeout));
        report_pending();
        finish_run();
      end
    end
  endtask

  task automatic wait_egress_idle(int stable, longint timeout);
    longint start;
    int run;
    start = cycle;
    run = 0;
    while (run < stable && cycle - start < timeout) begin
      @(negedge clk);
      run = (!packet_open && m_axis_tvalid !== 1'b1) ? run + 1 : 0;
    end
    if (run < stable) begin
      fail($sformatf("egress still busy after %0d cycles", timeout));
    end
  endtask

  task automatic wait_ingress_open(int stable, longint timeout, string what);
    longint start;
    int run;
    start = cycle;
    run = 0;
    while (run < stable) begin
      @(negedge clk);
      run = s_axis_tready === 1'b1 ? run + 1 : 0;
      if (cycle - start > timeout) begin
        fail($sformatf("%s: s_axis_tready not high within %0d cycles", what, timeout));
        return;
      end
    end
  endtask

  function automatic void start_segment(int segment);
    stimulus_index = stimulus_segment[segment] + 1;
    beat_loaded = 1'b0;
    stimulus_done = 1'b0;
    segment_rows = 0;
    mark_reached = -1;
    monitor_start(segment);
  endfunction

  // resets

  task automatic core_reset(int next_segment);
    ingress_enable = 1'b0;
    rst_n = 1'b0;
    reset_window = 1'b1;
    reset_check = 1'b1;
    reset_check_from = cycle + 6;
    wait_cycles(8);
    monitor_active = 1'b0;
    if (next_segment >= 0) begin
      start_segment(next_segment);
      ingress_enable = 1'b1;
    end
    if (probe_mode) begin
      ingress_enable = 1'b1;
    end
    wait_cycles(RESET_CYCLES - 8);
    rst_n = 1'b1;
    $asserton;
    acks_owed = 0;
    reset_check = 1'b0;
    outputs_checked = 1'b1;
    fork
      begin
        wait_cycles(10);
        reset_window = 1'b0;
      end
    join_none
  endtask

  task automatic tap_reset_pulse();
    trst_n = 1'b0;
    #(4.0 * TCK_HALF_NS);
    trst_n = 1'b1;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    trst_n = 1'b0;
    reset_window = 1'b1;
    fork
      tap_reset_pulse();
      wait_cycles(RESET_CYCLES + 4);
    join
    rst_n = 1'b1;
    $asserton;
    outputs_checked = 1'b1;
    wait_cycles(10);
    reset_window = 1'b0;
  endtask

  // TAP access

  longint update_count;
  realtime update_time;

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_idle(int count);
    logic tdo;
    repeat (count) tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_reset_tms();
    logic tdo;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_ir(input logic [3:0] instruction);
    logic tdo;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], tdo);
      captured[i] = tdo;
      if (tap_tdo_en !== 1'b1) begin
        fail($sformatf("tap_tdo_en is %b in Shift-IR", tap_tdo_en));
      end
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured !== 4'b0001) begin
      fail($sformatf("instruction register captured %b, expected 0001", captured));
    end
  endtask

  task automatic tap_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (tap_tdo_en !== 1'b0) begin
      fail($sformatf("tap_tdo_en is %b in Run-Test/Idle", tap_tdo_en));
    end
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
      if (tap_tdo_en !== 1'b1) begin
        fail($sformatf("tap_tdo_en is %b in Shift-DR", tap_tdo_en));
      end
    end
    tap_step(1'b1, 1'b0, tdo);
    update_time = $realtime;
    update_count++;
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic check_idcode(string when);
    logic [127:0] captured;
    tap_dr(32, 128'h0, captured);
    if (captured[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE %s: read %h, expected %h", when, captured[31:0], IDCODE));
    end
  endtask

  task automatic check_bypass(string when);
    logic [127:0] pattern;
    logic [127:0] captured;
    pattern = 128'h1B5;
    tap_dr(10, pattern, captured);
    if (captured[9:0] !== {pattern[8:0], 1'b0}) begin
      fail($sformatf("BYPASS %s: shifted out %b, expected %b", when, captured[9:0],
                     {pattern[8:0], 1'b0}));
    end
  endtask

  function automatic string status_text(logic [127:0] status);
    string text;
    logic [13:0] field;
    text = $sformatf("done %b pass %b busy %b", status[0], status[1], status[2]);
    for (int engine = 0; engine < 5; engine++) begin
      field = status[3 + 14 * engine +: 14];
      text = {text, $sformatf(", engine %0d fail %b macro %0d address %0d", engine, field[0],
                              field[5:1], field[13:6])};
    end
    return text;
  endfunction

  task automatic read_status(output logic [127:0] status);
    tap_ir(IR_BIST_STATUS);
    tap_dr(STATUS_BITS, 128'h0, status);
    status[127:STATUS_BITS] = '0;
  endtask

  // BIST status expected by the model: value, mask and the fault it was generated for
  logic [159:0] status_case [2];

  task automatic check_status(logic [127:0] status, string when);
    logic [79:0] value;
    logic [79:0] mask;
    value = status_case[0][79:0];
    mask = status_case[0][159:80];
    if ((status[79:0] & mask) !== (value & mask)) begin
      fail($sformatf("BIST_STATUS %s\n  read     %s\n  expected %s", when, status_text(status),
                     status_text({48'b0, value})));
    end
  endtask

  task automatic poll_bist(longint started, string when);
    logic [127:0] status;
    int reads;
    reads = 0;
    read_status(status);
    if (status[2] !== 1'b1 || status[0] !== 1'b0) begin
      fail($sformatf("BIST_STATUS %0d cycles after the request should show busy: %s",
                     cycle - started, status_text(status)));
    end
    while (status[0] !== 1'b1 && reads < 12) begin
      wait_cycles(2000);
      tap_dr(STATUS_BITS, 128'h0, status);
      status[127:STATUS_BITS] = '0;
      reads++;
    end
    $display("BIST_STATUS %s after %0d cycles: %s", when, cycle - started, status_text(status));
    check_status(status, when);
  endtask

  // tests

  task automatic run_plain(longint timeout);
    start_segment(0);
    ingress_enable = 1'b1;
    wait_stimulus(timeout);
    wait_egress(timeout, test_name);
    wait_cycles(200);
  endtask

  task automatic run_workload();
    longint first;
    longint rows;
    window_first_row = 513;
    window_last_row = 3584;
    first = cycle;
    run_plain(40000);
    rows = window_last_row - window_first_row;
    if (window_end_cycle > window_start_cycle) begin
      $display("FIGURE rows_per_kcycle %0d", rows * 1000 / (window_end_cycle - window_start_cycle));
      if (rows * 1000 / (window_end_cycle - window_start_cycle) < MIN_ROWS_PER_KCYCLE) begin
        fail($sformatf("throughput below %0d rows per 1000 cycles", MIN_ROWS_PER_KCYCLE));
      end
    end else begin
      fail("throughput window not reached");
    end
    $display("FIGURE cycles %0d", cycle - first);
  endtask

  task automatic run_bist(bit with_fault);
    longint started;
    if (with_fault) begin
      int address;
      int bit_index;
      address = -1;
      bit_index = -1;
      void'($value$plusargs("bist_fault_addr=%d", address));
      void'($value$plusargs("bist_fault_bit=%d", bit_index));
      if (status_case[1][0] !== 1'b1 || address != int'(status_case[1][23:8]) ||
          bit_index != int'(status_case[1][39:24])) begin
        fail($sformatf("fault plusargs (address %0d bit %0d) differ from the case (address %0d bit %0d)",
                       address, bit_index, status_case[1][23:8], status_case[1][39:24]));
      end
    end
    start_segment(0);
    ingress_enable = 1'b1;

    // BIST request at a packet boundary in mid-traffic
    tap_reset_tms();
    tap_ir(IR_BIST_START);
    wait_mark(1, 20000);
    begin
      logic [127:0] unused;
      tap_dr(1, 128'h1, unused);
    end
    started = cycle;
    wait_cycles(64);
    mark_release = 1;
    if (with_fault) begin
      poll_bist(started, "with an injected fault");
    end else begin
      poll_bist(started, "in mid-traffic");
    end

    // other instructions while traffic runs
    tap_reset_tms();
    check_idcode("after Test-Logic-Reset");
    tap_ir(IR_IDCODE);
    check_idcode("after loading IDCODE");
    tap_ir(IR_BYPASS);
    check_bypass("1111");
    tap_ir(4'b0101);
    check_bypass("0101");
    tap_ir(4'b0000);
    check_bypass("0000");

    wait_stimulus(60000);
    wait_egress(60000, test_name);
    wait_cycles(200);
  endtask

  // The seal is not visible at the ports. Without contention the fill stage takes the beat
  // that completes a chunk, and seals it, ROW_TO_SEAL cycles after that beat's accept.
  task automatic run_latency();
    longint accept;
    longint started;
    longint latency;
    longint worst;
    worst = 0;
    start_segment(0);
    ingress_enable = 1'b1;
    for (int number = 1; number <= 5; number++) begin
      wait_mark(number, 5000);
      accept = last_accept_cycle;
      started = packets_started;
      while (packets_started == started && cycle - accept < 2000) begin
        @(negedge clk);
      end
      if (packets_started == started) begin
        fail($sformatf("latency case %0d: no chunk on m_axis", number));
      end else begin
        latency = packet_start_cycle - accept;
        $display("latency case %0d: %0d cycles from the seal to the header, %0d from the accept of the last beat",
                 number, latency - ROW_TO_SEAL, latency);
        if (latency - ROW_TO_SEAL > SEAL_LIMIT) begin
          fail($sformatf("latency case %0d: %0d cycles from the seal to the header, limit %0d",
                         number, latency - ROW_TO_SEAL, SEAL_LIMIT));
        end
        if (latency > worst) begin
          worst = latency;
        end
      end
      wait_egress_idle(50, 5000);
      mark_release = number;
    end
    $display("FIGURE seal_to_egress_cycles %0d", worst - ROW_TO_SEAL);
    $display("FIGURE accept_to_egress_cycles %0d", worst);
    wait_stimulus(5000);
    wait_egress(5000, test_name);
    wait_cycles(100);
  endtask

  task automatic run_resets();
    logic [127:0] status;

    // power-up with tck stopped and scan_clk low
    rst_n = 1'b1;
    trst_n = 1'b1;
    reset_window = 1'b1;
    wait_cycles(40);
    fork
      core_reset(0);
      tap_reset_pulse();
    join
    wait_mark(1, 20000);
    wait_acks(1, 20000, "first traffic after power-up");
    if (tck_edges != 0) begin
      fail("tck toggled during the first traffic");
    end
    if (longest_stall > 1000) begin
      fail($sformatf("ingress stalled for %0d cycles with tck stopped", longest_stall));
    end
    tck_enable = 1'b1;
    tap_idle(1);
    read_status(status);
    if (status[2:0] !== 3'b000) begin
      fail($sformatf("BIST_STATUS after power-up: %s", status_text(status)));
    end
    tap_ir(IR_BYPASS);

    // core reset alone in mid-traffic, then a TAP access at once
    mark_release = 1;
    while (segment_rows < 350) begin
      @(negedge clk);
    end
    core_reset(1);
    check_bypass("in the first tck cycle after the core reset");

    // TAP reset alone in mid-shift and mid-traffic
    while (segment_rows < 100) begin
      @(negedge clk);
    end
    begin
      logic tdo;
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      repeat (5) tap_step(1'b0, 1'b1, tdo);
      @(negedge tck);
      trst_n = 1'b0;
      repeat (2) @(negedge tck);
      if (tap_tdo_en !== 1'b0) begin
        fail($sformatf("tap_tdo_en is %b while trst_n is low", tap_tdo_en));
      end
      trst_n = 1'b1;
      tap_idle(1);
      check_idcode("in the first tck cycle after the TAP reset");
    end
    wait_mark(2, 40000);
    wait_acks(1, 40000, "traffic across the TAP reset");

    // both resets together in mid-traffic
    mark_release = 2;
    while (segment_rows < 450) begin
      @(negedge clk);
    end
    @(negedge tck);
    fork
      core_reset(2);
      tap_reset_pulse();
    join
    tap_idle(1);
    check_idcode("in the first tck cycle after both resets");
    wait_stimulus(20000);
    wait_egress(20000, test_name);
    wait_cycles(200);
  endtask

  // BIST request handshake against core resets

  // With FLUSH probes offered back to back, a BIST run shows as one probe held for
  // longer than any configuration barrier takes.
  localparam int BIST_STALL = 300;

  // the core reset acts at the 4th clk edge after rst_n falls, and ingress opens 3 cycles after the last done
  localparam int RUN_END_WINDOW = 7;

  longint run_end_cycles;
  longint open_after_accept;

  task automatic watch_runs(string trial, output int runs);
    longint start;
    longint quiet_from;
    bit in_run;
    start = cycle;
    quiet_from = cycle;
    in_run = 1'b0;
    runs = 0;
    while (cycle - quiet_from < 400) begin
      @(negedge clk);
      if (stall_run >= BIST_STALL && !in_run) begin
        in_run = 1'b1;
        runs++;
      end
      if (in_run) begin
        quiet_from = cycle;
      end
      if (stall_run == 0) begin
        in_run = 1'b0;
      end
      if (cycle - start > 20000) begin
        fail({trial, ": a probe was still held 20000 cycles after the reset"});
        return;
      end
    end
  endtask

  // core reset at a clk cycle counted from Update-DR, or from a tck edge after that point
  task automatic handshake_trial(string anchor, longint from_update, int edge_index, int offset,
                                 ref int served, output int runs);
    realtime edge_time;
    realtime target;
    longint updates;
    bit run_started;
    bit run_completed;
    longint gap_accept;
    longint open_cycle;
    longint reset_cycle;
    longint expected_open;
    bit either;
    string trial;
    trial = $sformatf("core reset %0d cycles after %s", offset, anchor);
    updates = update_count;
    run_started = 1'b0;
    run_completed = 1'b0;
    runs = 0;
    fork
      begin
        logic [127:0] unused;
        tap_dr(1, 128'h1, unused);
      end
      begin
        wait (update_count != updates);
        edge_time = update_time + TCK_HALF_NS + from_update * clk_period_ns;
        if (edge_index > 0) begin
          edge_time = ($floor(edge_time / TCK_HALF_NS) + edge_index) * TCK_HALF_NS;
        end
        target = edge_time + offset * clk_period_ns;
        while ($realtime < target) begin
          @(negedge clk);
          if (!run_started && stall_run >= BIST_STALL) begin
            gap_accept = last_accept_cycle;
          end
          run_started |= stall_run >= BIST_STALL;
          if (run_started && !run_completed && stall_run == 0) begin
            open_cycle = cycle;
          end
          run_completed |= run_started && stall_run == 0;
        end
        reset_cycle = cycle;
        core_reset(-1);
      end
    join
    watch_runs(trial, runs);

    // Ingress opens a fixed time after the last probe accepted before the run. Near that
    // point the run may have ended in the core before the bench can see it.
    expected_open = gap_accept + open_after_accept;
    either = run_started && !run_completed && reset_cycle >= expected_open - RUN_END_WINDOW &&
             reset_cycle <= expected_open + 1;
    if (run_completed && (open_cycle > expected_open + 1 || open_cycle < expected_open - 1)) begin
      fail($sformatf("%s: ingress opened %0d cycles after the last probe before the run, expected %0d",
                     trial, open_cycle - gap_accept, open_after_accept));
    end
    if (either) begin
      $display("%s: %0d cycles before ingress was due to open, %0d runs after the reset", trial,
               expected_open - reset_cycle, runs);
    end
    if (runs > 1) begin
      fail($sformatf("%s: BIST ran %0d times after the reset", trial, runs));
    end
    if (run_completed && runs != 0) begin
      fail({trial, ": the run had ended before the reset and BIST ran again after it"});
    end
    if (!run_completed && !either && runs == 0) begin
      fail({trial, ": the request was not complete at the reset and was not served after it"});
    end
    served += runs;
    tap_idle(1);
  endtask

  // BIST_START takes effect on the falling tck edge in Update-DR. tck is held high after the
  // rising edge into Update-DR, where no run may start, and then held low after the falling
  // edge until a run shows, so the run cannot wait for the rising edge that leaves the state.
  task automatic check_update_edge();
    logic tdo;
    longint start;
    bit started;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b1, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tck_hold = 1'b1;
    started = 1'b0;
    start = cycle;
    while (cycle - start < 600) begin
      @(negedge clk);
      started |= stall_run >= BIST_STALL;
    end
    if (started) begin
      fail("BIST started before the falling tck edge in Update-DR");
    end
    tck_hold = 1'b0;
    @(negedge tck);
    tck_hold = 1'b1;
    start = cycle;
    while (!started && cycle - start < 2000) begin
      @(negedge clk);
      started |= stall_run >= BIST_STALL;
    end
    if (started) begin
      while (stall_run != 0 && cycle - start < 20000) begin
        @(negedge clk);
      end
      $display("BIST_START updated on the falling tck edge in Update-DR, the run ended %0d cycles later",
               cycle - start);
    end else begin
      fail("no BIST run within 2000 cycles of the falling tck edge in Update-DR, with tck held low");
    end
    tap_tms = 1'b0;
    tck_hold = 1'b0;
    @(posedge tck);
    tap_idle(4);
  endtask

  task automatic run_bist_handshake();
    int runs;
    int served;
    int trials;
    int settled;
    longint updates;
    longint update_cycle;
    longint request_cycles;
    longint gap_accept;
    start_segment(0);
    ingress_enable = 1'b1;
    wait_mark(1, 20000);
    wait_egress(20000, "traffic before the handshake trials");
    ingress_enable = 1'b0;
    monitor_active = 1'b0;
    tap_reset_tms();
    tap_ir(IR_BIST_START);
    wait_cycles(4);
    probe_mode = 1'b1;
    ingress_enable = 1'b1;
    check_update_edge();

    // one request without a reset gives the request delay and the length of a run
    updates = update_count;
    fork
      begin
        logic [127:0] unused;
        tap_dr(1, 128'h1, unused);
      end
      begin
        wait (update_count != updates);
        while ($realtime < update_time + TCK_HALF_NS) begin
          @(negedge clk);
        end
        update_cycle = cycle;
      end
    join
    while (stall_run < BIST_STALL && cycle - update_cycle < 20000) begin
      @(negedge clk);
    end
    gap_accept = last_accept_cycle;
    request_cycles = cycle - BIST_STALL - update_cycle;
    while (stall_run != 0 && cycle - update_cycle < 20000) begin
      @(negedge clk);
    end
    run_end_cycles = cycle - update_cycle;
    open_after_accept = cycle - gap_accept;
    if (stall_run != 0 || run_end_cycles < BIST_STALL) begin
      fail("no BIST run seen after a request without a reset, so the handshake trials cannot run");
      return;
    end
    $display("a BIST request holds ingress from %0d cycles after Update-DR until %0d",
             request_cycles, run_end_cycles);
    $display("ingress opens %0d cycles after the last probe accepted before the run", open_after_accept);
    watch_runs("after one run", runs);
    if (runs != 0) begin
      fail("a second BIST run followed a single request");
    end

    // The reset lands in each cycle from the Update-DR edge until the request has closed
    // ingress, around the end of the run, and after the tck edge at which the request falls. That edge is found as
    // the first one after which the reset no longer brings a second run.
    served = 0;
    trials = 0;
    for (int offset = -2; offset <= 26; offset++) begin
      handshake_trial("Update-DR", 0, 0, offset, served, runs);
      trials++;
    end
    for (int offset = -4; offset <= 2; offset++) begin
      if (request_cycles + offset > 26) begin
        handshake_trial("the request", request_cycles, 0, offset, served, runs);
        trials++;
      end
    end
    handshake_trial("the request", request_cycles, 0, 500, served, runs);
    handshake_trial("the request", request_cycles, 0, 2000, served, runs);
    trials += 2;
    for (int offset = -2; offset <= 4; offset++) begin
      handshake_trial("the end of the run", run_end_cycles, 0, offset, served, runs);
      trials++;
    end
    settled = 0;
    for (int edge_index = 1; edge_index <= 12 && settled == 0; edge_index++) begin
      handshake_trial($sformatf("tck edge %0d after the run", edge_index), run_end_cycles, edge_index,
                      0, served, runs);
      trials++;
      if (runs == 0) begin
        settled = edge_index;
      end
    end
    if (settled == 0) begin
      fail("the request handshake had not settled 12 tck edges after the run");
    end
    for (int edge_index = settled - 1; edge_index <= settled && edge_index > 0; edge_index++) begin
      for (int offset = 1; offset <= 5; offset++) begin
        handshake_trial($sformatf("tck edge %0d after the run", edge_index), run_end_cycles,
                        edge_index, offset, served, runs);
        trials++;
      end
    end
    $display("BIST request handshake: %0d trials, %0d runs served after the reset, settled at tck edge %0d",
             trials, served, settled);
    $display("%0d FLUSH probes accepted, %0d acknowledged", probes_accepted, probe_acks);

    // traffic and a clean BIST afterwards
    ingress_enable = 1'b0;
    wait_egress_idle(200, 20000);
    probe_mode = 1'b0;
    start_segment(1);
    ingress_enable = 1'b1;
    wait_mark(2, 40000);
    wait_egress(40000, "traffic after the trials");
    begin
      logic [127:0] unused;
      tap_dr(1, 128'h1, unused);
    end
    poll_bist(cycle, "after the trials");
    mark_release = 2;
    wait_stimulus(20000);
    wait_egress(20000, test_name);
    wait_cycles(200);
  endtask

  // Bench-built cases

  localparam logic [7:0] OPCODE_FLUSH = 8'h04;

  int stimulus_count;
  int expected_count;

  // CRC-32 of a default-schema row beat, whose only key is the 4-byte column 0
  function automatic logic [4:0] default_dest(logic [31:0] key);
    logic [31:0] crc;
    logic [7:0] data;
    crc = 32'hFFFF_FFFF;
    for (int b = 0; b < 28; b++) begin
      data = b < 4 ? key[8 * b +: 8] : 8'h00;
      crc ^= {24'h0, data};
      for (int i = 0; i < 8; i++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    crc = ~crc;
    return crc[4:0];
  endfunction

  function automatic void add_stimulus(logic [287:0] entry);
    stimulus[stimulus_count] = entry;
    stimulus_count++;
  endfunction

  function automatic void add_expected(logic [255:0] data, logic user, logic last, logic [4:0] dest,
                                       int chunks_before);
    expected[expected_count] = {16'(chunks_before), 8'(KIND_BEAT), 1'b0, dest, user, last,
                                32'hFFFF_FFFF, data};
    expected_count++;
  endfunction

  // rows of the default schema to one destination, sealed as one chunk by a FLUSH
  function automatic void add_flushed_chunk(logic [4:0] dest, int rows, logic [7:0] tag,
                                            int chunks_before);
    logic [31:0] values [7][32];
    logic [31:0] key;
    logic [255:0] beat;
    for (int r = 0; r < rows; r++) begin
      key = next_random();
      while (default_dest(key) != dest) begin
        key++;
      end
      values[0][r] = key;
      for (int c = 1; c < 7; c++) begin
        values[c][r] = next_random();
      end
      beat = '0;
      for (int c = 0; c < 7; c++) begin
        beat[32 * c +: 32] = values[c][r];
      end
      add_stimulus({8'(KIND_BEAT), 16'd0, 5'd0, 1'b1, 1'b1, 1'b0, beat});
    end
    add_stimulus({8'(KIND_BEAT), 16'd0, 5'd0, 1'b0, 1'b1, 1'b1, 240'b0, tag, OPCODE_FLUSH});

    // header, null bitmaps and seven 4-byte columns in 30 beats, sequence number 0
    beat = '0;
    beat[7:0] = 8'(dest);
    beat[39:32] = 8'(rows);
    beat[47:40] = 8'd2;
    for (int c = 0; c < 7; c++) begin
      beat[64 + 8 * c +: 8] = 8'd4;
    end
    add_expected(beat, 1'b0, 1'b0, dest, 0);
    add_expected('0, 1'b0, 1'b0, dest, 0);
    for (int c = 0; c < 7; c++) begin
      for (int b = 0; b < 4; b++) begin
        beat = '0;
        for (int r = 8 * b; r < 8 * b + 8 && r < rows; r++) begin
          beat[32 * (r - 8 * b) +: 32] = values[c][r];
        end
        add_expected(beat, 1'b0, c == 6 && b == 3, dest, 0);
      end
    end
    add_expected({240'b0, tag, OPCODE_FLUSH}, 1'b1, 1'b1, 5'd0, chunks_before + 1);
  endfunction

  // Test mode segment

  localparam logic [7:0] OPCODE_SCHEMA = 8'h01;
  localparam logic [4:0] BYPASS_DEST = 5'd2;
  localparam logic [4:0] OTHER_DEST = 5'd5;

  // 1-byte key at offset 0 whose row goes to dest
  function automatic logic [7:0] key_to(logic [4:0] dest);
    logic [7:0] key;
    key = 8'(next_random());
    for (int i = 0; i < 256; i++) begin
      if (default_dest({24'd0, key}) == dest) begin
        return key;
      end
      key++;
    end
    fail($sformatf("no 1-byte key reaches destination %0d", dest));
    return key;
  endfunction

  function automatic logic [255:0] random_bytes(int count);
    logic [255:0] bytes;
    bytes = '0;
    for (int b = 0; b < count; b++) begin
      bytes[8 * b +: 8] = 8'(next_random());
    end
    return bytes;
  endfunction

  function automatic void add_mark(int number);
    add_stimulus({8'(KIND_MARK), 272'b0, 8'(number)});
  endfunction

  function automatic void add_variable_row(logic [7:0] key, int length);
    logic [255:0] beat;
    beat = '0;
    beat[7:0] = key;
    beat[247:232] = 16'(length);
    add_stimulus({8'(KIND_BEAT), 16'd0, 5'd0, 1'b1, 1'b1, 1'b0, beat});
  endfunction

  function automatic void add_heap_beat(logic [255:0] bytes);
    add_stimulus({8'(KIND_BEAT), 16'd0, 5'd0, 1'b0, 1'b1, 1'b0, bytes});
  endfunction

  function automatic void add_config(logic [7:0] opcode, logic [7:0] tag, logic [255:0] payload,
                                     int chunks_before);
    logic [255:0] beat;
    beat = payload;
    beat[15:0] = {tag, opcode};
    add_stimulus({8'(KIND_BEAT), 16'd0, 5'd0, 1'b0, 1'b1, 1'b1, beat});
    add_expected({240'b0, tag, opcode}, 1'b1, 1'b1, 5'd0, chunks_before);
  endfunction

  // chunk of the segment's schema (column 0 variable, column 1 a 1-byte key) with one heap
  // word at most
  function automatic void add_variable_chunk(logic [4:0] dest, int chunk_sequence, int rows,
                                             logic [7:0] keys [2], int offsets [2], int heap_count,
                                             logic [255:0] heap_word);
    logic [255:0] beat;
    beat = '0;
    beat[7:0] = 8'(dest);
    beat[31:16] = 16'(chunk_sequence);
    beat[39:32] = 8'(rows);
    beat[47:40] = 8'd2;
    beat[63:48] = 16'(heap_count);
    beat[71:64] = 8'd2;
    beat[79:72] = 8'd1;
    beat[135:128] = 8'h80;
    add_expected(beat, 1'b0, 1'b0, dest, 0);
    add_expected('0, 1'b0, 1'b0, dest, 0);
    for (int b = 0; b < 2; b++) begin
      beat = '0;
      for (int r = 16 * b; r < 16 * b + 16 && r < rows; r++) begin
        beat[16 * (r - 16 * b) +: 16] = 16'(offsets[r]);
      end
      add_expected(beat, 1'b0, 1'b0, dest, 0);
    end
    beat = '0;
    for (int r = 0; r < rows; r++) begin
      beat[8 * r +: 8] = keys[r];
    end
    add_expected(beat, 1'b0, heap_count == 0, dest, 0);
    if (heap_count > 0) begin
      add_expected(heap_word, 1'b0, 1'b1, dest, 0);
    end
  endfunction

  // Slice load segments

  localparam int ONE_SLICE_FIRST_DEST = 16;
  localparam int ONE_SLICE_ROUNDS = 7;
  localparam int WINDOW_FROM_ROW = 512;
  localparam int WINDOW_CYCLES = 1000;
  localparam logic [4:0] STALL_DEST = 5'd9;
  localparam int STALL_CHUNKS = 10;
  localparam int STALL_SETTLE = 200;
  localparam int MIN_STALL_ROWS = 192;

  int one_slice_segment;
  int stalled_segment;
  logic [31:0] chunk_values [8][7][32];

  function automatic int add_segment();
    int segment;
    segment = 0;
    for (int index = 0; index < stimulus_count; index++) begin
      if (int'(stimulus[index][287:280]) == KIND_SEGMENT) begin
        segment++;
      end
    end
    if (segment >= MAX_SEGMENTS) begin
      fail($sformatf("segment %0d is beyond the bench's %0d", segment, MAX_SEGMENTS));
      return 0;
    end
    stimulus_segment[segment] = stimulus_count;
    add_stimulus({8'(KIND_SEGMENT), 280'b0});
    expected[expected_count] = {16'b0, 8'(KIND_SEGMENT), 296'b0};
    expected_count++;
    return segment;
  endfunction

  // default-schema row, its values kept in chunk_values[slot]
  function automatic void add_default_row(int slot, logic [4:0] dest, int row);
    logic [31:0] key;
    logic [255:0] beat;
    key = next_random();
    while (default_dest(key) != dest) begin
      key++;
    end
    chunk_values[slot][0][row] = key;
    for (int c = 1; c < 7; c++) begin
      chunk_values[slot][c][row] = next_random();
    end
    beat = '0;
    for (int c = 0; c < 7; c++) begin
      beat[32 * c +: 32] = chunk_values[slot][c][row];
    end
    add_stimulus({8'(KIND_BEAT), 16'd0, 5'd0, 1'b1, 1'b1, 1'b0, beat});
  endfunction

  // chunk of the first columns (4-byte, no nulls) from chunk_values[slot]
  function automatic void add_chunk(int slot, logic [4:0] dest, int chunk_sequence, int rows,
                                    int cause, int columns);
    logic [255:0] beat;
    beat = '0;
    beat[7:0] = 8'(dest);
    beat[31:16] = 16'(chunk_sequence);
    beat[39:32] = 8'(rows);
    beat[47:40] = 8'(cause);
    for (int c = 0; c < columns; c++) begin
      beat[64 + 8 * c +: 8] = 8'd4;
    end
    add_expected(beat, 1'b0, 1'b0, dest, 0);
    add_expected('0, 1'b0, 1'b0, dest, 0);
    for (int c = 0; c < columns; c++) begin
      for (int b = 0; b < 4; b++) begin
        beat = '0;
        for (int r = 0; r < 8 && 8 * b + r < rows; r++) begin
          beat[32 * r +: 32] = chunk_values[slot][c][8 * b + r];
        end
        add_expected(beat, 1'b0, c == columns - 1 && b == 3, dest, 0);
      end
    end
  endfunction

  // chunk of 32 default-schema rows sealed at the row limit
  function automatic void add_full_chunk(int slot, logic [4:0] dest, int chunk_sequence);
    add_chunk(slot, dest, chunk_sequence, 32, 0, 7);
  endfunction

  // Every row goes to slice 2, taking its eight destinations in turn, so all eight seal
  // within eight cycles of each other and the slice drains 240 beats in every 256 cycles.
  // Keep the rows in one long loop per case, because Verilator inlines these functions into
  // every iteration of a short loop that it unrolls and the compile then takes many minutes.
  function automatic void build_one_slice_case();
    one_slice_segment = add_segment();
    for (int row = 0; row < 256 * ONE_SLICE_ROUNDS; row++) begin
      add_default_row(row % 8, 5'(ONE_SLICE_FIRST_DEST + row % 8), (row / 8) % 32);
      if ((row / 8) % 32 == 31) begin
        add_full_chunk(row % 8, 5'(ONE_SLICE_FIRST_DEST + row % 8), row / 256);
      end
    end
  endfunction

  function automatic void build_stalled_case();
    stalled_segment = add_segment();
    for (int row = 0; row < 32 * STALL_CHUNKS; row++) begin
      add_default_row(0, STALL_DEST, row % 32);
      if (row % 32 == 31) begin
        add_full_chunk(0, STALL_DEST, row / 32);
      end
    end
  endfunction

  // One slice at a time, every row to one of that slice's eight destinations in random order,
  // 42 chunks each, in four phases (RATE_PHASE_END): rows back to back; rows with 1 to 3 idle
  // cycles before one row in twenty; rows behind a mark at which egress is held for 300 to
  // 500 cycles (run_slice_rates); rows back to back. The order is a shuffle of the slice's
  // rows, so that every destination ends on a full chunk. All four slices are built in one
  // loop, which the simulator's compiler does not unroll.
  localparam int RATE_MARK = 10;
  localparam int RATE_GAP_EVERY = 20;
  localparam int RATE_MAX_WAITS_PER_KROW = 10;
  int rate_segment [4];
  logic [2:0] rate_order [4 * RATE_SLICE_ROWS];
  int rate_rows_of [8];

  function automatic void build_slice_rate_case();
    int slice;
    int local_row;
    int pick;
    int first;
    logic [2:0] swap;
    int dest_rows;
    for (int row = 0; row < 4 * RATE_SLICE_ROWS; row++) begin
      rate_order[row] = 3'(row % 8);
    end
    for (int row = 4 * RATE_SLICE_ROWS - 1; row >= 0; row--) begin
      first = (row / RATE_SLICE_ROWS) * RATE_SLICE_ROWS;
      pick = first + int'(next_random() % 32'(row - first + 1));
      swap = rate_order[row];
      rate_order[row] = rate_order[pick];
      rate_order[pick] = swap;
    end
    for (int row = 0; row < 4 * RATE_SLICE_ROWS; row++) begin
      slice = row / RATE_SLICE_ROWS;
      local_row = row % RATE_SLICE_ROWS;
      if (local_row == 0) begin
        rate_segment[slice] = add_segment();
        for (int d = 0; d < 8; d++) begin
          rate_rows_of[d] = 0;
        end
      end
      if (local_row == RATE_PHASE_END[1]) begin
        add_mark(RATE_MARK + slice);
      end
      dest_rows = rate_rows_of[rate_order[row]];
      add_default_row(int'(rate_order[row]), 5'(8 * slice + int'(rate_order[row])), dest_rows % 32);
      if (local_row >= RATE_PHASE_END[0] && local_row < RATE_PHASE_END[1] &&
          (local_row - RATE_PHASE_END[0]) % RATE_GAP_EVERY == 0) begin
        stimulus[stimulus_count - 1][279:264] = 16'(1 + next_random() % 3);
      end
      rate_rows_of[rate_order[row]] = dest_rows + 1;
      if (dest_rows % 32 == 31) begin
        add_full_chunk(int'(rate_order[row]), 5'(8 * slice + int'(rate_order[row])), dest_rows / 32);
      end
    end
  endfunction

  // After a core reset, a schema of one 4-byte key column (column 0 at offset 0) and 4,000
  // rows back to back, then the default schema again and 5,000 rows back to back, every row
  // to a random one of slice 3's eight destinations. A one-column chunk is only 6 beats, so
  // the first run loads the seal, drain and merge with many short packets instead of egress.
  // Each schema packet flushes the open chunks of the run before it, and a FLUSH ends the
  // case. Bytes 4 to 27 of a one-column row are random, and neither the hash nor the chunk
  // may show them.
  localparam int SCHEMA_SLICE = 3;
  localparam logic [7:0] SCHEMA_TAG = 8'h30;
  int schema_segment;
  int schema_rows_of [8];
  int schema_sequences [8];

  function automatic int add_open_chunks(int columns);
    int chunks;
    chunks = 0;
    for (int d = 0; d < 8; d++) begin
      if (schema_rows_of[d] % 32 != 0) begin
        add_chunk(d, 5'(8 * SCHEMA_SLICE + d), schema_sequences[d], schema_rows_of[d] % 32, 2,
                  columns);
        schema_sequences[d]++;
        chunks++;
      end
      schema_rows_of[d] = 0;
    end
    return chunks;
  endfunction

  function automatic void build_schema_rate_case();
    int unsigned run_state;
    logic [255:0] schema;
    logic [255:0] beat;
    logic [31:0] key;
    logic [4:0] dest;
    int chunks;
    int run;
    int d;

    // Draw from the generator and put it back afterwards, so that the runs after this one
    // keep the egress holds and ready patterns of their seed.
    run_state = random_state;
    schema_segment = add_segment();
    for (int i = 0; i < 8; i++) begin
      schema_rows_of[i] = 0;
      schema_sequences[i] = 0;
    end
    chunks = 0;
    schema = '0;
    schema[47:40] = 8'h13;
    add_config(OPCODE_SCHEMA, SCHEMA_TAG, schema, 0);

    for (int row = 0; row < SCHEMA_RUN_END[SCHEMA_RUNS - 1]; row++) begin
      run = row < SCHEMA_RUN_END[0] ? 0 : 1;
      if (row == SCHEMA_RUN_END[0]) begin
        chunks += add_open_chunks(SCHEMA_RUN_COLUMNS[0]);
        schema = '0;
        for (int c = 0; c < 7; c++) begin
          schema[8 * (4 + 2 * c) +: 8] = 8'(4 * c);
          schema[8 * (5 + 2 * c) +: 8] = c == 0 ? 8'h13 : 8'h03;
        end
        add_config(OPCODE_SCHEMA, SCHEMA_TAG + 1, schema, chunks);
      end

      d = int'(next_random() % 8);
      dest = 5'(8 * SCHEMA_SLICE + d);
      if (run == 0) begin
        key = next_random();
        while (default_dest(key) != dest) begin
          key++;
        end
        chunk_values[d][0][schema_rows_of[d] % 32] = key;
        beat = random_bytes(28);
        beat[31:0] = key;
        add_stimulus({8'(KIND_BEAT), 16'd0, 5'd0, 1'b1, 1'b1, 1'b0, beat});
      end else begin
        add_default_row(d, dest, schema_rows_of[d] % 32);
      end
      schema_rows_of[d]++;
      if (schema_rows_of[d] % 32 == 0) begin
        add_chunk(d, dest, schema_sequences[d], 32, 0, SCHEMA_RUN_COLUMNS[run]);
        schema_sequences[d]++;
        chunks++;
      end
    end

    chunks += add_open_chunks(SCHEMA_RUN_COLUMNS[1]);
    add_config(OPCODE_FLUSH, SCHEMA_TAG + 2, '0, chunks);
    random_state = run_state;
  endfunction

  // Scan bypass of a memory wrapper in test mode: the read data is the write data at the pins
  // XORed with the control bits (enable, write enable, address) repeated across the word.
  function automatic logic [255:0] bypass_fold(logic [15:0] control, int control_bits, int width);
    logic [255:0] fold;
    fold = '0;
    for (int i = 0; i < width; i++) begin
      fold[i] = control[i % control_bits];
    end
    return fold;
  endfunction

  // Chunk A (5 beats, the first of slice 0's region after the reset) fills egress, both bank
  // outputs and one buffer word while egress is held. The merge then idles with beat 4 on the
  // write data and the word of beat 4 on the address, and egress lands beat 2 from bank 0 in
  // test mode. Row C of OTHER_DEST between rows B and D makes row D's first heap beat merge
  // with the read data of heap macro 1, which in test mode is row C's word folded with the
  // idle pins (no enable, and the drain's next address, word 0 of chunk A's region).
  function automatic void build_test_mode_case();
    logic [7:0] keys_a [2];
    logic [7:0] keys_d [2];
    logic [7:0] keys_e [2];
    int offsets_a [2];
    int offsets_d [2];
    int offsets_e [2];
    logic [255:0] schema;
    logic [255:0] heap_b;
    logic [255:0] heap_c;
    logic [255:0] heap_d;
    logic [255:0] merged;
    logic [255:0] bank_fold;
    logic [7:0] next_read_word;
    int first;

    stimulus_segment[1] = stimulus_count;
    add_stimulus({8'(KIND_SEGMENT), 280'b0});
    expected[expected_count] = {16'b0, 8'(KIND_SEGMENT), 296'b0};
    expected_count++;

    schema = '0;
    schema[47:40] = 8'h22;
    schema[63:56] = 8'h11;
    add_config(OPCODE_SCHEMA, 8'h10, schema, 0);

    // chunk A in slot 0
    keys_a[0] = key_to(BYPASS_DEST);
    keys_a[1] = '0;
    offsets_a[0] = 0;
    offsets_a[1] = 0;
    add_variable_row(keys_a[0], 0);
    add_mark(1);
    add_config(OPCODE_FLUSH, 8'h11, '0, 1);
    first = expected_count;
    add_variable_chunk(BYPASS_DEST, 0, 1, keys_a, offsets_a, 0, '0);
    next_read_word = 8'(4 / 2);
    bank_fold = bypass_fold({6'd0, 2'b00, next_read_word}, 10, 128);
    expected[first + 2][255:0] = expected[first + 4][255:0] ^ {2{bank_fold[127:0]}};

    // rows B, C and D
    keys_d[0] = key_to(BYPASS_DEST);
    keys_d[1] = key_to(BYPASS_DEST);
    keys_e[0] = key_to(OTHER_DEST);
    keys_e[1] = '0;
    offsets_d[0] = 0;
    offsets_d[1] = 20;
    offsets_e[0] = 0;
    offsets_e[1] = 0;
    heap_b = random_bytes(20);
    heap_c = random_bytes(32);
    heap_d = random_bytes(12);
    add_variable_row(keys_d[0], 20);
    add_heap_beat(heap_b);
    add_variable_row(keys_e[0], 32);
    add_heap_beat(heap_c);
    add_variable_row(keys_d[1], 12);
    add_mark(2);
    add_heap_beat(heap_d);
    add_mark(3);
    add_config(OPCODE_FLUSH, 8'h12, '0, 3);

    merged = heap_c ^ bypass_fold({8'd0, 2'b00, BYPASS_DEST[2:0], 3'd0}, 8, 256);
    merged[255:160] = heap_d[95:0];
    add_variable_chunk(BYPASS_DEST, 1, 2, keys_d, offsets_d, 32, merged);
    add_variable_chunk(OTHER_DEST, 0, 1, keys_e, offsets_e, 32, heap_c);
  endfunction

  function automatic void build_directed_case();
    for (int index = 0; index < STIMULUS_DEPTH; index++) begin
      stimulus[index] = {8'(KIND_END), 280'b0};
    end
    for (int index = 0; index < EXPECTED_DEPTH; index++) begin
      expected[index] = {16'b0, 8'(KIND_END), 296'b0};
    end
    if (default_dest(32'h2A) != 5'd27) begin
      fail("the bench's CRC-32 does not give destination 27 for key 2A");
    end
    stimulus_count = 0;
    expected_count = 0;
    add_stimulus({8'(KIND_SEGMENT), 280'b0});
    expected[0] = {16'b0, 8'(KIND_SEGMENT), 296'b0};
    expected_count = 1;

    // A few rows to local destination 7 of one slice, then a FLUSH. The slice seals
    // destination 7 last in its flush scan, so the acknowledgment shows whether the barrier
    // waited for that slice.
    for (int slice = 0; slice < 4; slice++) begin
      add_flushed_chunk(5'(8 * slice + 7), 3 + slice, 8'(slice), slice);
    end
    build_test_mode_case();
    build_one_slice_case();
    build_stalled_case();
    build_slice_rate_case();
    build_schema_rate_case();
    stimulus_segment[0] = 0;
    index_expected();
  endfunction

  // BIST status expected for a stuck-at-0 cell at one address in every macro whose instance
  // name holds the pattern. The cell fails first on the ascending r1 read at its own address.
  function automatic string macro_instance(int engine, int macro);
    if (engine == 4) begin
      return $sformatf("dut.u_pp_mem_%0d.u_macro", macro);
    end
    if (macro < 16) begin
      return $sformatf("dut.u_slice%0d.u_lane_mem_%0d_%0d.u_macro", engine, macro / 2, macro % 2);
    end
    if (macro == 16) begin
      return $sformatf("dut.u_slice%0d.u_null_mem.u_macro", engine);
    end
    return $sformatf("dut.u_slice%0d.u_heap_mem_%0d.u_macro", engine, macro - 17);
  endfunction

  function automatic bit text_contains(string text, string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void build_fault_status(string pattern, int address, int bit_index);
    logic [79:0] value;
    logic [79:0] mask;
    int depth;
    value = 80'b011;
    mask = 80'b111;
    for (int engine = 0; engine < 5; engine++) begin
      mask[3 + 14 * engine] = 1'b1;
      for (int macro = 0; macro < (engine == 4 ? 4 : 19); macro++) begin
        depth = engine == 4 ? 256 : (macro < 16 ? 128 : 64);
        if (address < depth && text_contains(macro_instance(engine, macro), pattern)) begin
          value[1] = 1'b0;
          value[3 + 14 * engine +: 14] = {8'(address), 5'(macro), 1'b1};
          mask[3 + 14 * engine +: 14] = '1;
          break;
        end
      end
    end
    status_case[0] = {mask, value};
    status_case[1] = {120'b0, 16'(bit_index), 16'(address), 7'b0, 1'b1};
  endfunction

  // test mode with the core in reset

  // s_axis_tready and m_axis_tvalid stay 0 while rst_n is low, through shift and capture.
  // The other egress outputs carry no meaning then, because the egress register is on a
  // scan chain in the netlist, so they are not read.
  task automatic check_test_mode_reset();
    ingress_enable = 1'b0;
    reset_window = 1'b1;
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    reset_check = 1'b1;
    reset_check_from = cycle;
    @(negedge scan_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (12) @(posedge scan_clk);
    @(negedge scan_clk);
    scan_en = 1'b0;
    wait_cycles(8);
    @(negedge scan_clk);
    test_mode = 1'b0;
    wait_cycles(RESET_CYCLES);
    reset_check = 1'b0;
    rst_n = 1'b1;
    acks_owed = 0;
    wait_cycles(10);
    reset_window = 1'b0;
  endtask

  // traffic in test mode

  // The clock controller gives the core two clk pulses for each fall of scan_en, so test mode
  // traffic advances by capture pulse pairs. scan_clk is held low, so nothing shifts.
  task automatic capture_pulses();
    @(negedge clk);
    scan_en = 1'b1;
    wait_cycles(4);
    scan_en = 1'b0;
    wait_cycles(8);
  endtask

  task automatic run_test_mode_traffic();
    scan_clk_enable = 1'b0;
    start_segment(1);
    ingress_enable = 1'b1;
    wait_mark(1, 5000);
    wait_acks(1, 5000, "test mode schema");

    // One functional cycle with m_axis_tready high empties the skid, so the first capture
    // pulse takes beat 2 of chunk A.
    egress_hold = 1'b1;
    mark_release = 1;
    wait_cycles(100);
    egress_release = 1;
    wait (egress_release == 0);
    @(negedge clk);
    test_mode = 1'b1;
    capture_pulses();
    @(negedge clk);
    test_mode = 1'b0;
    egress_hold = 1'b0;

    // Row D's heap beat is accepted in the last functional cycle and reaches the fill five
    // cycles later, within the four capture pairs.
    wait_mark(2, 5000);
    wait_acks(2, 5000, "test mode segment");
    wait_cycles(20);
    mark_release = 2;
    wait (mark_reached == 3);
    test_mode = 1'b1;
    repeat (4) capture_pulses();
    @(negedge clk);
    test_mode = 1'b0;
    scan_clk_enable = 1'b1;

    mark_release = 3;
    wait_stimulus(5000);
    wait_egress(5000, "test mode traffic");
  endtask

  // every row to one slice
  task automatic run_one_slice();
    longint start;
    longint first;
    longint rows;
    int previous_mode;
    previous_mode = ready_mode;
    ready_mode = READY_ALWAYS;
    core_reset(one_slice_segment);
    start = cycle;
    while (segment_rows < WINDOW_FROM_ROW) begin
      @(negedge clk);
      if (cycle - start > 10000) begin
        fail($sformatf("one-slice drain: %0d of %0d rows taken after %0d cycles", segment_rows,
                       WINDOW_FROM_ROW, cycle - start));
        break;
      end
    end

    first = segment_rows;
    wait_cycles(WINDOW_CYCLES);
    rows = segment_rows - first;
    $display("one-slice drain: %0d rows in %0d cycles", rows, WINDOW_CYCLES);
    if (stimulus_stopped) begin
      fail("one-slice drain: the rows ran out before the window closed");
    end
    if (rows * 1000 < MIN_ROWS_PER_KCYCLE * WINDOW_CYCLES) begin
      fail($sformatf("one-slice drain: below %0d rows per 1000 cycles", MIN_ROWS_PER_KCYCLE));
    end

    wait_stimulus(10000);
    wait_egress(10000, "one-slice drain");
    $display("one-slice drain: %0d chunks received", chunks_received);
    ready_mode = previous_mode;
  endtask

  // The one-slice rate case on each slice in turn (Specification, Throughput and latency: a
  // slice that receives every row still takes one per cycle). In phases 1 and 2 an offered
  // row waits in at most RATE_MAX_WAITS_PER_KROW cycles per 1,000 rows. Phase 3 starts with
  // egress held, and egress then sends that backlog at one beat per cycle while the rows,
  // which need 30 beats in 32 cycles, keep coming, so the backlog shrinks by 2 beats in 32
  // cycles and ingress waits for egress through phase 3 and into phase 4. In every phase the
  // bound holds for waits in cycles in which egress moved no beat.
  task automatic run_slice_rates();
    int previous_mode;
    int hold;
    longint rows;
    longint span;
    previous_mode = ready_mode;
    ready_mode = READY_ALWAYS;
    for (int slice = 0; slice < 4; slice++) begin
      rate_active = 1'b0;
      for (int p = 0; p < RATE_PHASES; p++) begin
        rate_waits[p] = 0;
        rate_held_waits[p] = 0;
        rate_idle_waits[p] = 0;
        rate_first_cycle[p] = -1;
        rate_last_cycle[p] = -1;
      end
      core_reset(rate_segment[slice]);
      rate_active = 1'b1;
      wait_mark(RATE_MARK + slice, 20000);
      hold = 300 + int'(next_random() % 201);
      egress_hold = 1'b1;
      egress_release = 0;
      mark_release = RATE_MARK + slice;
      wait_cycles(hold);
      egress_hold = 1'b0;
      wait_stimulus(20000);
      wait_egress(20000, $sformatf("slice %0d rates", slice));
      rate_active = 1'b0;
      for (int p = 0; p < RATE_PHASES; p++) begin
        rows = RATE_PHASE_END[p] - (p == 0 ? 0 : RATE_PHASE_END[p - 1]);
        span = rate_last_cycle[p] - rate_first_cycle[p] + 1;
        $display("slice rates: slice %0d phase %0d: %0d rows in %0d cycles (%0d per 1000), %0d waits (%0d with egress idle)%s",
                 slice, p + 1, rows, span, span > 0 ? rows * 1000 / span : 0, rate_waits[p],
                 rate_idle_waits[p],
                 p == 2 ? $sformatf(", and %0d while egress was held for %0d cycles",
                                    rate_held_waits[p], hold) : "");
        if (rate_first_cycle[p] < 0) begin
          fail($sformatf("slice rates: slice %0d phase %0d took no row", slice, p + 1));
        end else if (p < 2 && rate_waits[p] * 1000 > RATE_MAX_WAITS_PER_KROW * rows) begin
          fail($sformatf("slice rates: slice %0d phase %0d: %0d waits for %0d rows, at most %0d per 1000 rows",
                         slice, p + 1, rate_waits[p], rows, RATE_MAX_WAITS_PER_KROW));
        end else if (rate_idle_waits[p] * 1000 > RATE_MAX_WAITS_PER_KROW * rows) begin
          fail($sformatf("slice rates: slice %0d phase %0d: %0d waits with egress idle for %0d rows, at most %0d per 1000 rows",
                         slice, p + 1, rate_idle_waits[p], rows, RATE_MAX_WAITS_PER_KROW));
        end
      end
    end
    ready_mode = previous_mode;
  endtask

  // The same bound on slice 3 with one 4-byte column and then with the default schema,
  // m_axis_tready held at 1
  task automatic run_schema_rates();
    int previous_mode;
    longint rows;
    longint span;
    string label;
    previous_mode = ready_mode;
    ready_mode = READY_ALWAYS;
    schema_rate_active = 1'b0;
    for (int run = 0; run < SCHEMA_RUNS; run++) begin
      schema_waits[run] = 0;
      schema_idle_waits[run] = 0;
      schema_first_cycle[run] = -1;
      schema_last_cycle[run] = -1;
    end
    core_reset(schema_segment);
    schema_rate_active = 1'b1;
    wait_stimulus(30000);
    wait_egress(20000, $sformatf("slice %0d schema rates", SCHEMA_SLICE));
    schema_rate_active = 1'b0;
    $display("slice rates: slice %0d with two schemas: %0d chunks and %0d acknowledgments received",
             SCHEMA_SLICE, chunks_received, acks_received);

    for (int run = 0; run < SCHEMA_RUNS; run++) begin
      rows = SCHEMA_RUN_END[run] - (run == 0 ? 0 : SCHEMA_RUN_END[run - 1]);
      span = schema_last_cycle[run] - schema_first_cycle[run] + 1;
      label = $sformatf("slice %0d with %0d columns", SCHEMA_SLICE, SCHEMA_RUN_COLUMNS[run]);
      if (SCHEMA_RUN_COLUMNS[run] == 1) begin
        label = $sformatf("slice %0d with 1 column", SCHEMA_SLICE);
      end
      $display("slice rates: %s: %0d rows in %0d cycles (%0d per 1000), %0d waits (%0d with egress idle)",
               label, rows, span, span > 0 ? rows * 1000 / span : 0, schema_waits[run],
               schema_idle_waits[run]);
      if (schema_first_cycle[run] < 0) begin
        fail($sformatf("slice rates: %s took no row", label));
      end else if (schema_waits[run] * 1000 > RATE_MAX_WAITS_PER_KROW * rows) begin
        fail($sformatf("slice rates: %s: %0d waits for %0d rows, at most %0d per 1000 rows",
                       label, schema_waits[run], rows, RATE_MAX_WAITS_PER_KROW));
      end
    end
    ready_mode = previous_mode;
  endtask

  // rows to one destination with egress held
  task automatic run_stalled_egress();
    longint start;
    egress_hold = 1'b1;
    egress_release = 0;
    core_reset(stalled_segment);
    start = cycle;
    while (segment_rows == 0 || (stall_run < STALL_SETTLE && !stimulus_stopped)) begin
      @(negedge clk);
      if (cycle - start > 10000) begin
        fail("stalled egress: ingress neither stalled nor finished");
        break;
      end
    end

    $display("stalled egress: %0d rows taken before s_axis_tready stayed low", segment_rows);
    if (segment_rows < MIN_STALL_ROWS) begin
      fail($sformatf("stalled egress: %0d rows taken, at least %0d expected", segment_rows,
                     MIN_STALL_ROWS));
    end

    egress_hold = 1'b0;
    wait_stimulus(10000);
    wait_egress(10000, "stalled egress");
    $display("stalled egress: %0d chunks received", chunks_received);
  endtask

  task automatic run_directed();
    start_segment(0);
    ingress_enable = 1'b1;
    wait_stimulus(20000);
    wait_egress(20000, test_name);
    $display("directed: %0d chunks and %0d acknowledgments received", chunks_received, acks_received);
    if (chunks_received != 4 || acks_received != 4) begin
      fail("directed: expected 4 chunks and 4 acknowledgments");
    end
    wait_cycles(100);
    check_test_mode_reset();
    run_test_mode_traffic();
    run_one_slice();
    run_slice_rates();
    run_schema_rates();
    run_stalled_egress();
    wait_cycles(20);
  endtask

  task automatic run_bist_alone();
    string pattern;
    int address;
    int bit_index;
    pattern = "";
    address = -1;
    bit_index = 0;
    void'($value$plusargs("bist_fault_inst=%s", pattern));
    void'($value$plusargs("bist_fault_addr=%d", address));
    void'($value$plusargs("bist_fault_bit=%d", bit_index));
    if (pattern.len() == 0 || address < 0) begin
      fail("bist_faults needs +bist_fault_inst and +bist_fault_addr");
      return;
    end
    build_fault_status(pattern, address, bit_index);
    for (int l = 0; l < LISTS; l++) begin
      list_head[l] = -1;
    end
    tap_reset_tms();
    tap_ir(IR_BIST_START);
    begin
      logic [127:0] unused;
      tap_dr(1, 128'h1, unused);
    end
    poll_bist(cycle, $sformatf("with stuck cells in every macro matching %s", pattern));
    wait_cycles(100);
  endtask

  // BIST barrier at the ingress port

  // The top engine walks 256 addresses at 14 cycles each, so no run is shorter.
  localparam int RUN_CYCLES = 3584;
  // Two synchronizer stages, the controller's hold and the ready register lie between the
  // falling tck edge in Update-DR and a shut port, with margin for the tck to clk phase.
  localparam int CLOSE_LIMIT = 16;
  localparam int PORT_WATCH_LIMIT = 8000;
  localparam int BENCH_ROWS = 1024;

  logic [31:0] bench_values [BENCH_ROWS][7];
  logic [4:0] bench_dest [BENCH_ROWS];
  int bench_rows;
  int flush_chunks;
  int rows_before_close;
  int rows_flushed;
  longint port_closed;
  longint port_opened;
  bit port_watching;

  function automatic void start_bench_case();
    for (int index = 0; index < STIMULUS_DEPTH; index++) begin
      stimulus[index] = {8'(KIND_END), 280'b0};
    end
    stimulus_count = 0;
    add_stimulus({8'(KIND_SEGMENT), 280'b0});
    stimulus_segment[0] = 0;
    bench_rows = 0;
  endfunction

  function automatic void start_expected();
    for (int index = 0; index < EXPECTED_DEPTH; index++) begin
      expected[index] = {16'b0, 8'(KIND_END), 296'b0};
    end
    expected[0] = {16'b0, 8'(KIND_SEGMENT), 296'b0};
    expected_count = 1;
  endfunction

  // destinations in turn over the four slices, so that rows stream at one per cycle
  function automatic logic [4:0] spread_dest(int row);
    return 5'(8 * (row % 4) + (row / 4) % 8);
  endfunction

  function automatic void add_bench_row(logic [4:0] dest, int gap);
    logic [31:0] key;
    logic [255:0] beat;
    key = next_random();
    while (default_dest(key) != dest) begin
      key++;
    end
    bench_values[bench_rows][0] = key;
    for (int c = 1; c < 7; c++) begin
      bench_values[bench_rows][c] = next_random();
    end
    bench_dest[bench_rows] = dest;
    beat = '0;
    for (int c = 0; c < 7; c++) begin
      beat[32 * c +: 32] = bench_values[bench_rows][c];
    end
    add_stimulus({8'(KIND_BEAT), 16'(gap), 5'd0, 1'b1, 1'b1, 1'b0, beat});
    bench_rows++;
  endfunction

  function automatic void add_flush_packet(logic [7:0] tag);
    add_stimulus({8'(KIND_BEAT), 16'd0, 5'd0, 1'b0, 1'b1, 1'b1, 240'b0, tag, OPCODE_FLUSH});
  endfunction

  // one chunk of cause 2 for every destination among rows first to last - 1
  function automatic int add_flush_chunks(int first, int last, int sequences [32]);
    logic [255:0] beat;
    int members [32];
    int rows;
    int chunks;
    chunks = 0;
    for (int dest = 0; dest < 32; dest++) begin
      rows = 0;
      for (int r = first; r < last; r++) begin
        if (bench_dest[r] == 5'(dest)) begin
          if (rows == 31) begin
            fail($sformatf("bench case puts more than 31 rows into one chunk of dest %0d", dest));
            return chunks;
          end
          members[rows] = r;
          rows++;
        end
      end
      if (rows == 0) begin
        continue;
      end
      beat = '0;
      beat[7:0] = 8'(dest);
      beat[31:16] = 16'(sequences[dest]);
      beat[39:32] = 8'(rows);
      beat[47:40] = 8'd2;
      for (int c = 0; c < 7; c++) begin
        beat[64 + 8 * c +: 8] = 8'd4;
      end
      add_expected(beat, 1'b0, 1'b0, 5'(dest), 0);
      add_expected('0, 1'b0, 1'b0, 5'(dest), 0);
      for (int c = 0; c < 7; c++) begin
        for (int b = 0; b < 4; b++) begin
          beat = '0;
          for (int i = 8 * b; i < 8 * b + 8 && i < rows; i++) begin
            beat[32 * (i - 8 * b) +: 32] = bench_values[members[i]][c];
          end
          add_expected(beat, 1'b0, c == 6 && b == 3, 5'(dest), 0);
        end
      end
      chunks++;
    end
    return chunks;
  endfunction

  // Rows up to the cut leave in the barrier's flush, the rest in the closing FLUSH.
  function automatic void expect_cut(int cut, logic [7:0] tag);
    int sequences [32];
    int chunks;
    start_expected();
    for (int dest = 0; dest < 32; dest++) begin
      sequences[dest] = 0;
    end
    flush_chunks = add_flush_chunks(0, cut, sequences);
    for (int r = 0; r < cut; r++) begin
      sequences[bench_dest[r]] = 1;
    end
    chunks = flush_chunks + add_flush_chunks(cut, bench_rows, sequences);
    add_expected({240'b0, tag, OPCODE_FLUSH}, 1'b1, 1'b1, 5'd0, chunks);
    index_expected();
    monitor_start(0);
    rows_before_close = cut;
  endfunction

  task automatic request_bist(output longint request_cycle);
    longint updates;
    updates = update_count;
    fork
      begin
        logic [127:0] unused;
        tap_dr(1, 128'h1, unused);
      end
      begin
        wait (update_count != updates);
        while ($realtime < update_time + TCK_HALF_NS) begin
          @(negedge clk);
        end
        request_cycle = cycle;
      end
    join
  endtask

  // The egress sample taken at a falling edge is the transfer at the next rising edge.
  task automatic count_chunk_rows();
    bit chunk_first;
    chunk_first = 1'b1;
    while (port_watching) begin
      @(posedge clk);
      if (egress_valid === 1'b1 && egress_ready) begin
        if (chunk_first && egress_user === 1'b0) begin
          rows_flushed += int'(egress_data[39:32]);
        end
        chunk_first = egress_last;
      end
    end
  endtask

  // The port counts as closed for BIST from the start of the first low stretch of
  // s_axis_tready that lasts BIST_STALL cycles, and as open again at its end. Chunk headers
  // that leave meanwhile are summed.
  task automatic watch_bist_port(bit follow_cut, logic [7:0] tag);
    longint start;
    longint low_from;
    start = cycle;
    low_from = -1;
    port_closed = -1;
    port_opened = -1;
    rows_flushed = 0;
    port_watching = 1'b1;
    fork
      count_chunk_rows();
    join_none
    while (port_opened < 0 && cycle - start < PORT_WATCH_LIMIT) begin
      @(negedge clk);
      if (s_axis_tready !== 1'b1) begin
        if (low_from < 0) begin
          low_from = cycle;
        end
        // A short stall before the barrier moves the cut, so the expected chunks follow it.
        if (follow_cut && port_closed < 0 && cycle == low_from + 1) begin
          expect_cut(int'(segment_rows), tag);
        end
        if (port_closed < 0 && cycle - low_from >= BIST_STALL) begin
          port_closed = low_from;
        end
      end else begin
        if (port_closed >= 0) begin
          port_opened = cycle;
        end
        low_from = -1;
      end
    end
    port_watching = 1'b0;
  endtask

  function automatic void check_bist_port(string what, longint request_cycle);
    if (port_closed < 0) begin
      fail($sformatf("%s: s_axis_tready never stayed low for %0d cycles in the %0d cycles after the BIST request",
                     what, BIST_STALL, PORT_WATCH_LIMIT));
      return;
    end
    if (port_closed < request_cycle || port_closed - request_cycle > CLOSE_LIMIT) begin
      fail($sformatf("%s: s_axis_tready fell %0d cycles after the BIST request, expected 0 to %0d",
                     what, port_closed - request_cycle, CLOSE_LIMIT));
    end
    if (port_opened < 0) begin
      fail($sformatf("%s: s_axis_tready still low %0d cycles after the BIST request", what,
                     PORT_WATCH_LIMIT));
      return;
    end
    if (port_opened - port_closed < RUN_CYCLES) begin
      fail($sformatf("%s: s_axis_tready low for %0d cycles, shorter than a BIST run", what,
                     port_opened - port_closed));
    end
    if (rows_flushed != rows_before_close || chunks_received != flush_chunks) begin
      fail($sformatf("%s: %0d rows accepted before the port closed, %0d rows in %0d of %0d flush chunks before it opened",
                     what, rows_before_close, rows_flushed, chunks_received, flush_chunks));
    end
  endfunction

  task automatic check_done_read(string what);
    logic [127:0] status;
    read_status(status);
    if (status[2:0] !== 3'b011) begin
      fail($sformatf("%s: BIST_STATUS read once ingress opened: %s", what, status_text(status)));
    end
  endtask

  task automatic check_idle_barrier();
    longint request_cycle;
    longint accept_cycle;
    int sequences [32];
    fork
      core_reset(-1);
      tap_reset_pulse();
    join
    tap_idle(1);
    tap_ir(IR_BIST_START);

    // twelve rows left open, then a FLUSH held back until the run
    start_bench_case();
    for (int r = 0; r < 12; r++) begin
      add_bench_row(5'(next_random()), 0);
    end
    add_mark(1);
    add_flush_packet(8'h41);
    start_expected();
    for (int dest = 0; dest < 32; dest++) begin
      sequences[dest] = 0;
    end
    flush_chunks = add_flush_chunks(0, 12, sequences);
    add_expected({240'b0, 8'h41, OPCODE_FLUSH}, 1'b1, 1'b1, 5'd0, flush_chunks);
    index_expected();
    rows_before_close = 12;
    mark_release = -1;
    start_segment(0);
    ingress_enable = 1'b1;
    wait_mark(1, 2000);
    wait_cycles(100);

    // request with nothing offered, and a configuration packet in mid-run
    accept_cycle = -1;
    fork
      watch_bist_port(1'b0, 8'h41);
      request_bist(request_cycle);
      begin
        wait_cycles(1500);
        mark_release = 1;
        while (!stimulus_stopped && cycle - request_cycle < PORT_WATCH_LIMIT) begin
          @(negedge clk);
        end
        accept_cycle = last_accept_cycle;
      end
    join
    $display("BIST with rows held and nothing offered: s_axis_tready low from %0d to %0d cycles after the request, %0d rows in %0d flush chunks, FLUSH accepted after %0d cycles",
             port_closed - request_cycle, port_opened - request_cycle, rows_flushed, chunks_received,
             accept_cycle - request_cycle);
    check_bist_port("BIST with nothing offered", request_cycle);
    if (!stimulus_stopped || accept_cycle < request_cycle + RUN_CYCLES ||
        (port_opened >= 0 && accept_cycle < port_opened)) begin
      fail($sformatf("FLUSH offered in the BIST run was accepted %0d cycles after the request, before the run had ended",
                     accept_cycle - request_cycle));
    end
    check_done_read("BIST with nothing offered");
    wait_acks(1, 5000, "FLUSH after the BIST run");
    wait_egress(5000, "FLUSH after the BIST run");
  endtask

  task automatic check_busy_barrier();
    longint request_cycle;
    fork
      core_reset(-1);
      tap_reset_pulse();
    join
    tap_idle(1);
    tap_ir(IR_BIST_START);

    // rows back to back around the request, then a FLUSH
    start_bench_case();
    for (int r = 0; r < 400; r++) begin
      add_bench_row(spread_dest(r), 0);
    end
    add_flush_packet(8'h42);
    start_expected();
    index_expected();
    flush_chunks = 0;
    rows_before_close = 0;
    start_segment(0);
    ingress_enable = 1'b1;
    fork
      watch_bist_port(1'b1, 8'h42);
      request_bist(request_cycle);
    join
    $display("BIST with rows streaming: s_axis_tready low from %0d to %0d cycles after the request, %0d rows accepted before, %0d rows in %0d flush chunks",
             port_closed - request_cycle, port_opened - request_cycle, rows_before_close, rows_flushed,
             chunks_received);
    check_bist_port("BIST with rows streaming", request_cycle);
    check_done_read("BIST with rows streaming");
    wait_stimulus(20000);
    wait_egress(20000, "rows after the BIST run");
  endtask

  // core reset of a given length that may fall between clk edges
  task automatic pulse_core_reset(int length);
    rst_n = 1'b0;
    reset_window = 1'b1;
    wait_cycles(length);
    rst_n = 1'b1;
    acks_owed = 0;
    fork
      begin
        wait_cycles(10);
        reset_window = 1'b0;
      end
    join_none
  endtask

  // A request served with tck stopped after Update-DR is not run again at a later core reset.
  task automatic check_stopped_request();
    longint request_cycle;
    longint delay;
    bit started;
    bit ended;
    int runs;
    int longest;
    bit reading;
    logic tdo;
    logic [127:0] status;
    ingress_enable = 1'b0;
    wait_egress_idle(20, 2000);
    tap_reset_tms();
    tap_ir(IR_BIST_START);
    start_bench_case();
    for (int r = 0; r < BENCH_ROWS; r++) begin
      add_bench_row(spread_dest(r), 15);
    end
    start_expected();
    index_expected();
    start_segment(0);

    // tck stops low after the falling edge in Update-DR
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b1, tdo);
    tap_step(1'b1, 1'b0, tdo);
    @(negedge tck);
    tck_hold = 1'b1;
    request_cycle = cycle;
    wait_cycles(20);
    ingress_enable = 1'b1;
    delay = 5000 + next_random() % 3001;
    started = 1'b0;
    ended = 1'b0;
    while (cycle - request_cycle < delay) begin
      @(negedge clk);
      started |= stall_run >= BIST_STALL;
      ended |= started && stall_run == 0;
    end
    if (!ended) begin
      fail($sformatf("no BIST run ended within %0d cycles of a request with tck stopped", delay));
    end

    ingress_enable = 1'b0;
    pulse_core_reset(16 + int'(next_random() % 4));
    ingress_enable = 1'b1;
    watch_runs("core reset after a run with tck stopped", runs);
    if (runs != 0) begin
      fail($sformatf("BIST ran %0d times after a core reset %0d cycles after a request with tck stopped, whose run had ended",
                     runs, delay));
    end

    // tck runs again, and no run starts while the status is read
    longest = 0;
    tap_tms = 1'b0;
    tck_hold = 1'b0;
    @(posedge tck);
    reading = 1'b1;
    fork
      begin
        read_status(status);
        reading = 1'b0;
      end
      while (reading) begin
        @(negedge clk);
        if (stall_run > longest) begin
          longest = int'(stall_run);
        end
      end
    join
    $display("after a core reset %0d cycles after a request with tck stopped: %0d runs, BIST_STATUS %s",
             delay, runs, status_text(status));
    if (status[2:0] !== 3'b000) begin
      fail($sformatf("BIST_STATUS after a core reset that followed a finished run: %s, expected done 0 busy 0",
                     status_text(status)));
    end
    if (longest >= BIST_STALL) begin
      fail("a BIST run started when tck ran again after the core reset");
    end
    ingress_enable = 1'b0;
    wait_cycles(100);
  endtask

  // A status read that a core reset cuts into returns the cleared status or the one from
  // before the reset, never a mixture.
  task automatic check_status_read_reset();
    logic [127:0] status;
    int offsets [8] = '{103, 83, 63, 43, 23, 3, -17, -37};
    foreach (offsets[i]) begin
      longint request_cycle;
      realtime capture_edge;
      int reads;
      tap_ir(IR_BIST_START);
      request_bist(request_cycle);
      wait_cycles(RUN_CYCLES + 500);
      tap_ir(IR_BIST_STATUS);
      reads = 0;
      status = '0;
      while (status[0] !== 1'b1 && reads < 3) begin
        tap_dr(STATUS_BITS, 128'h0, status);
        status[127:STATUS_BITS] = '0;
        reads++;
      end
      if (status[72:0] !== 73'b011) begin
        fail($sformatf("BIST_STATUS before the core reset: %s", status_text(status)));
        continue;
      end

      // The read leaves Run-Test/Idle at the next rising edge and captures at the third.
      capture_edge = $realtime + 6.0 * TCK_HALF_NS;
      fork
        begin
          tap_dr(STATUS_BITS, 128'h0, status);
          status[127:STATUS_BITS] = '0;
        end
        begin
          #(capture_edge - offsets[i] - $realtime);
          pulse_core_reset(16 + int'(next_random() % 4));
        end
      join
      $display("BIST_STATUS read with rst_n falling %0d ns before its capture edge: %s", offsets[i],
               status_text(status));
      if (status[72:0] !== 73'b0 && status[72:0] !== 73'b011) begin
        fail($sformatf("BIST_STATUS read with rst_n falling %0d ns before its capture edge: %s, expected the cleared status or done 1 pass 1",
                       offsets[i], status_text(status)));
      end
    end
  endtask

  // main sequence

  initial begin : main
    int seed;
    // Design assertions are checked only once the first core reset has acted, because before
    // it the two ends of a credit link hold power-up values.
    $assertoff;
    finished = 1'b0;
    errors = 0;
    message_limit = 30;
    void'($value$plusargs("messages=%d", message_limit));
    cycle = 0;
    tck_edges = 0;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case_folder = "tests/cases/";
    rst_n = test_name == "resets";
    trst_n = test_name == "resets";
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    m_axis_tready = 1'b0;
    tck_enable = 1'b1;
    tck_hold = 1'b0;
    // scan_clk is tied low as on the board in workload and resets, and runs elsewhere
    scan_clk_enable = test_name != "resets" && test_name != "workload";
    ingress_enable = 1'b0;
    ingress_offered = 1'b0;
    ingress_ready = 1'b0;
    stimulus_index = 0;
    beat_loaded = 1'b0;
    gap_left = 0;
    stimulus_done = 1'b0;
    stimulus_stopped = 1'b0;
    mark_reached = -1;
    mark_release = -1;
    rows_accepted = 0;
    segment_rows = 0;
    last_accept_cycle = 0;
    window_first_row = -1;
    window_last_row = -1;
    window_start_cycle = 0;
    window_end_cycle = 0;
    stall_run = 0;
    longest_stall = 0;
    ingress_progress = 1'b0;
    egress_progress = 1'b0;
    monitor_active = 1'b0;
    packet_open = 1'b0;
    packet_skip = 1'b0;
    packets_started = 0;
    packet_start_cycle = 0;
    start_recorded = 1'b0;
    chunks_received = 0;
    acks_received = 0;
    egress_valid = 1'b0;
    egress_ready = 1'b0;
    ready_mode = READY_ALWAYS;
    ready_pattern = 0;
    ready_left = 0;
    egress_hold = 1'b0;
    egress_release = 0;
    reset_window = 1'b0;
    outputs_checked = 1'b0;
    probe_mode = 1'b0;
    probes_accepted = 0;
    probe_acks = 0;
    acks_owed = 0;
    reset_check = 1'b0;
    reset_check_from = 0;
    rate_active = 1'b0;
    schema_rate_active = 1'b0;
    quiet_cycles = 0;
    update_count = 0;
    update_time = 0.0;
    max_cycles = 200000;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) begin
      random_state = 1;
    end
    status_case[0] = '0;
    status_case[1] = '0;
    if (test_name == "directed") begin
      build_directed_case();
    end else if (test_name != "bist_faults") begin
      load_case();
    end
    if (test_name == "bist" || test_name == "bist_fault" ||
        test_name == "bist_handshake") begin
      $readmemh({case_folder, test_name, "_status.hex"}, status_case);
    end

    case (test_name)
      "workload": begin
        max_cycles = 60000;
        power_up();
        run_workload();
      end
      "varlen": begin
        max_cycles = 60000;
        power_up();
        run_plain(40000);
      end
      "backpressure": begin
        max_cycles = 400000;
        ready_mode = READY_STALLS;
        power_up();
        run_plain(300000);
      end
      "config": begin
        max_cycles = 150000;
        ready_mode = READY_LIGHT;
        power_up();
        run_plain(100000);
      end
      "bist": begin
        max_cycles = 150000;
        ready_mode = READY_LIGHT;
        power_up();
        run_bist(1'b0);
        check_idle_barrier();
        check_busy_barrier();
      end
      "bist_fault": begin
        max_cycles = 100000;
        power_up();
        run_bist(1'b1);
      end
      "resets": begin
        max_cycles = 3000000;
        tck_enable = 1'b0;
        run_resets();
        check_status_read_reset();
      end
      "bist_handshake": begin
        max_cycles = 600000;
        power_up();
        run_bist_handshake();
        check_stopped_request();
      end
      "latency": begin
        max_cycles = 30000;
        power_up();
        run_latency();
      end
      "directed": begin
        max_cycles = 90000;
        ready_mode = READY_LIGHT;
        power_up();
        run_directed();
      end
      "bist_faults": begin
        max_cycles = 40000;
        power_up();
        run_bist_alone();
      end
      "barrier": begin
        max_cycles = 20000;
        power_up();
        run_plain(10000);
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    if (!segment_complete()) begin
      fail("expected packets still outstanding at the end");
      report_pending();
    end
    finish_run();
  end

endmodule
