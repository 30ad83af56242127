// Fill, lane write and seal queue of a slice with lane memory 7, slot 0 twice: the
// original wrapper and a changed copy. One word of the macro is watched in both.
module lane_mask_write #(
  parameter bit INSIDE = 1'b0
) (
  (* gclk *) input logic global_clock,
  input logic [313:0] free_inputs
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
  logic [2:0]   var_column;
  logic [5:0]   row_limit;
  logic [8:0]   heap_limit;
  logic         head_valid;
  logic         head_heap;
  logic [2:0]   head_dest;
  logic [8:0]   head_length;
  logic         head_last;
  logic [7:0]   head_null;
  logic [255:0] head_data;
  logic         ingress_empty;
  logic         flush_request;
  logic         open_valid;
  logic         open_slot;
  logic [2:0]   open_dest;
  logic         open_dirty;
  logic         release_valid;
  logic [2:0]   release_dest;
  logic         release_slot;
  logic         queue_pop;

  always_ff @(posedge clk) begin
    {reset_n, clear, var_enable, var_column, row_limit, heap_limit, head_valid, head_heap,
     head_dest, head_length, head_last, head_null, head_data, ingress_empty, flush_request,
     open_valid, open_slot, open_dest, open_dirty, release_valid, release_dest, release_slot,
     queue_pop} <= free_inputs;
  end

  // Fill
  logic            head_pop;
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

  // Lane write, in functional mode
  logic [7:0][1:0]  lane_write_enable;
  logic [7:0][6:0]  lane_write_address;
  logic [7:0][31:0] lane_write_value;
  logic [63:0]      lane_write_mask;
  logic             null_write_enable;
  logic [5:0]       null_write_address;
  logic [63:0]      null_write_data;
  logic [63:0]      null_write_mask;
  logic             lane_busy;

  slice_lane_write u_lane_write (
    .clk(clk), .reset_n(reset_n), .scan_en(1'b0), .var_enable(var_enable),
    .var_column(var_column), .row_accept(row_accept), .row_dest(head_dest),
    .row_slot(row_slot), .row_index(row_index), .row_offset(row_offset),
    .row_null(head_null), .row_data(head_data), .lane_write_enable(lane_write_enable),
    .lane_write_address(lane_write_address), .lane_write_value(lane_write_value),
    .lane_write_mask(lane_write_mask), .null_write_enable(null_write_enable),
    .null_write_address(null_write_address), .null_write_data(null_write_data),
    .null_write_mask(null_write_mask), .busy(lane_busy)
  );

  // Seal queue
  logic        queue_valid;
  logic [20:0] queue_entry;
  logic        queue_empty;

  slice_seal_queue u_seal_queue (
    .clk(clk), .reset_n(reset_n), .scan_en(1'b0), .clear(clear),
    .push(seal_valid), .push_entry(seal_entry), .pop(queue_pop),
    .head_valid(queue_valid), .head_entry(queue_entry), .empty(queue_empty)
  );

  // Lane memory 7, slot 0, original and changed
  logic [63:0] unused_gold_data;
  logic [63:0] unused_changed_data;

  xchg_mem_rf128x64 u_gold (
    .clk(clk), .test_mode(1'b0), .bist_sel(1'b0),
    .rd_en(1'b0), .rd_addr(7'd0), .rd_data(unused_gold_data),
    .wr_en(lane_write_enable[7][0]), .wr_addr(lane_write_address[7]),
    .wr_data({2{lane_write_value[7]}}), .wr_mask(lane_write_mask),
    .bist_rd_en(1'b0), .bist_rd_addr(7'd0), .bist_wr_en(1'b0), .bist_wr_addr(7'd0),
    .bist_wr_data(64'd0)
  );

  xchg_mem_rf128x64_changed u_changed (
    .clk(clk), .test_mode(1'b0), .bist_sel(1'b0),
    .rd_en(1'b0), .rd_addr(7'd0), .rd_data(unused_changed_data),
    .wr_en(lane_write_enable[7][0]), .wr_addr(lane_write_address[7]),
    .wr_data({2{lane_write_value[7]}}), .wr_mask(lane_write_mask),
    .bist_rd_en(1'b0), .bist_rd_addr(7'd0), .bist_wr_en(1'b0), .bist_wr_addr(7'd0),
    .bist_wr_data(64'd0)
  );

  // Watched word
  // The address and the starting value of bit 56 in each copy are left undriven, and the
  // script makes them constants. Bit 56 may start different in the copies, as after test
  // mode or an interrupted BIST run. Row high_row fills the word's high half.
  logic [6:0] watched_address;
  logic       initial_gold_bit;
  logic       initial_changed_bit;

  logic [4:0] high_row;
  logic       started;
  logic       gold_stored;
  logic       changed_stored;
  logic       gold_bit;
  logic       changed_bit;

  assign high_row    = {watched_address[0], 1'b1, 3'd7 - watched_address[3:1]};
  assign gold_bit    = started ? gold_stored : initial_gold_bit;
  assign changed_bit = started ? changed_stored : initial_changed_bit;

  always_ff @(posedge clk) begin
    started        <= 1'b1;
    gold_stored    <= gold_bit;
    changed_stored <= changed_bit;
    if (u_gold.u_macro.wen_in && u_gold.u_macro.waddr_in == watched_address && u_gold.u_macro.wmask_in[56]) begin
      gold_stored <= u_gold.u_macro.wdata_in[56];
    end
    if (u_changed.u_macro.wen_in && u_changed.u_macro.waddr_in == watched_address && u_changed.u_macro.wmask_in[56]) begin
      changed_stored <= u_changed.u_macro.wdata_in[56];
    end
  end

  // Chunk in the drain, from its pop to its release
  logic       draining;
  logic [2:0] drain_dest;
  logic       drain_slot;
  logic [5:0] drain_rows;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      draining <= 1'b0;
    end else if (queue_pop) begin
      draining <= 1'b1;
    end else if (release_valid) begin
      draining <= 1'b0;
    end
    if (queue_pop) begin
      drain_dest <= queue_entry[20:18];
      drain_slot <= queue_entry[17];
      drain_rows <= queue_entry[16:11];
    end
  end

  // Drain behaviour, proven by the read task
  always_comb begin
    if (queue_pop) begin
      assume (queue_valid && (!draining || release_valid));
    end
    if (release_valid) begin
      assume (draining && release_dest == drain_dest && release_slot == drain_slot);
    end
  end

  // The top loads a row limit of 1 to 32 only while the slice is idle, and grants a
  // BIST run only while the slice is idle.
  logic [5:0] previous_row_limit;

  always_ff @(posedge clk) begin
    previous_row_limit <= row_limit;
  end

  always_comb begin
    if (started) begin
      assume (row_limit >= 6'd1 && row_limit <= 6'd32);
      assume (row_limit == previous_row_limit || fill_idle);
    end
    if (clear) begin
      assume (fill_idle && queue_empty && !draining);
    end
  end

  // The drain uses the word's high half only for a row of its chunk.
  always_comb begin
    if (INSIDE) begin
      assume (initial_gold_bit == initial_changed_bit);
    end
    if (INSIDE || (draining && !drain_slot && drain_dest == watched_address[6:4] && {1'b0, high_row} < drain_rows)) begin
      assert (gold_bit == changed_bit);
    end
  end

  // Induction strengthening
  // high_written is 1 when the last row accepted into the watched word wrote its high
  // half. The slot of the watched word (watched_dest, slot 0) is sealed whenever its chunk
  // is held anywhere after the fill, and it is held in at most one place.
  logic [2:0] watched_dest;
  logic       watched_accept;
  logic       high_written;

  assign watched_dest   = watched_address[6:4];
  assign watched_accept = row_accept && !row_slot && head_dest == watched_dest &&
                          row_index[4] == watched_address[0] && row_index[2:0] == 3'd7 - watched_address[3:1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      high_written <= 1'b0;
    end else if (watched_accept) begin
      high_written <= row_index[3];
    end
  end

  logic stage_hit;
  logic macro_hit;

  assign stage_hit = u_lane_write.stage_valid && !u_lane_write.stage_slot && u_lane_write.stage_dest == watched_dest &&
                     u_lane_write.stage_index[4] == watched_address[0] &&
                     u_lane_write.stage_index[2:0] == 3'd7 - watched_address[3:1];
  assign macro_hit = lane_write_enable[7][0] && lane_write_address[7] == watched_address;

  always_comb begin
    if (high_written && !stage_hit && !macro_hit) begin
      assert (gold_bit == changed_bit);
    end
    if (high_written && macro_hit && !stage_hit) begin
      assert (u_lane_write.mask_high);
    end
    if (stage_hit) begin
      assert (u_lane_write.stage_index[3] == high_written);
    end
  end

  // Places of a sealed chunk
  logic [15:0] queue_live;
  logic [15:0] queue_watched;
  logic        context_watched;
  logic        event_watched;
  logic        head_watched;
  logic        drain_watched;
  logic        watched_sealed;
  logic [4:0]  watched_places;
  logic [4:0]  sealed_count;
  logic [4:0]  held_count;

  for (genvar i = 0; i < 16; i++) begin : g_queue_place
    assign queue_live[i]    = {1'b0, 4'(i) - u_seal_queue.read_index} < u_seal_queue.count;
    assign queue_watched[i] = queue_live[i] && u_seal_queue.g_entry[i].entry[20:17] == {watched_dest, 1'b0};

    always_comb begin
      if (queue_watched[i] && {1'b0, high_row} < u_seal_queue.g_entry[i].entry[16:11]) begin
        assert (high_written);
      end
    end
  end

  assign context_watched = u_fill.context_active && u_fill.context_seal && u_fill.context_dest == watched_dest && !u_fill.context_slot;
  assign event_watched   = u_fill.seal_valid && seal_entry[20:17] == {watched_dest, 1'b0};
  assign head_watched    = queue_valid && queue_entry[20:17] == {watched_dest, 1'b0};
  assign drain_watched   = draining && drain_dest == watched_dest && !drain_slot;
  assign watched_sealed  = u_fill.slot_sealed[2*watched_dest];

  always_comb begin
    watched_places = 5'(context_watched) + 5'(event_watched) + 5'(drain_watched);
    sealed_count   = 5'd0;
    for (int i = 0; i < 16; i++) begin
      watched_places = watched_places + 5'(queue_watched[i]);
      sealed_count   = sealed_count + 5'(u_fill.slot_sealed[i]);
    end
    held_count = u_seal_queue.count + 5'(u_fill.seal_valid) + 5'(u_fill.context_active && u_fill.context_seal) + 5'(draining);
  end

  always_comb begin
    assert (watched_places <= 5'd1);
    if (watched_places != 5'd0) begin
      assert (watched_sealed);
    end
    if (stage_hit) begin
      assert (!head_watched && queue_watched == '0 && !drain_watched);
    end
    if (macro_hit) begin
      assert (!drain_watched);
    end
    assert (held_count <= sealed_count);
    assert (u_seal_queue.count <= 5'd16);
    assert (u_seal_queue.write_index == u_seal_queue.read_index + u_seal_queue.count[3:0]);
    if (queue_valid) begin
      assert (queue_entry == u_seal_queue.entries[u_seal_queue.read_index]);
    end
  end

  // Rows of the watched slot in order
  always_comb begin
    if (!started) begin
      assert (!reset_n && u_fill.fill_rows == '0 && u_fill.slot_sealed == '0 && !u_fill.seal_valid &&
              !u_fill.context_active && u_seal_queue.count == 5'd0 && !draining &&
              !u_lane_write.stage_valid && lane_write_enable == '0 && !high_written);
    end
    for (int d = 0; d < 8; d++) begin
      if (u_fill.slot_sealed[2*d+int'(u_fill.fill_slot[d])]) begin
        assert (u_fill.fill_rows[d] == 6'd0);
      end
      if (started) begin
        assert (u_fill.fill_rows[d] < row_limit);
      end
    end
    if (!u_fill.fill_slot[watched_dest] && !watched_sealed && {1'b0, high_row} < u_fill.fill_rows[watched_dest]) begin
      assert (high_written);
    end
    if (context_watched && {1'b0, high_row} < u_fill.context_rows) begin
      assert (high_written);
    end
    if (event_watched && {1'b0, high_row} < seal_entry[16:11]) begin
      assert (high_written);
    end
    if (head_watched && {1'b0, high_row} < queue_entry[16:11]) begin
      assert (high_written);
    end
    if (drain_watched && {1'b0, high_row} < drain_rows) begin
      assert (high_written);
    end
  end

endmodule

// Port model of the lane macro: the proof reads its pins
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  assign rdata_out = 64'd0;

endmodule
