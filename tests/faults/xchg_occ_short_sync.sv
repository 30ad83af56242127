// Fault case: clock controller with a one-stage scan_en synchronizer
module xchg_occ (
  input  logic clk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic core_clk
);

  logic functional_mode;
  logic scan_select;
  logic fast_clock;
  logic [1:0] scan_en_stages;
  logic shift_seen;
  logic [1:0] pulses;

  assign functional_mode = ~test_mode;
  assign scan_select     = test_mode & scan_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_en_stages <= 2'b00;
    end else begin
      scan_en_stages <= {scan_en_stages[0], scan_select};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_seen <= 1'b0;
      pulses     <= 2'b00;
    end else if (shift_seen && !scan_en_stages[0]) begin
      shift_seen <= 1'b0;
      pulses     <= 2'b11;
    end else begin
      shift_seen <= scan_en_stages[0];
      pulses     <= {1'b0, pulses[1]};
    end
  end

  ICGx1_ASAP7_75t_R u_fast_gate (
    .GCLK (fast_clock),
    .ENA  (pulses[0]),
    .SE   (functional_mode),
    .CLK  (clk)
  );

  AO21x2_ASAP7_75t_R u_clock_mux (
    .Y  (core_clk),
    .A1 (scan_clk),
    .A2 (scan_select),
    .B  (fast_clock)
  );

endmodule
