// Sequential kit cells for gate-level simulation in Verilator
//
// The kit's own models build these cells from edge-sensitive UDP tables,
// which Verilator evaluates as plain logic, so a flip-flop behind a clock
// buffer samples its neighbour's new output. These models update on the
// clock edge with non-blocking assignments and keep clock gates and latches
// as level-sensitive logic, so the clock tree settles before any state moves.
// Combinational cells come from the kit's models unchanged.

`define XCHG_FLOP(name, edge_kind, output_pin, value) \
  module name (output logic output_pin, input logic D, input logic CLK); \
    always_ff @(edge_kind CLK) output_pin <= value; \
  endmodule

`define XCHG_SCAN_FLOP(name, edge_kind) \
  module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
    always_ff @(edge_kind CLK) QN <= ~(SE ? SI : D); \
  endmodule

`define XCHG_LATCH(name, open_level) \
  module name (output logic Q, input logic D, input logic CLK); \
    always_latch if (CLK == open_level) Q = D; \
  endmodule

`define XCHG_CLOCK_GATE(name) \
  module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
    logic enable_latch; \
    always_latch if (!CLK) enable_latch = ENA | SE; \
    assign GCLK = CLK & enable_latch; \
  endmodule

// Flip-flops
`XCHG_FLOP(DFFHQNx1_ASAP7_75t_R, posedge, QN, ~D)
`XCHG_FLOP(DFFHQNx2_ASAP7_75t_R, posedge, QN, ~D)
`XCHG_FLOP(DFFHQNx3_ASAP7_75t_R, posedge, QN, ~D)
`XCHG_FLOP(DFFLQNx1_ASAP7_75t_R, negedge, QN, ~D)
`XCHG_FLOP(DFFLQNx2_ASAP7_75t_R, negedge, QN, ~D)
`XCHG_FLOP(DFFLQNx3_ASAP7_75t_R, negedge, QN, ~D)
`XCHG_FLOP(DFFHQx4_ASAP7_75t_R, posedge, Q, D)
`XCHG_FLOP(DFFLQx4_ASAP7_75t_R, negedge, Q, D)

// Set and reset are active low and act at once. Set wins, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end

endmodule

// Scan flip-flops
`XCHG_SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`XCHG_SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`XCHG_SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`XCHG_SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`XCHG_SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`XCHG_SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`XCHG_SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`XCHG_SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// Latches
`XCHG_LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`XCHG_LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`XCHG_LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`XCHG_LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`XCHG_LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`XCHG_LATCH(DLLx3_ASAP7_75t_R, 1'b0)

// Clock gates
`XCHG_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`XCHG_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`XCHG_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`XCHG_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`XCHG_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`XCHG_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`XCHG_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`XCHG_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`XCHG_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`XCHG_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
