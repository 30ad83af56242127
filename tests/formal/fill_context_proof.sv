// The slice's fill, heap write and seal queue, once with the original fill and once with a changed copy
module fill_context_proof #(
  parameter bit INSIDE = 1'b0
) (
  (* gclk *) input logic global_clock,
  input logic [816:0] free_inputs
);

  // core clock, one edge per step
  logic clk = 1'b0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
  end

  // Inputs come from registers on clk, as at the slice's ports and stages.
  logic         reset_n;
  logic         clear;
  logic         var_enable;
  logic [5:0]   row_limit;
  logic [8:0]   heap_limit;
  logic         head_valid;
  logic         head_heap;
  logic [2:0]   head_dest;
  logic [8:0]   head_length;
  logic         head_last;
  logic [255:0] head_data;
  logic         ingress_empty;
  logic         flush_request;
  logic         release_valid;
  logic [2:0]   release_dest;
  logic         release_slot;
  logic [511:0] heap_read_data;
  logic         drain_read_valid;
  logic         drain_read_slot;
  logic [5:0]   drain_read_address;
  logic         queue_pop;

  always_ff @(posedge clk) begin
    {reset_n, clear, var_enable, row_limit, heap_limit, head_valid, head_heap, head_dest,
     head_length, head_last, head_data, ingress_empty, flush_request, release_valid,
     release_dest, release_slot, heap_read_data, drain_read_valid, drain_read_slot,
     drain_read_address, queue_pop} <= free_inputs;
  end

  slice_fill_group #(.CHANGED(1'b0)) u_gold (.*);
  slice_fill_group #(.CHANGED(1'b1)) u_gate (.*);

  // same outputs in every step
  always_comb begin
    assert (u_gate.outputs == u_gold.outputs);
    if (INSIDE) begin
      assert (u_gate.beat_dest == u_gold.beat_dest && u_gate.seal_entry == u_gold.seal_entry);
    end
  end

  // Induction strengthening
  // The copies differ only in the row context's destination until a row loads it, and in
  // the seal entry register while no seal is pushed. Every other register is equal.
  always_comb begin
    if (u_gate.g_changed.u_fill.context_dest != u_gold.g_original.u_fill.context_dest) begin
      assert (!u_gold.g_original.u_fill.context_active && !u_gold.g_original.u_fill.context_first);
    end
    if (u_gate.seal_entry != u_gold.seal_entry) begin
      assert (!u_gold.seal_valid);
    end
    assert (u_gold.g_original.u_fill.fill_slot == u_gate.g_changed.u_fill.fill_slot);
    assert (u_gold.g_original.u_fill.fill_rows == u_gate.g_changed.u_fill.fill_rows);
    assert (u_gold.g_original.u_fill.fill_heap == u_gate.g_changed.u_fill.fill_heap);
    assert (u_gold.g_original.u_fill.slot_sealed == u_gate.g_changed.u_fill.slot_sealed);
    assert (u_gold.g_original.u_fill.context_active == u_gate.g_changed.u_fill.context_active);
    assert (u_gold.g_original.u_fill.context_slot == u_gate.g_changed.u_fill.context_slot);
    assert (u_gold.g_original.u_fill.context_word == u_gate.g_changed.u_fill.context_word);
    assert (u_gold.g_original.u_fill.context_rotation == u_gate.g_changed.u_fill.context_rotation);
    assert (u_gold.g_original.u_fill.context_first == u_gate.g_changed.u_fill.context_first);
    assert (u_gold.g_original.u_fill.context_from_read == u_gate.g_changed.u_fill.context_from_read);
    assert (u_gold.g_original.u_fill.context_tail == u_gate.g_changed.u_fill.context_tail);
    assert (u_gold.g_original.u_fill.context_seal == u_gate.g_changed.u_fill.context_seal);
    assert (u_gold.g_original.u_fill.context_rows == u_gate.g_changed.u_fill.context_rows);
    assert (u_gold.g_original.u_fill.context_heap == u_gate.g_changed.u_fill.context_heap);
    assert (u_gold.g_original.u_fill.context_cause == u_gate.g_changed.u_fill.context_cause);
    assert (u_gold.g_original.u_fill.read_wait == u_gate.g_changed.u_fill.read_wait);
    assert (u_gold.g_original.u_fill.flush_pending == u_gate.g_changed.u_fill.flush_pending);
    assert (u_gold.g_original.u_fill.flush_scan == u_gate.g_changed.u_fill.flush_scan);
    assert (u_gold.g_original.u_fill.flush_index == u_gate.g_changed.u_fill.flush_index);
    assert (u_gold.g_original.u_fill.seal_valid == u_gate.g_changed.u_fill.seal_valid);
    assert (u_gold.u_heap_write.open_valid == u_gate.u_heap_write.open_valid);
    assert (u_gold.u_heap_write.open_slot == u_gate.u_heap_write.open_slot);
    assert (u_gold.u_heap_write.open_dest == u_gate.u_heap_write.open_dest);
    assert (u_gold.u_heap_write.open_index == u_gate.u_heap_write.open_index);
    assert (u_gold.u_heap_write.open_dirty == u_gate.u_heap_write.open_dirty);
    assert (u_gold.u_heap_write.heap_enable == u_gate.u_heap_write.heap_enable);
    assert (u_gold.u_heap_write.heap_write_enable == u_gate.u_heap_write.heap_write_enable);
    assert (u_gold.u_heap_write.heap_address == u_gate.u_heap_write.heap_address);
    assert (u_gold.u_heap_write.open_word == u_gate.u_heap_write.open_word);
    assert (u_gold.u_heap_write.heap_write_data == u_gate.u_heap_write.heap_write_data);
    assert (u_gold.u_seal_queue.write_index == u_gate.u_seal_queue.write_index);
    assert (u_gold.u_seal_queue.read_index == u_gate.u_seal_queue.read_index);
    assert (u_gold.u_seal_queue.count == u_gate.u_seal_queue.count);
    assert (u_gold.u_seal_queue.head_entry == u_gate.u_seal_queue.head_entry);
    assert (u_gold.u_heap_write.u_open_gate.u_icg.enable_latch == u_gate.u_heap_write.u_open_gate.u_icg.enable_latch);
    assert (u_gold.u_heap_write.u_data_gate.u_icg.enable_latch == u_gate.u_heap_write.u_data_gate.u_icg.enable_latch);
  end

  for (genvar i = 0; i < 16; i++) begin : g_queue_entry
    always_comb begin
      assert (u_gold.u_seal_queue.g_entry[i].entry == u_gate.u_seal_queue.g_entry[i].entry);
      assert (u_gold.u_seal_queue.g_entry[i].u_gate.u_icg.enable_latch ==
              u_gate.u_seal_queue.g_entry[i].u_gate.u_icg.enable_latch);
    end
  end

endmodule

// Fill, heap write and seal queue wired as in xchg_slice, in functional mode (scan_en at 0)
module slice_fill_group #(
  parameter bit CHANGED = 1'b0
) (
  input logic         clk,
  input logic         reset_n,
  input logic         clear,
  input logic         var_enable,
  input logic [5:0]   row_limit,
  input logic [8:0]   heap_limit,
  input logic         head_valid,
  input logic         head_heap,
  input logic [2:0]   head_dest,
  input logic [8:0]   head_length,
  input logic         head_last,
  input logic [255:0] head_data,
  input logic         ingress_empty,
  input logic         flush_request,
  input logic         release_valid,
  input logic [2:0]   release_dest,
  input logic         release_slot,
  input logic [511:0] heap_read_data,
  input logic         drain_read_valid,
  input logic         drain_read_slot,
  input logic [5:0]   drain_read_address,
  input logic         queue_pop
);

  logic            head_pop;
  logic            open_valid;
  logic            open_slot;
  logic [2:0]      open_dest;
  logic            open_dirty;
  logic            row_accept;
  logic            row_slot;
  logic [4:0]      row_index;
  logic [8:0]      row_offset;
  logic            read_valid;
  logic            read_slot;
  logic [5:0]      read_address;
  logic            beat_valid;
  logic            beat_slot;
  logic [2:0]      beat_dest;
  logic [2:0]      beat_word;
  logic [4:0]      beat_rotation;
  logic            beat_first;
  logic            beat_from_read;
  logic            beat_last;
  logic            beat_tail;
  logic [1:0]      fill_busy;
  logic            seal_valid;
  logic [20:0]     seal_entry;
  logic            fill_idle;
  logic            drain_read_grant;
  logic [1:0]      heap_enable;
  logic [1:0]      heap_write_enable;
  logic [1:0][5:0] heap_address;
  logic [255:0]    heap_write_data;
  logic            queue_valid;
  logic [20:0]     queue_entry;
  logic            queue_empty;

  // Every signal that leaves the group in xchg_slice, the heap macro inputs among them.
  // beat_dest and seal_entry stay inside: the heap write and the seal queue take them.
  logic [344:0] outputs;

  assign outputs = {head_pop, row_accept, row_slot, row_index, row_offset, read_valid, read_slot,
                    read_address, beat_valid, beat_slot, beat_word, beat_rotation, beat_first,
                    beat_from_read, beat_last, beat_tail, fill_busy, seal_valid, fill_idle,
                    open_valid, open_slot, open_dest, open_dirty, drain_read_grant, heap_enable,
                    heap_write_enable, heap_address, heap_write_data, queue_valid, queue_entry,
                    queue_empty};

  if (CHANGED) begin : g_changed
    slice_fill_changed u_fill (
      .clk(clk), .reset_n(reset_n), .clear(clear), .var_enable(var_enable),
      .row_limit(row_limit), .heap_limit(heap_limit), .head_valid(head_valid),
      .head_heap(head_heap), .head_dest(head_dest), .head_length(head_length),
      .head_last(head_last), .head_pop(head_pop), .ingress_empty(ingress_empty),
      .flush_request(flush_request), .open_valid(open_valid), .open_slot(open_slot),
      .open_dest(open_dest), .open_dirty(open_dirty), .release_valid(release_valid),
      .release_dest(release_dest), .release_slot(release_slot), .row_accept(row_accept),
      .row_slot(row_slot), .row_index(row_index), .row_offset(row_offset),
      .read_valid(read_valid), .read_slot(read_slot), .read_address(read_address),
      .beat_valid(beat_valid), .beat_slot(beat_slot), .beat_dest(beat_dest),
      .beat_word(beat_word), .beat_rotation(beat_rotation), .beat_first(beat_first),
      .beat_from_read(beat_from_read), .beat_last(beat_last), .beat_tail(beat_tail),
      .heap_busy(fill_busy), .seal_valid(seal_valid), .seal_entry(seal_entry),
      .fill_idle(fill_idle)
    );
  end else begin : g_original
    slice_fill u_fill (
      .clk(clk), .reset_n(reset_n), .clear(clear), .var_enable(var_enable),
      .row_limit(row_limit), .heap_limit(heap_limit), .head_valid(head_valid),
      .head_heap(head_heap), .head_dest(head_dest), .head_length(head_length),
      .head_last(head_last), .head_pop(head_pop), .ingress_empty(ingress_empty),
      .flush_request(flush_request), .open_valid(open_valid), .open_slot(open_slot),
      .open_dest(open_dest), .open_dirty(open_dirty), .release_valid(release_valid),
      .release_dest(release_dest), .release_slot(release_slot), .row_accept(row_accept),
      .row_slot(row_slot), .row_index(row_index), .row_offset(row_offset),
      .read_valid(read_valid), .read_slot(read_slot), .read_address(read_address),
      .beat_valid(beat_valid), .beat_slot(beat_slot), .beat_dest(beat_dest),
      .beat_word(beat_word), .beat_rotation(beat_rotation), .beat_first(beat_first),
      .beat_from_read(beat_from_read), .beat_last(beat_last), .beat_tail(beat_tail),
      .heap_busy(fill_busy), .seal_valid(seal_valid), .seal_entry(seal_entry),
      .fill_idle(fill_idle)
    );
  end

  slice_heap_write u_heap_write (
    .clk(clk), .reset_n(reset_n), .scan_en(1'b0), .clear(clear),
    .read_valid(read_valid), .read_slot(read_slot), .read_address(read_address),
    .beat_valid(beat_valid), .beat_data(head_data), .beat_slot(beat_slot),
    .beat_dest(beat_dest), .beat_word(beat_word), .beat_rotation(beat_rotation),
    .beat_first(beat_first), .beat_from_read(beat_from_read), .beat_last(beat_last),
    .beat_tail(beat_tail), .fill_busy(fill_busy), .heap_read_data(heap_read_data),
    .drain_read_valid(drain_read_valid), .drain_read_slot(drain_read_slot),
    .drain_read_address(drain_read_address), .drain_read_grant(drain_read_grant),
    .open_valid(open_valid), .open_slot(open_slot), .open_dest(open_dest),
    .open_dirty(open_dirty), .heap_enable(heap_enable), .heap_write_enable(heap_write_enable),
    .heap_address(heap_address), .heap_write_data(heap_write_data)
  );

  slice_seal_queue u_seal_queue (
    .clk(clk), .reset_n(reset_n), .scan_en(1'b0), .clear(clear),
    .push(seal_valid), .push_entry(seal_entry), .pop(queue_pop),
    .head_valid(queue_valid), .head_entry(queue_entry), .empty(queue_empty)
  );

endmodule
