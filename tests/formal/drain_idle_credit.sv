// One slice's drain and its drain buffer at the top, joined through the credit registers
module drain_idle_credit (
  (* gclk *) input logic global_clock,
  input logic [49:0] free_inputs
);

  // core clock, one edge per step
  logic clk = 1'b0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
  end

  logic        rst_n;
  logic [15:0] width_codes;
  logic        var_enable;
  logic [2:0]  var_column;
  logic        queue_valid;
  logic [20:0] queue_entry;
  logic        open_slot;
  logic [2:0]  open_dest;
  logic        open_dirty;
  logic        pop;
  logic        heap_read_grant;

  always_ff @(posedge clk) begin
    {rst_n, width_codes, var_enable, var_column, queue_valid, queue_entry, open_slot, open_dest,
     open_dirty, pop, heap_read_grant} <= free_inputs;
  end

  // slice reset and credit port registers, as in xchg_slice
  logic reset_n;
  logic reset_n_before;
  logic credit_return;
  logic drain_credit;

  always_ff @(posedge clk) begin
    reset_n        <= rst_n;
    reset_n_before <= reset_n;
    if (!reset_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= drain_credit;
    end
  end

  logic       drain_valid;
  logic       drain_last;
  logic [5:0] drain_bytes;
  logic       nonempty;

  slice_drain u_drain (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (1'b0),
    .width_codes       (width_codes),
    .var_enable        (var_enable),
    .var_column        (var_column),
    .queue_valid       (queue_valid),
    .queue_entry       (queue_entry),
    .queue_pop         (),
    .open_slot         (open_slot),
    .open_dest         (open_dest),
    .open_dirty        (open_dirty),
    .credit_return     (credit_return),
    .lane_read_enable  (),
    .lane_read_address (),
    .lane_read_data    ('0),
    .null_read_enable  (),
    .null_read_address (),
    .null_read_data    ('0),
    .heap_read_valid   (),
    .heap_read_slot    (),
    .heap_read_address (),
    .heap_read_grant   (heap_read_grant),
    .heap_read_data    ('0),
    .release_valid     (),
    .release_dest      (),
    .release_slot      (),
    .drain_valid       (drain_valid),
    .drain_data        (),
    .drain_last        (drain_last),
    .drain_bytes       (drain_bytes),
    .drain_idle        ()
  );

  top_drain_buffer u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .drain_valid  (drain_valid),
    .drain_data   ('0),
    .drain_last   (drain_last),
    .drain_bytes  (drain_bytes),
    .drain_credit (drain_credit),
    .pop          (pop),
    .nonempty     (nonempty),
    .head_last    (),
    .head_bytes   (),
    .head_select  (),
    .entry_data   ()
  );

  // The merge pops only a buffer that holds a beat, the heap write stage grants only a
  // request, and a core reset lasts at least two cycles (the interface asks for 16).
  always_comb begin
    assume (!pop || nonempty);
    assume (!heap_read_grant || u_drain.heap_read_valid);
    assume (!(rst_n && !reset_n && reset_n_before));
  end

  // Credits held, on their way back, and beats on their way or in the buffer
  logic [4:0] credits;

  assign credits = 5'(u_drain.credit_count) + 5'(credit_return) + 5'(drain_credit) +
                   5'(u_buffer.count) + 5'(drain_valid) +
                   5'(u_drain.stage_1.emit) + 5'(u_drain.stage_2.emit) + 5'(u_drain.stage_3.emit);

  always_comb begin
    if (rst_n && !reset_n) begin
      assert (!drain_valid && u_buffer.count == 4'd0 && !drain_credit);
    end
    if (rst_n) begin
      assert (!(drain_valid && u_buffer.count == 4'd8));
      assert (credits == 5'd8);
      assert (u_drain.credit_count <= 8'd8);
      assert (!u_drain.stage_1.emit || u_drain.stage_1.valid);
      assert (!u_drain.stage_2.emit || u_drain.stage_2.valid);
      assert (!u_drain.stage_3.emit || u_drain.stage_3.valid);
    end
  end

endmodule
