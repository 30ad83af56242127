// Barrier controller for configuration packets and BIST.
// Ingress stops at a packet boundary (for BIST, the port shuts there and the barrier starts
// once every beat it took has been decoded), the row pipeline empties into the slices, every slice is
// flushed, and the controller waits until the slices are idle and the merge and egress are
// empty. A configuration packet is then applied and its acknowledgment is loaded into egress,
// and ingress opens once that beat has left. For BIST the data path is granted to the BIST
// controller until it drops its hold.
module top_barrier (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       ingress_drained,
  input  logic       config_waiting,
  input  logic       bist_hold,

  input  logic       pipeline_empty,
  input  logic [3:0] slice_idle,
  input  logic       merge_empty,
  input  logic       egress_empty,
  input  logic       egress_ready,

  output logic       run,
  output logic       cfg_flush,
  output logic       apply,
  output logic       closed,
  output logic       bist_granted
);

  typedef enum logic [2:0] {
    RUN,
    DRAIN,
    SETTLE,
    APPLY,
    ACK,
    GRANT
  } state_t;

  state_t     state;
  logic       for_bist;
  logic [2:0] settle_count;
  logic [3:0] slice_idle_q;
  logic       quiet;
  logic       quiet_q;

  // Idle detection
  assign quiet = (&slice_idle_q) & merge_empty & egress_empty;

  always_ff @(posedge clk) begin
    slice_idle_q <= slice_idle;
    quiet_q      <= quiet;
  end

  // cfg_idle is not valid until four cycles after the flush pulse, and it is registered once
  // more here, so the settle count waits six cycles and then needs two quiet cycles in a row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= RUN;
      for_bist     <= 1'b0;
      settle_count <= 3'd0;
      cfg_flush    <= 1'b0;
    end else begin
      cfg_flush <= 1'b0;
      case (state)
        RUN: begin
          if (ingress_drained) begin
            state    <= DRAIN;
            for_bist <= 1'b1;
          end else if (config_waiting) begin
            state    <= DRAIN;
            for_bist <= 1'b0;
          end
        end
        DRAIN: begin
          if (pipeline_empty) begin
            state        <= SETTLE;
            settle_count <= 3'd0;
            cfg_flush    <= 1'b1;
          end
        end
        SETTLE: begin
          if (settle_count != 3'd7) begin
            settle_count <= settle_count + 3'd1;
          end
          if ((settle_count >= 3'd6) & quiet & quiet_q) begin
            state <= for_bist ? GRANT : APPLY;
          end
        end
        APPLY: begin
          if (egress_ready) begin
            state <= ACK;
          end
        end
        ACK: begin
          if (egress_empty) begin
            state <= RUN;
          end
        end
        GRANT: begin
          if (!bist_hold) begin
            state <= RUN;
          end
        end
        default: begin
          state <= RUN;
        end
      endcase
    end
  end

  assign run          = (state == RUN);
  assign apply        = (state == APPLY) & egress_ready;
  assign closed       = (state == APPLY) | ((state == ACK) & ~egress_empty);
  assign bist_granted = (state == GRANT);

endmodule
