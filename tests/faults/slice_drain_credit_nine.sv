// Fault case: the drain credit counter resets to 9, one more than the top's drain buffer holds
module slice_drain (
    input  logic            clk,
    input  logic            reset_n,
    input  logic            scan_en,

    input  logic [15:0]     width_codes,
    input  logic            var_enable,
    input  logic [2:0]      var_column,

    input  logic            queue_valid,
    input  logic [20:0]     queue_entry,
    output logic            queue_pop,

    input  logic            open_slot,
    input  logic [2:0]      open_dest,
    input  logic            open_dirty,

    input  logic            credit_return,

    output logic [1:0]      lane_read_enable,
    output logic [6:0]      lane_read_address,
    input  logic [1023:0]   lane_read_data,
    output logic            null_read_enable,
    output logic [5:0]      null_read_address,
    input  logic [63:0]     null_read_data,

    output logic            heap_read_valid,
    output logic            heap_read_slot,
    output logic [5:0]      heap_read_address,
    input  logic            heap_read_grant,
    input  logic [511:0]    heap_read_data,

    output logic            release_valid,
    output logic [2:0]      release_dest,
    output logic            release_slot,

    output logic            drain_valid,
    output logic [255:0]    drain_data,
    output logic            drain_last,
    output logic [5:0]      drain_bytes,
    output logic            drain_idle
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_NULLS,
    PHASE_COLUMNS,
    PHASE_HEAP
  } phase_t;

  typedef struct packed {
    logic       valid;
    logic       emit;
    logic       last;
    logic       header;
    logic       null_read;
    logic       bitmap;
    logic       lane_read;
    logic       column;
    logic [2:0] column_index;
    logic [1:0] width_code;
    logic       half;
    logic       read_index;
    logic       heap_read;
    logic       heap_last;
    logic       slot;
  } drain_op_t;

  function automatic logic [2:0] first_set(input logic [7:0] bits);
    first_set = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        first_set = 3'(i);
      end
    end
  endfunction

  function automatic logic [7:0] width_bytes(input logic [1:0] code);
    case (code)
      2'd1:    width_bytes = 8'd1;
      2'd2:    width_bytes = 8'd2;
      2'd3:    width_bytes = 8'd4;
      default: width_bytes = 8'd0;
    endcase
  endfunction

  // Queue head fields
  logic [2:0] queue_dest;
  logic       queue_slot;
  logic [5:0] queue_rows;
  logic [8:0] queue_heap;
  logic [1:0] queue_cause;

  assign {queue_dest, queue_slot, queue_rows, queue_heap, queue_cause} = queue_entry;

  // Issue state
  phase_t      phase;
  logic        chunk_clock;
  logic [2:0]  chunk_dest;
  logic        chunk_slot;
  logic [5:0]  chunk_rows;
  logic [8:0]  chunk_heap;
  logic [1:0]  chunk_cause;
  logic [15:0] chunk_sequence;
  logic [1:0]  null_step;
  logic [2:0]  column;
  logic [1:0]  column_step;
  logic [2:0]  heap_word;
  logic [7:0]  credit_count;
  logic [15:0] sequence_number [8];
  logic [7:0]  sequence_clock;

  logic [7:0]  present;
  logic        any_present;
  logic [7:0]  present_above;
  logic        more_columns;
  logic [1:0]  column_code;
  logic [2:0]  first_column;
  logic [2:0]  next_column;
  logic        has_heap;
  logic [2:0]  heap_word_last;
  logic        credit_ok;
  logic        queue_blocked;
  logic        start;
  logic        issue;
  logic        column_done;
  drain_op_t   op;
  logic [5:0]  null_address;

  // Pipeline
  drain_op_t   stage_1;
  drain_op_t   stage_2;
  // The read flags and slot have done their work by the last stage.
  // verilator lint_off UNUSEDSIGNAL
  drain_op_t   stage_3;
  // verilator lint_on UNUSEDSIGNAL

  // Read data and build registers
  logic             lane_clock;
  logic             null_clock;
  logic             heap_clock;
  logic             build_clock;
  logic [511:0]     lane_words;
  logic [255:0]     null_words;
  logic [31:0][7:0] heap_words;
  logic [31:0]      build_row_mask;
  logic [4:0]       build_heap_bytes;

  // Schema
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      present[c] = width_codes[2*c+:2] != 2'd0;
    end
  end

  assign any_present    = present != 8'd0;
  assign present_above  = present & (8'hFE << column);
  assign more_columns   = present_above != 8'd0;
  assign first_column   = first_set(present);
  assign next_column    = first_set(present_above);
  assign has_heap       = chunk_heap != 9'd0;
  assign heap_word_last = 3'((chunk_heap - 9'd1) >> 5);
  assign credit_ok      = credit_count != 8'd0;
  assign queue_blocked  = open_dirty && open_slot == queue_slot && open_dest == queue_dest;

  // Operation issue
  always_comb begin
    op              = '0;
    op.slot         = chunk_slot;
    op.column_index = column;
    op.width_code   = column_code;
    start           = 1'b0;
    issue           = 1'b0;
    column_done     = 1'b0;
    null_address    = {chunk_slot, chunk_dest, null_step};
    heap_read_valid = 1'b0;
    case (phase)
      PHASE_IDLE: begin
        start        = queue_valid && !queue_blocked && credit_ok;
        issue        = start;
        op.valid     = 1'b1;
        op.emit      = 1'b1;
        op.header    = 1'b1;
        op.null_read = 1'b1;
        null_address = {queue_slot, queue_dest, 2'd0};
      end
      PHASE_NULLS: begin
        op.valid     = 1'b1;
        op.null_read = 1'b1;
        if (null_step == 2'd3) begin
          op.bitmap = 1'b1;
          op.emit   = 1'b1;
          op.last   = !any_present && !has_heap;
          issue     = credit_ok;
        end else begin
          issue = 1'b1;
        end
      end
      PHASE_COLUMNS: begin
        op.valid  = column_code != 2'd0;
        op.column = column_code != 2'd0;
        case (column_code)
          2'd3: begin
            op.lane_read  = !column_step[0];
            op.emit       = 1'b1;
            op.half       = column_step[0];
            op.read_index = column_step[1];
            column_done   = column_step == 2'd3;
          end
          2'd2: begin
            op.lane_read  = 1'b1;
            op.emit       = 1'b1;
            op.read_index = column_step[0];
            column_done   = column_step[0];
          end
          2'd1: begin
            op.lane_read  = 1'b1;
            op.emit       = column_step[0];
            op.half       = column_step[0];
            op.read_index = column_step[0];
            column_done   = column_step[0];
          end
          default: begin
            column_done = 1'b1;
          end
        endcase
        op.last = column_done && !more_columns && !has_heap;
        issue   = !op.emit || credit_ok;
      end
      PHASE_HEAP: begin
        heap_read_valid = credit_ok;
        op.valid        = 1'b1;
        op.emit         = 1'b1;
        op.heap_read    = 1'b1;
        op.heap_last    = heap_word == heap_word_last;
        op.last         = heap_word == heap_word_last;
        issue           = heap_read_grant;
      end
      default: begin
        issue = 1'b0;
      end
    endcase
  end

  assign queue_pop         = start;
  assign heap_read_slot    = chunk_slot;
  assign heap_read_address = {chunk_dest, heap_word};

  // Sequencer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase       <= PHASE_IDLE;
      null_step   <= 2'd0;
      column      <= 3'd0;
      column_code <= 2'd0;
      column_step <= 2'd0;
      heap_word   <= 3'd0;
    end else if (issue) begin
      case (phase)
        PHASE_IDLE: begin
          phase     <= PHASE_NULLS;
          null_step <= 2'd1;
        end
        PHASE_NULLS: begin
          null_step <= null_step + 2'd1;
          if (null_step == 2'd3) begin
            column_step <= 2'd0;
            heap_word   <= 3'd0;
            column      <= first_column;
            column_code <= width_codes[2*first_column+:2];
            if (any_present) begin
              phase <= PHASE_COLUMNS;
            end else if (has_heap) begin
              phase <= PHASE_HEAP;
            end else begin
              phase <= PHASE_IDLE;
            end
          end
        end
        PHASE_COLUMNS: begin
          if (column_done) begin
            column_step <= 2'd0;
            column      <= next_column;
            column_code <= width_codes[2*next_column+:2];
            if (more_columns) begin
              phase <= PHASE_COLUMNS;
            end else if (has_heap) begin
              phase <= PHASE_HEAP;
            end else begin
              phase <= PHASE_IDLE;
            end
          end else begin
            column_step <= column_step + 2'd1;
          end
        end
        default: begin
          heap_word <= heap_word + 3'd1;
          if (op.last) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // Chunk registers
  xchg_clock_gate u_chunk_gate (
      .clk         (clk),
      .enable      (start),
      .test_enable (scan_en),
      .gclk        (chunk_clock)
  );

  always_ff @(posedge chunk_clock) begin
    chunk_dest     <= queue_dest;
    chunk_slot     <= queue_slot;
    chunk_rows     <= queue_rows;
    chunk_heap     <= queue_heap;
    chunk_cause    <= queue_cause;
    chunk_sequence <= sequence_number[queue_dest];
  end

  // Sequence numbers
  for (genvar d = 0; d < 8; d++) begin : g_sequence
    xchg_clock_gate u_gate (
        .clk         (clk),
        .enable      ((start && queue_dest == 3'(d)) || !reset_n),
        .test_enable (scan_en),
        .gclk        (sequence_clock[d])
    );

    logic [15:0] count;

    always_ff @(posedge sequence_clock[d]) begin
      if (!reset_n) begin
        count <= 16'd0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign sequence_number[d] = count;
  end

  // Credits and slot release
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_count  <= 8'd9;
      release_valid <= 1'b0;
      release_dest  <= 3'd0;
      release_slot  <= 1'b0;
    end else begin
      credit_count  <= credit_count + 8'(credit_return) - 8'(issue && op.emit);
      release_valid <= issue && op.last;
      release_dest  <= chunk_dest;
      release_slot  <= chunk_slot;
    end
  end

  // Macro read registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_read_enable <= 2'b00;
      null_read_enable <= 1'b0;
    end else begin
      lane_read_enable <= {issue && op.lane_read && chunk_slot, issue && op.lane_read && !chunk_slot};
      null_read_enable <= issue && op.null_read;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && op.lane_read) begin
      lane_read_address <= {chunk_dest, column, op.read_index};
    end
    if (issue && op.null_read) begin
      null_read_address <= null_address;
    end
  end

  // Operation pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_1 <= '0;
      stage_2 <= '0;
      stage_3 <= '0;
    end else begin
      stage_1 <= issue ? op : '0;
      stage_2 <= stage_1;
      stage_3 <= stage_2;
    end
  end

  // Read data registers
  xchg_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (stage_2.lane_read),
      .test_enable (scan_en),
      .gclk        (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    for (int l = 0; l < 8; l++) begin
      lane_words[64*l+:64] <= stage_2.slot ? lane_read_data[128*l+64+:64] : lane_read_data[128*l+:64];
    end
  end

  xchg_clock_gate u_null_gate (
      .clk         (clk),
      .enable      (stage_2.null_read),
      .test_enable (scan_en),
      .gclk        (null_clock)
  );

  always_ff @(posedge null_clock) begin
    null_words <= {null_read_data, null_words[255:64]};
  end

  xchg_clock_gate u_heap_gate (
      .clk         (clk),
      .enable      (stage_2.heap_read),
      .test_enable (scan_en),
      .gclk        (heap_clock)
  );

  always_ff @(posedge heap_clock) begin
    heap_words <= stage_2.slot ? heap_read_data[511:256] : heap_read_data[255:0];
  end

  // Row count and heap count of the chunk being built
  xchg_clock_gate u_build_gate (
      .clk         (clk),
      .enable      (stage_3.header),
      .test_enable (scan_en),
      .gclk        (build_clock)
  );

  always_ff @(posedge build_clock) begin
    for (int r = 0; r < 32; r++) begin
      build_row_mask[r] <= 6'(r) < chunk_rows;
    end
    build_heap_bytes <= chunk_heap[4:0];
  end

  // Header beat
  logic [255:0] header_beat;

  always_comb begin
    header_beat          = '0;
    header_beat[2:0]     = chunk_dest;
    header_beat[31:16]   = chunk_sequence;
    header_beat[37:32]   = chunk_rows;
    header_beat[41:40]   = chunk_cause;
    header_beat[56:48]   = chunk_heap;
    for (int c = 0; c < 8; c++) begin
      header_beat[64+8*c+:8] = width_bytes(width_codes[2*c+:2]);
    end
    header_beat[135]     = var_enable;
    header_beat[130:128] = var_enable ? var_column : 3'd0;
  end

  // Bitmap beat
  logic [255:0] bitmap_beat;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int q = 0; q < 4; q++) begin
        for (int j = 0; j < 8; j++) begin
          bitmap_beat[32*c+8*q+j] = null_words[64*q+8*j+c] && build_row_mask[8*q+j] && present[c];
        end
      end
    end
  end

  // Column beat
  // The lane words are first narrowed to the column width, then rotated back
  // by the column index, so value j of the read belongs to row 16w + j (low
  // half) or 16w + 8 + j (high half).
  logic [7:0][31:0] lane_narrow;
  logic [7:0][31:0] unrotate_1;
  logic [7:0][31:0] unrotate_2;
  logic [7:0][31:0] values;
  logic [255:0]     value_bits;
  logic [15:0]      read_rows;
  logic [255:0]     wide_beat;
  logic [255:0]     narrow_beat;
  logic [255:0]     column_beat;
  logic [127:0]     byte_part;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      case (stage_3.width_code)
        2'd3:    lane_narrow[m] = stage_3.half ? lane_words[64*m+32+:32] : lane_words[64*m+:32];
        2'd2:    lane_narrow[m] = {lane_words[64*m+32+:16], lane_words[64*m+:16]};
        default: lane_narrow[m] = {16'd0, lane_words[64*m+32+:8], lane_words[64*m+:8]};
      endcase
    end
  end

  assign unrotate_1 = stage_3.column_index[0] ? {lane_narrow[0], lane_narrow[7:1]} : lane_narrow;
  assign unrotate_2 = stage_3.column_index[1] ? {unrotate_1[1:0], unrotate_1[7:2]} : unrotate_1;
  assign values     = stage_3.column_index[2] ? {unrotate_2[3:0], unrotate_2[7:4]} : unrotate_2;
  assign value_bits = values;
  assign read_rows  = stage_3.read_index ? build_row_mask[31:16] : build_row_mask[15:0];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      wide_beat[32*j+:32]       = value_bits[32*j+:32] & {32{stage_3.half ? read_rows[8+j] : read_rows[j]}};
      narrow_beat[16*j+:16]     = value_bits[32*j+:16] & {16{read_rows[j]}};
      narrow_beat[128+16*j+:16] = value_bits[32*j+16+:16] & {16{read_rows[8+j]}};
      byte_part[8*j+:8]         = value_bits[32*j+:8] & {8{read_rows[j]}};
      byte_part[64+8*j+:8]      = value_bits[32*j+8+:8] & {8{read_rows[8+j]}};
    end
  end

  assign column_beat = stage_3.width_code == 2'd3 ? wide_beat : narrow_beat;

  // Heap beat
  logic [255:0] heap_beat;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      if (stage_3.heap_last && build_heap_bytes != 5'd0 && 5'(b) >= build_heap_bytes) begin
        heap_beat[8*b+:8] = 8'd0;
      end else begin
        heap_beat[8*b+:8] = heap_words[b];
      end
    end
  end

  // Output register
  logic         byte_column;
  logic         load_low;
  logic         load_high;
  logic         low_clock;
  logic         high_clock;
  logic [127:0] low_data;
  logic [127:0] high_data;
  logic [127:0] drain_low;
  logic [127:0] drain_high;

  assign byte_column = stage_3.column && stage_3.width_code == 2'd1;
  assign load_low    = (stage_3.emit && !byte_column) || (byte_column && !stage_3.half);
  assign load_high   = stage_3.emit;

  always_comb begin
    if (stage_3.header) begin
      low_data  = header_beat[127:0];
      high_data = header_beat[255:128];
    end else if (stage_3.bitmap) begin
      low_data  = bitmap_beat[127:0];
      high_data = bitmap_beat[255:128];
    end else if (byte_column) begin
      low_data  = byte_part;
      high_data = byte_part;
    end else if (stage_3.column) begin
      low_data  = column_beat[127:0];
      high_data = column_beat[255:128];
    end else begin
      low_data  = heap_beat[127:0];
      high_data = heap_beat[255:128];
    end
  end

  xchg_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (load_low),
      .test_enable (scan_en),
      .gclk        (low_clock)
  );

  xchg_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (load_high),
      .test_enable (scan_en),
      .gclk        (high_clock)
  );

  always_ff @(posedge low_clock) begin
    drain_low <= low_data;
  end

  always_ff @(posedge high_clock) begin
    drain_high <= high_data;
  end

  assign drain_data = {drain_high, drain_low};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_valid <= 1'b0;
      drain_last  <= 1'b0;
      drain_bytes <= 6'd32;
    end else begin
      drain_valid <= stage_3.emit;
      drain_last  <= stage_3.emit && stage_3.last;
      if (stage_3.heap_last && build_heap_bytes != 5'd0) begin
        drain_bytes <= {1'b0, build_heap_bytes};
      end else begin
        drain_bytes <= 6'd32;
      end
    end
  end

  assign drain_idle = phase == PHASE_IDLE && !stage_1.valid && !stage_2.valid && !stage_3.valid && !drain_valid;

endmodule
