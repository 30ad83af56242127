// Two copies of the slice's drain. The copy behind the changed lane memory 7, slot 0
// reads bit 56 of that macro with a difference wherever the write task allows one.
module lane_mask_read #(
  parameter bit CHECK_DATA = 1'b0,
  parameter bit FREE       = 1'b0
) (
  (* gclk *) input logic global_clock,
  input logic [70:0]   free_inputs,
  input logic [511:0]  heap_read_data,
  input logic [63:0]   null_read_data,
  input logic [1023:0] lane_read_data
);

  // core clock, one edge per step
  logic clk = 1'b0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
  end

  // Control inputs come from registers on clk, as at the slice's stages. Read data is
  // free in every step and the same for both copies.
  logic        reset_n;
  logic [15:0] width_codes;
  logic        var_enable;
  logic [2:0]  var_column;
  logic        queue_valid;
  logic [20:0] queue_entry;
  logic        open_slot;
  logic [2:0]  open_dest;
  logic        open_dirty;
  logic        credit_return;
  logic        heap_read_grant;
  logic        difference;

  always_ff @(posedge clk) begin
    {reset_n, width_codes, var_enable, var_column, queue_valid, queue_entry, open_slot,
     open_dest, open_dirty, credit_return, heap_read_grant, difference} <= free_inputs;
  end

  // Drain pair
  // The free task reads zeros but for the changed bit, which keeps its search short.
  logic          read_difference;
  logic [511:0]  heap_data;
  logic [63:0]   null_data;
  logic [1023:0] lane_data;

  assign heap_data = FREE ? '0 : heap_read_data;
  assign null_data = FREE ? '0 : null_read_data;
  assign lane_data = FREE ? '0 : lane_read_data;

  slice_drain_ports u_gold (
    .clk(clk), .reset_n(reset_n), .width_codes(width_codes), .var_enable(var_enable),
    .var_column(var_column), .queue_valid(queue_valid), .queue_entry(queue_entry),
    .open_slot(open_slot), .open_dest(open_dest), .open_dirty(open_dirty),
    .credit_return(credit_return), .heap_read_grant(heap_read_grant),
    .heap_read_data(heap_data), .null_read_data(null_data),
    .lane_read_data(lane_data)
  );

  slice_drain_ports u_changed (
    .clk(clk), .reset_n(reset_n), .width_codes(width_codes), .var_enable(var_enable),
    .var_column(var_column), .queue_valid(queue_valid), .queue_entry(queue_entry),
    .open_slot(open_slot), .open_dest(open_dest), .open_dirty(open_dirty),
    .credit_return(credit_return), .heap_read_grant(heap_read_grant),
    .heap_read_data(heap_data), .null_read_data(null_data),
    .lane_read_data(lane_data ^ {67'd0, read_difference, 952'd0})
  );

  // Chunk in the drain, from its pop to its release
  logic       draining;
  logic [2:0] drain_dest;
  logic       drain_slot;
  logic [5:0] drain_rows;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      draining <= 1'b0;
    end else if (u_gold.queue_pop) begin
      draining <= 1'b1;
    end else if (u_gold.release_valid) begin
      draining <= 1'b0;
    end
    if (u_gold.queue_pop) begin
      drain_dest <= queue_entry[20:18];
      drain_slot <= queue_entry[17];
      drain_rows <= queue_entry[16:11];
    end
  end

  // Macro output difference
  // The macro holds its output between reads. A read may return a changed bit 56 unless
  // the write task shows the word equal, that is unless the word's high-half row is a row
  // of the chunk in the drain. initial_difference is left undriven and made a constant by
  // the script, because the macro output starts from any value.
  function automatic logic [5:0] high_half_row(input logic [2:0] column, input logic read_index);
    high_half_row = {1'b0, read_index, 1'b1, 3'd7 - column};
  endfunction

  logic       started;
  logic       initial_difference;
  logic       held_difference;
  logic [6:0] read_address;
  logic       protected_read;

  assign read_address    = u_gold.lane_read_address;
  assign protected_read  = draining && !drain_slot && drain_dest == read_address[6:4] &&
                           high_half_row(read_address[3:1], read_address[0]) < drain_rows;
  assign read_difference = started ? held_difference : initial_difference;

  always_ff @(posedge clk) begin
    started         <= 1'b1;
    held_difference <= read_difference;
    if (u_gold.lane_read_enable[0]) begin
      held_difference <= difference && (FREE || !protected_read);
    end
  end

  // Drain behaviour that the write task assumes
  always_comb begin
    if (!CHECK_DATA && !FREE) begin
      if (u_gold.queue_pop) begin
        assert (queue_valid && (!draining || u_gold.release_valid));
      end
      if (u_gold.release_valid) begin
        assert (draining && u_gold.release_dest == drain_dest && u_gold.release_slot == drain_slot);
      end
    end
  end

  // same outputs in every step
  always_comb begin
    if (CHECK_DATA || FREE) begin
      assert (u_changed.outputs == u_gold.outputs);
    end
  end

  // Copies equal
  logic control_equal;
  logic data_equal;

  for (genvar d = 0; d < 8; d++) begin : g_sequence_equal
    logic equal;

    assign equal = u_gold.u_drain.g_sequence[d].count == u_changed.u_drain.g_sequence[d].count &&
                   u_gold.u_drain.g_sequence[d].u_gate.u_icg.enable_latch ==
                   u_changed.u_drain.g_sequence[d].u_gate.u_icg.enable_latch;
  end

  assign control_equal =
    u_gold.u_drain.phase == u_changed.u_drain.phase &&
    u_gold.u_drain.null_step == u_changed.u_drain.null_step &&
    u_gold.u_drain.column == u_changed.u_drain.column &&
    u_gold.u_drain.column_code == u_changed.u_drain.column_code &&
    u_gold.u_drain.column_step == u_changed.u_drain.column_step &&
    u_gold.u_drain.heap_word == u_changed.u_drain.heap_word &&
    u_gold.u_drain.chunk_dest == u_changed.u_drain.chunk_dest &&
    u_gold.u_drain.chunk_slot == u_changed.u_drain.chunk_slot &&
    u_gold.u_drain.chunk_rows == u_changed.u_drain.chunk_rows &&
    u_gold.u_drain.chunk_heap == u_changed.u_drain.chunk_heap &&
    u_gold.u_drain.chunk_cause == u_changed.u_drain.chunk_cause &&
    u_gold.u_drain.chunk_sequence == u_changed.u_drain.chunk_sequence &&
    u_gold.u_drain.credit_count == u_changed.u_drain.credit_count &&
    u_gold.u_drain.stage_1 == u_changed.u_drain.stage_1 &&
    u_gold.u_drain.stage_2 == u_changed.u_drain.stage_2 &&
    u_gold.u_drain.stage_3 == u_changed.u_drain.stage_3 &&
    u_gold.u_drain.build_row_mask == u_changed.u_drain.build_row_mask &&
    u_gold.u_drain.build_heap_bytes == u_changed.u_drain.build_heap_bytes &&
    u_gold.u_drain.u_chunk_gate.u_icg.enable_latch == u_changed.u_drain.u_chunk_gate.u_icg.enable_latch &&
    u_gold.u_drain.u_lane_gate.u_icg.enable_latch == u_changed.u_drain.u_lane_gate.u_icg.enable_latch &&
    u_gold.u_drain.u_null_gate.u_icg.enable_latch == u_changed.u_drain.u_null_gate.u_icg.enable_latch &&
    u_gold.u_drain.u_heap_gate.u_icg.enable_latch == u_changed.u_drain.u_heap_gate.u_icg.enable_latch &&
    u_gold.u_drain.u_build_gate.u_icg.enable_latch == u_changed.u_drain.u_build_gate.u_icg.enable_latch &&
    u_gold.u_drain.u_low_gate.u_icg.enable_latch == u_changed.u_drain.u_low_gate.u_icg.enable_latch &&
    u_gold.u_drain.u_high_gate.u_icg.enable_latch == u_changed.u_drain.u_high_gate.u_icg.enable_latch &&
    g_sequence_equal[0].equal && g_sequence_equal[1].equal && g_sequence_equal[2].equal &&
    g_sequence_equal[3].equal && g_sequence_equal[4].equal && g_sequence_equal[5].equal &&
    g_sequence_equal[6].equal && g_sequence_equal[7].equal;

  assign data_equal = u_gold.u_drain.null_words == u_changed.u_drain.null_words &&
                      u_gold.u_drain.heap_words == u_changed.u_drain.heap_words &&
                      u_gold.u_drain.drain_low == u_changed.u_drain.drain_low &&
                      u_gold.u_drain.drain_high == u_changed.u_drain.drain_high &&
                      u_gold.u_drain.lane_words == u_changed.u_drain.lane_words;

  // The free task starts from any state in which the copies are equal, so that a
  // difference can reach the outputs within a few cycles.
  logic first = 1'b1;

  always_ff @(posedge global_clock) begin
    first <= 1'b0;
  end

  always_comb begin
    if (FREE && first) begin
      assume (control_equal && data_equal && u_changed.outputs == u_gold.outputs);
      assume (u_gold.u_drain.lane_words == '0 && u_gold.u_drain.null_words == '0 && u_gold.u_drain.heap_words == '0 &&
              u_gold.u_drain.drain_low == '0 && u_gold.u_drain.drain_high == '0);
    end
  end

  // Induction strengthening
  // The control task proves the control invariants, and the data task assumes them to
  // keep its induction step small. The shadow registers carry each operation's chunk
  // rows through the pipeline, the last lane read issued, and the read and protection
  // behind the lane word register.
  if (!FREE) begin : g_induction
    logic [5:0] rows_1;
    logic [5:0] rows_2;
    logic [5:0] rows_3;
    logic [5:0] mask_rows;
    logic       read_protected;
    logic       words_protected;
    logic       words_present;
    logic [2:0] words_column;
    logic       words_index;
    logic       words_slot;
    logic [5:0] last_read;
    logic [5:0] expected_1;
    logic [5:0] expected_2;
    logic [5:0] expected_3;

    function automatic logic [5:0] read_fields(input logic [2:0] column, input logic read_index,
                                               input logic slot, input logic [5:0] rows);
      read_fields = {column, read_index, slot, high_half_row(column, read_index) < rows};
    endfunction

    drain_op_view gold_1 (.op(u_gold.u_drain.stage_1), .rows(rows_1));
    drain_op_view gold_2 (.op(u_gold.u_drain.stage_2), .rows(rows_2));
    drain_op_view gold_3 (.op(u_gold.u_drain.stage_3), .rows(rows_3));

    logic [5:0] issued_fields;
    logic [5:0] words_fields;
    logic [5:0] next_fields;

    assign issued_fields = read_fields(u_gold.u_drain.op.column_index, u_gold.u_drain.op.read_index,
                                       u_gold.u_drain.op.slot, u_gold.u_drain.chunk_rows);
    assign words_fields  = {words_column, words_index, words_slot, words_present};
    assign next_fields   = read_fields(u_gold.u_drain.column, u_gold.u_drain.column_step[1],
                                       u_gold.u_drain.chunk_slot, u_gold.u_drain.chunk_rows);

    always_ff @(posedge clk) begin
      rows_1 <= u_gold.u_drain.chunk_rows;
      rows_2 <= rows_1;
      rows_3 <= rows_2;
      if (u_gold.u_drain.stage_3.header) begin
        mask_rows <= u_gold.u_drain.chunk_rows;
      end
      if (u_gold.lane_read_enable[0]) begin
        read_protected <= protected_read;
      end
      if (!reset_n) begin
        last_read <= u_gold.u_drain.stage_2.lane_read ? gold_2.fields : words_fields;
      end else if (u_gold.u_drain.issue && u_gold.u_drain.op.lane_read) begin
        last_read <= issued_fields;
      end
      expected_1 <= u_gold.u_drain.op.lane_read ? issued_fields : last_read;
      expected_2 <= expected_1;
      expected_3 <= expected_2;
    end

    always_ff @(posedge u_gold.u_drain.lane_clock) begin
      words_protected <= u_gold.u_drain.stage_2.slot || read_protected;
      words_present   <= gold_2.present;
      words_column    <= u_gold.u_drain.stage_2.column_index;
      words_index     <= u_gold.u_drain.stage_2.read_index;
      words_slot      <= u_gold.u_drain.stage_2.slot;
    end

    // Control invariants
    logic        chunk_held;
    logic        pipeline_held;
    logic        words_held;
    logic [31:0] mask_held;

    // The chunk in the drain is the one popped last, and its header passes the last
    // stage before its first column operation is issued.
    assign chunk_held =
      (u_gold.u_drain.phase == 2'd0 || (draining && !u_gold.release_valid)) &&
      (!draining || u_gold.u_drain.phase != 2'd0 || u_gold.release_valid) &&
      (!draining || {drain_dest, drain_slot, drain_rows} ==
                    {u_gold.u_drain.chunk_dest, u_gold.u_drain.chunk_slot, u_gold.u_drain.chunk_rows}) &&
      (u_gold.u_drain.phase != 2'd0 || !(gold_1.header || gold_2.header || gold_3.header)) &&
      (u_gold.u_drain.phase != 2'd1 || u_gold.u_drain.null_step != 2'd0) &&
      (u_gold.u_drain.phase != 2'd1 || u_gold.u_drain.null_step != 2'd1 ||
       (gold_1.header && !gold_2.header && !gold_3.header)) &&
      (u_gold.u_drain.phase != 2'd1 || u_gold.u_drain.null_step != 2'd2 ||
       (!gold_1.header && gold_2.header && !gold_3.header)) &&
      (u_gold.u_drain.phase != 2'd1 || u_gold.u_drain.null_step != 2'd3 ||
       (!gold_1.header && !gold_2.header && (gold_3.header || mask_rows == u_gold.u_drain.chunk_rows))) &&
      (u_gold.u_drain.phase < 2'd2 ||
       (mask_rows == u_gold.u_drain.chunk_rows && !gold_1.header && !gold_2.header && !gold_3.header));

    // Each stage's column operation belongs to the chunk of the row mask, and a lane read
    // is well formed.
    assign pipeline_held =
      (!(gold_1.column || gold_1.lane_read) ||
       (rows_1 == u_gold.u_drain.chunk_rows && draining && gold_1.slot == u_gold.u_drain.chunk_slot)) &&
      (!gold_2.header || !gold_1.column) &&
      (!gold_3.header || (!gold_1.column && !gold_2.column)) &&
      (!gold_1.column || mask_rows == rows_1) &&
      (!gold_2.column || mask_rows == rows_2) &&
      (!gold_3.column || mask_rows == rows_3) &&
      gold_1.well_formed && gold_2.well_formed && gold_3.well_formed &&
      u_gold.lane_read_enable == {gold_1.lane_read && gold_1.slot, gold_1.lane_read && !gold_1.slot} &&
      (!u_gold.lane_read_enable[0] ||
       (draining && read_address == {drain_dest, gold_1.column_index, gold_1.read_index})) &&
      (!(gold_2.lane_read && !gold_2.slot) || read_protected == gold_2.present);

    // The lane word register holds the read of the last lane read that passed stage 2, and
    // a 4-byte high-half operation uses the read issued just before it.
    assign words_held =
      (gold_1.lane_read ? gold_1.fields == last_read :
       gold_2.lane_read ? gold_2.fields == last_read : words_fields == last_read) &&
      (!(u_gold.u_drain.phase == 2'd2 && u_gold.u_drain.column_code == 2'd3 && u_gold.u_drain.column_step[0]) ||
       last_read == next_fields) &&
      (!gold_1.high_half || (expected_1 == last_read && expected_1 == gold_1.fields)) &&
      (!gold_2.high_half || (words_fields == expected_2 && expected_2 == gold_2.fields)) &&
      (!gold_3.high_half || (words_fields == expected_3 && expected_3 == gold_3.fields)) &&
      (!read_difference || !read_protected) &&
      (u_gold.u_drain.lane_words[504] == u_changed.u_drain.lane_words[504] || !words_protected) &&
      (words_slot ? words_protected : words_protected == words_present);

    for (genvar r = 0; r < 32; r++) begin : g_mask
      assign mask_held[r] = u_gold.u_drain.build_row_mask[r] == (6'(r) < mask_rows);
    end

    always_comb begin
      if (CHECK_DATA) begin
        assume (control_equal && chunk_held && pipeline_held && words_held && &mask_held);
      end else begin
        assert (control_equal);
        assert (chunk_held);
        assert (pipeline_held);
        assert (words_held);
        assert (&mask_held);
      end
    end

    // Data invariants
    logic [511:0] gold_words;
    logic [511:0] changed_words;

    assign gold_words    = u_gold.u_drain.lane_words;
    assign changed_words = u_changed.u_drain.lane_words;

    always_comb begin
      if (CHECK_DATA) begin
        assert (u_gold.u_drain.null_words == u_changed.u_drain.null_words);
        assert (u_gold.u_drain.heap_words == u_changed.u_drain.heap_words);
        assert (u_gold.u_drain.drain_low == u_changed.u_drain.drain_low);
        assert (u_gold.u_drain.drain_high == u_changed.u_drain.drain_high);
        assert ({gold_words[511:505], gold_words[503:0]} == {changed_words[511:505], changed_words[503:0]});
      end
    end
  end

endmodule

// Fields of one drain pipeline stage as the proof reads them
module drain_op_view (
  input logic [17:0] op,
  input logic [5:0]  rows
);

  logic       header;
  logic       lane_read;
  logic       column;
  logic [2:0] column_index;
  logic [1:0] width_code;
  logic       half;
  logic       read_index;
  logic       slot;
  logic       high_half;
  logic       present;
  logic       well_formed;
  logic [5:0] fields;

  assign header       = op[14];
  assign lane_read    = op[11];
  assign column       = op[10];
  assign column_index = op[9:7];
  assign width_code   = op[6:5];
  assign half         = op[4];
  assign read_index   = op[3];
  assign slot         = op[0];

  assign high_half   = column && width_code == 2'd3 && half;
  assign present     = {1'b0, read_index, 1'b1, 3'd7 - column_index} < rows;
  assign fields      = {column_index, read_index, slot, present};
  assign well_formed = (!lane_read || (column && width_code != 2'd0)) &&
                       (!(column && width_code == 2'd3) || lane_read != half);

endmodule

// The drain as xchg_slice wires it, in functional mode (scan_en at 0)
module slice_drain_ports (
  input logic          clk,
  input logic          reset_n,
  input logic [15:0]   width_codes,
  input logic          var_enable,
  input logic [2:0]    var_column,
  input logic          queue_valid,
  input logic [20:0]   queue_entry,
  input logic          open_slot,
  input logic [2:0]    open_dest,
  input logic          open_dirty,
  input logic          credit_return,
  input logic          heap_read_grant,
  input logic [511:0]  heap_read_data,
  input logic [63:0]   null_read_data,
  input logic [1023:0] lane_read_data
);

  logic         queue_pop;
  logic [1:0]   lane_read_enable;
  logic [6:0]   lane_read_address;
  logic         null_read_enable;
  logic [5:0]   null_read_address;
  logic         heap_read_valid;
  logic         heap_read_slot;
  logic [5:0]   heap_read_address;
  logic         release_valid;
  logic [2:0]   release_dest;
  logic         release_slot;
  logic         drain_valid;
  logic [255:0] drain_data;
  logic         drain_last;
  logic [5:0]   drain_bytes;
  logic         drain_idle;

  // Every output of the drain, read in every step
  logic [294:0] outputs;

  assign outputs = {queue_pop, lane_read_enable, lane_read_address, null_read_enable,
                    null_read_address, heap_read_valid, heap_read_slot, heap_read_address,
                    release_valid, release_dest, release_slot, drain_valid, drain_data,
                    drain_last, drain_bytes, drain_idle};

  slice_drain u_drain (
    .clk(clk), .reset_n(reset_n), .scan_en(1'b0), .width_codes(width_codes),
    .var_enable(var_enable), .var_column(var_column), .queue_valid(queue_valid),
    .queue_entry(queue_entry), .queue_pop(queue_pop), .open_slot(open_slot),
    .open_dest(open_dest), .open_dirty(open_dirty), .credit_return(credit_return),
    .lane_read_enable(lane_read_enable), .lane_read_address(lane_read_address),
    .lane_read_data(lane_read_data), .null_read_enable(null_read_enable),
    .null_read_address(null_read_address), .null_read_data(null_read_data),
    .heap_read_valid(heap_read_valid), .heap_read_slot(heap_read_slot),
    .heap_read_address(heap_read_address), .heap_read_grant(heap_read_grant),
    .heap_read_data(heap_read_data), .release_valid(release_valid),
    .release_dest(release_dest), .release_slot(release_slot), .drain_valid(drain_valid),
    .drain_data(drain_data), .drain_last(drain_last), .drain_bytes(drain_bytes),
    .drain_idle(drain_idle)
  );

endmodule
