// BIST controller in the clk domain. A synchronized request from the TAP
// raises bist_hold, and once the barrier logic grants an idle data path it
// pulses bist_start to the five engines. When every engine has dropped and
// raised its done, the status word is built, bist_hold falls and the request
// is acknowledged with a four-phase handshake. The acknowledgment and the
// result fields outlive rst_n, so a served request is not run again after a
// core reset and the TAP never captures fields that change under it.
module xchg_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_req,
  output logic        bist_ack,
  output logic        bist_hold,
  input  logic        bist_granted,
  output logic        bist_start,
  input  logic [4:0]  engine_done,
  input  logic [4:0]  engine_fail,
  input  logic [24:0] engine_macro,
  input  logic [39:0] engine_addr,
  output logic        bist_status_done,
  output logic [72:0] bist_status
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    RUN,
    REPORT
  } control_state_t;

  control_state_t state;
  logic           request_synced;
  logic [4:0]     engine_started;
  logic [4:0]     engine_finished;
  logic [69:0]    engine_results;
  logic [69:0]    result_fields;
  logic           status_pass;
  logic           status_busy;

  xchg_sync u_request_sync (
    .clk (clk),
    .d   (bist_req),
    .q   (request_synced)
  );

  // Engine results, 14 bits each
  for (genvar e = 0; e < 5; e++) begin : gen_result
    assign engine_results[14*e +: 14] = {engine_addr[8*e +: 8], engine_macro[5*e +: 5], engine_fail[e]};
  end

  // An engine counts as finished only after its done has been seen low, so
  // the done level left over from the previous run is never taken.
  assign engine_finished = engine_started & engine_done;

  // Handshake
  // The acknowledgment is held for as long as the request is, through a core reset too, so a
  // request whose run has ended is never taken again while tck is stopped. With the request
  // low it clears within a cycle, also from an unknown power-up value.
  always_ff @(posedge clk) begin
    bist_ack <= request_synced & (bist_ack | (state == REPORT));
  end

  // Results
  // Pass and the engine fields change only as a run ends, one cycle before done rises, and a
  // core reset clears done alone. The TAP samples them only while it sees done.
  always_ff @(posedge clk) begin
    if (state == RUN && (&engine_finished)) begin
      result_fields <= engine_results;
      status_pass   <= ~|engine_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= IDLE;
      bist_hold        <= 1'b0;
      bist_start       <= 1'b0;
      engine_started   <= 5'd0;
      bist_status_done <= 1'b0;
      status_busy      <= 1'b0;
    end else begin
      bist_start <= 1'b0;

      case (state)
        IDLE: begin
          if (request_synced & ~bist_ack) begin
            state            <= HOLD;
            bist_hold        <= 1'b1;
            bist_status_done <= 1'b0;
            status_busy      <= 1'b1;
          end
        end

        HOLD: begin
          if (bist_granted) begin
            state          <= RUN;
            bist_start     <= 1'b1;
            engine_started <= 5'd0;
          end
        end

        RUN: begin
          engine_started <= engine_started | ~engine_done;
          if (&engine_finished) begin
            state <= REPORT;
          end
        end

        REPORT: begin
          state            <= IDLE;
          bist_hold        <= 1'b0;
          bist_status_done <= 1'b1;
          status_busy      <= 1'b0;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_status = {result_fields, status_busy, status_pass, bist_status_done};

endmodule
