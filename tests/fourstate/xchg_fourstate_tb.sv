// Four-state check of the xchg_top control outputs after reset
`timescale 1ns/1ps

module xchg_fourstate_tb;

  localparam real CLK_PERIOD_NS = 0.943;
  localparam real TCK_HALF_NS = 20.0;
  localparam int RESET_CYCLES = 16;
  localparam int ROWS = 48;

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

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    tck = 1'b0;
    forever begin
      #(TCK_HALF_NS);
      tck = ~tck;
    end
  end

  // checks
  longint cycle;
  int errors;
  int checked;
  bit core_check;
  bit tap_check;

  task automatic report_unknown(string name, string value);
    errors++;
    if (errors <= 20) begin
      $display("error: cycle %0d: %s is %s", cycle, name, value);
    end
  endtask

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (core_check) begin
      checked++;
      if ($isunknown(s_axis_tready)) report_unknown("s_axis_tready", $sformatf("%b", s_axis_tready));
      if ($isunknown(m_axis_tvalid)) report_unknown("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) report_unknown("m_axis_tlast", $sformatf("%b", m_axis_tlast));
      if ($isunknown(m_axis_tuser)) report_unknown("m_axis_tuser", $sformatf("%b", m_axis_tuser));
      if ($isunknown(m_axis_tkeep)) report_unknown("m_axis_tkeep", $sformatf("%b", m_axis_tkeep));
      if ($isunknown(m_axis_tdest)) report_unknown("m_axis_tdest", $sformatf("%b", m_axis_tdest));
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
    end
    // tap_tdo carries data only while tap_tdo_en is 1, and it follows the unloaded
    // IDCODE register before the first Capture-DR.
    if (tap_check) begin
      if ($isunknown(tap_tdo_en)) report_unknown("tap_tdo_en", $sformatf("%b", tap_tdo_en));
      if (tap_tdo_en === 1'b1 && $isunknown(tap_tdo)) report_unknown("tap_tdo", $sformatf("%b", tap_tdo));
    end
  end

  // stimulus
  int unsigned random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic offer(input logic [255:0] data, input logic user);
    logic ready;
    @(negedge clk);
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = 1'b1;
    s_axis_tvalid = 1'b1;
    ready = s_axis_tready;
    repeat (2000) begin
      if (ready === 1'b1) begin
        break;
      end
      @(negedge clk);
      ready = s_axis_tready;
    end
    if (ready !== 1'b1) begin
      errors++;
      $display("error: cycle %0d: beat not taken within 2000 cycles", cycle);
      finish_check();
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic tap_step(input logic tms);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = 1'b1;
    @(posedge tck);
  endtask

  int acks;
  int tdo_shifted;

  always @(posedge tck) begin
    if (tap_tdo_en === 1'b1) begin
      tdo_shifted++;
    end
  end

  int beats;

  always @(posedge clk) begin
    if (core_check && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      beats++;
      if (m_axis_tuser === 1'b1) begin
        acks++;
      end
    end
  end

  task automatic finish_check();
    $display("checked %0d cycles, %0d egress beats, %0d acknowledgments, %0d tap_tdo bits shifted",
             checked, beats, acks, tdo_shifted);
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("%0d errors", errors);
      $display("FOURSTATE FAIL");
    end
    $finish;
  endtask

  initial begin
    logic [255:0] row;
    cycle = 0;
    errors = 0;
    checked = 0;
    acks = 0;
    beats = 0;
    tdo_shifted = 0;
    core_check = 1'b0;
    tap_check = 1'b0;
    random_state = 32'h2545_F491;

    // every input is driven from time 0 and all state starts unknown
    rst_n = 1'b0;
    trst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    m_axis_tready = 1'b1;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // The core ports are settled from the fourth clk edge of the reset and the TAP
    // outputs as soon as trst_n is low.
    repeat (4) @(posedge clk);
    core_check = 1'b1;
    tap_check = 1'b1;
    repeat (RESET_CYCLES - 4) @(posedge clk);
    @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    // rows of the default schema, with no variable column and L = 0
    for (int r = 0; r < ROWS; r++) begin
      for (int w = 0; w < 7; w++) begin
        row[32 * w +: 32] = next_random();
      end
      row[255:224] = {24'h0, 8'(next_random() & 8'h7F)};
      offer(row, 1'b0);
    end

    // FLUSH seals every destination, then its acknowledgment
    offer({240'b0, 8'd1, 8'h04}, 1'b1);
    repeat (5000) begin
      if (acks != 0) begin
        break;
      end
      @(negedge clk);
    end
    if (acks == 0 || beats <= acks) begin
      errors++;
      $display("error: %0d egress beats and %0d acknowledgments after the FLUSH packet", beats, acks);
    end
    repeat (200) @(negedge clk);

    // IDCODE shift through the TAP
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    repeat (32) tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);

    finish_check();
  end

endmodule
