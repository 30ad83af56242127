// Fault case: the merge's writer predicts the reader's bank whenever the head region holds an
// unread beat in this cycle, also when the reader takes the last one now and cannot read next
// cycle (the merge before the mend of its prediction)
// Merge of the four drain streams through the ping-pong buffer.
// Slice k owns a circular region of 128 beats, and beat index i of it lives in bank i[0] at
// word {k, i[6:1]}, so consecutive beats of a packet alternate banks. Each cycle the writer
// picks one drain buffer, the head packet's slice first while that packet is incomplete, and
// the beat reaches the macro two cycles later. The reader takes the next written beat of the
// packet at the head of the order queue from the bank that the write leaves free. Read data
// stays on the macro outputs until egress takes it, so a bank is not read again before its
// previous beat has left.
module top_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [3:0]        drain_valid,
  input  logic [3:0][255:0] drain_data,
  input  logic [3:0]        drain_last,
  input  logic [3:0][5:0]   drain_bytes,
  output logic [3:0]        drain_credit,

  output logic [1:0]        bank_en,
  output logic [1:0]        bank_wr_en,
  output logic [1:0][7:0]   bank_addr,
  output logic [255:0]      bank_wr_data,

  output logic              land_valid,
  output logic              land_bank,
  output logic              land_last,
  output logic [5:0]        land_bytes,
  output logic              land_first,
  input  logic              land_ready,

  output logic              empty
);

  localparam int ORDER_DEPTH = 8;
  localparam int END_DEPTH   = 4;

  // Drain buffers
  logic [3:0]        nonempty;
  logic [3:0]        head_last;
  logic [3:0][5:0]   head_bytes;
  logic [3:0][7:0]   entry_select;
  logic [3:0][7:0][255:0] entry_data;
  logic [3:0]        grant;

  for (genvar k = 0; k < 4; k++) begin : gen_buffer
    top_drain_buffer u_buffer (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .drain_valid  (drain_valid[k]),
      .drain_data   (drain_data[k]),
      .drain_last   (drain_last[k]),
      .drain_bytes  (drain_bytes[k]),
      .drain_credit (drain_credit[k]),
      .pop          (grant[k]),
      .nonempty     (nonempty[k]),
      .head_last    (head_last[k]),
      .head_bytes   (head_bytes[k]),
      .head_select  (entry_select[k]),
      .entry_data   (entry_data[k])
    );
  end

  // Region pointers and queues
  logic [3:0][6:0]                 write_ptr;
  logic [3:0][6:0]                 read_ptr;
  logic [3:0][6:0]                 read_ptr_next;
  logic [3:0][7:0]                 stored;
  logic [3:0][7:0]                 unread;
  logic [3:0]                      has_unread;
  logic [3:0]                      last_here;
  logic [3:0]                      packet_start;
  logic [3:0][END_DEPTH-1:0][12:0] end_entry;
  logic [3:0][1:0]                 end_write;
  logic [3:0][1:0]                 end_read;
  logic [3:0][2:0]                 end_count;
  logic [ORDER_DEPTH-1:0][1:0]     order_slice;
  logic [2:0]                      order_write;
  logic [2:0]                      order_read;
  logic [3:0]                      order_count;
  logic [1:0]                      head;
  logic [3:0]                      head_select;
  logic                            order_valid;

  // Write stage
  logic       write_valid;
  logic [1:0] write_slice_q;
  logic       write_bank_q;
  logic [7:0] write_word;
  logic       write_first;
  logic [3:0][7:0] data_select;

  // Read in flight and held read data
  logic            reader_first;
  logic            pending_valid;
  logic            pending_bank;
  logic            pending_last;
  logic [5:0]      pending_bytes;
  logic            pending_first;
  logic [1:0]      land_hold;
  logic            land_head;
  logic [1:0][7:0] land_meta;

  // Reader
  logic        order_full;
  logic [6:0]  head_read_ptr;
  logic        beat_written;
  logic        read_bank;
  logic [5:0]  head_end_bytes;
  logic        read_last;
  logic        read_go;

  assign order_full     = (order_count == 4'(ORDER_DEPTH));
  assign head_read_ptr  = read_ptr[head];
  assign beat_written   = order_valid & has_unread[head];
  assign read_bank      = head_read_ptr[0];
  assign head_end_bytes = end_entry[head][end_read[head]][5:0];
  assign read_last      = last_here[head];

  // A bank may be read when the write stage does not use it and its output will be free at
  // the next edge: nothing in flight to it, and its held beat is either absent or the oldest
  // one and taken by egress now. The test is made for every slice and then selected by the
  // one-hot head, which keeps the head multiplexer out of the per-slice updates.
  logic [1:0] bank_open;
  logic [3:0] beat_read;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_open[b] = ~(write_valid & (write_bank_q == 1'(b)))
                   & ~(pending_valid & (pending_bank == 1'(b)))
                   & (~land_hold[b] | ((land_head == 1'(b)) & land_ready));
    end
    for (int k = 0; k < 4; k++) begin
      beat_read[k] = order_valid & head_select[k] & has_unread[k] & bank_open[read_ptr[k][0]];
    end
  end

  assign read_go = |beat_read;

  // Writer
  // The writer keeps off the bank that the reader is expected to want in the cycle of the
  // write, predicted one cycle ahead for a reader that keeps reading. This only saves read
  // cycles, because the reader itself gives way to the write stage.
  logic [3:0] candidate;
  logic       avoid_valid;
  logic       avoid_bank;
  logic       head_priority;
  logic [3:0] round_robin;
  logic [3:0] upper;
  logic [1:0] write_slice;
  logic       write_any;

  // No bank is kept free while the bank that the reader wants holds a beat that egress does
  // not take, because the reader cannot move before egress does.
  logic reader_held;

  assign reader_held = land_hold[read_bank] & ~land_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avoid_valid <= 1'b0;
      avoid_bank  <= 1'b0;
    end else begin
      avoid_valid <= beat_written & ~reader_held;
      avoid_bank  <= ~(read_bank ^ read_go);
    end
  end

  // A full end queue holds back every beat of its slice, not only a last one, which keeps the
  // packet end flag out of the candidate logic.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      candidate[k] = nonempty[k]
                   & ~stored[k][7]
                   & ~(avoid_valid & (write_ptr[k][0] == avoid_bank))
                   & ~(packet_start[k] & order_full)
                   & ~end_count[k][2];
    end
  end

  logic [3:0] end_nonempty;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      end_nonempty[k] = (end_count[k] != 3'd0);
    end
  end

  assign head_priority = order_valid & (|(head_select & candidate & ~end_nonempty));

  // Round robin: the lowest candidate above the last grant, else the lowest candidate
  always_comb begin
    upper       = candidate & round_robin;
    if (head_priority) begin
      grant = head_select;
    end else if (upper != 4'd0) begin
      grant = upper & ~(upper - 4'd1);
    end else begin
      grant = candidate & ~(candidate - 4'd1);
    end
    write_any   = (candidate != 4'd0);
    write_slice = {grant[3] | grant[2], grant[3] | grant[1]};
  end

  // Pointer and queue update
  logic       order_push;
  logic       order_pop;
  logic [3:0] beat_stored;

  assign order_push  = write_any & packet_start[write_slice];
  assign order_pop   = read_go & read_last;
  assign beat_stored = write_valid ? (4'd1 << write_slice_q) : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr    <= '0;
      read_ptr     <= '0;
      read_ptr_next <= {4{7'd1}};
      stored       <= '0;
      unread       <= '0;
      has_unread   <= 4'd0;
      packet_start <= 4'b1111;
      end_write    <= '0;
      end_read     <= '0;
      end_count    <= '0;
      order_write  <= 3'd0;
      order_read   <= 3'd0;
      order_count  <= 4'd0;
      order_valid  <= 1'b0;
      head         <= 2'd0;
      head_select  <= 4'b0001;
      round_robin  <= 4'b1111;
      reader_first <= 1'b1;
    end else begin
      for (int k = 0; k < 4; k++) begin
        logic end_push;
        logic end_pop;
        end_push = grant[k] & head_last[k];
        end_pop  = order_pop & (head == 2'(k));
        if (grant[k]) begin
          write_ptr[k]    <= write_ptr[k] + 7'd1;
          packet_start[k] <= head_last[k];
        end
        if (beat_read[k]) begin
          read_ptr[k]      <= read_ptr_next[k];
          read_ptr_next[k] <= read_ptr_next[k] + 7'd1;
        end

        // stored counts region slots from the grant, unread counts beats the macro holds
        if (grant[k] & ~beat_read[k]) begin
          stored[k] <= stored[k] + 8'd1;
        end else if (beat_read[k] & ~grant[k]) begin
          stored[k] <= stored[k] - 8'd1;
        end
        if (beat_stored[k] & ~beat_read[k]) begin
          unread[k]     <= unread[k] + 8'd1;
          has_unread[k] <= 1'b1;
        end else if (beat_read[k] & ~beat_stored[k]) begin
          unread[k]     <= unread[k] - 8'd1;
          has_unread[k] <= (unread[k] != 8'd1);
        end

        if (end_push) begin
          end_write[k] <= end_write[k] + 2'd1;
        end
        if (end_pop) begin
          end_read[k] <= end_read[k] + 2'd1;
        end
        if (end_push & ~end_pop) begin
          end_count[k] <= end_count[k] + 3'd1;
        end else if (end_pop & ~end_push) begin
          end_count[k] <= end_count[k] - 3'd1;
        end
      end

      if (order_push) begin
        order_write <= order_write + 3'd1;
      end
      if (order_pop) begin
        order_read <= order_read + 3'd1;
      end
      if (order_push & ~order_pop) begin
        order_count <= order_count + 4'd1;
        order_valid <= 1'b1;
      end else if (order_pop & ~order_push) begin
        order_count <= order_count - 4'd1;
        order_valid <= (order_count != 4'd1);
      end
      if ((order_count == 4'd0) | ((order_count == 4'd1) & order_pop)) begin
        head        <= write_slice;
        head_select <= 4'd1 << write_slice;
      end else if (order_pop) begin
        head        <= order_slice[order_read + 3'd1];
        head_select <= 4'd1 << order_slice[order_read + 3'd1];
      end

      if (write_any) begin
        round_robin <= ~((grant << 1) - 4'd1);
      end
      if (read_go) begin
        reader_first <= read_last;
      end
    end
  end

  // Last-beat flags
  // last_here[k] says that the next beat to read in region k ends a packet. It is compared
  // ahead against both possible read pointers, so that the read decision only selects.
  logic [3:0] last_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [6:0] current_index;
      logic [6:0] second_index;
      logic       match_current;
      logic       match_second;
      logic       match_new;
      logic       end_pop;
      current_index = end_entry[k][end_read[k]][12:6];
      second_index  = end_entry[k][end_read[k] + 2'd1][12:6];
      match_current = beat_read[k] ? (current_index == read_ptr_next[k]) : (current_index == read_ptr[k]);
      match_second  = beat_read[k] ? (second_index == read_ptr_next[k]) : (second_index == read_ptr[k]);
      match_new     = beat_read[k] ? (write_ptr[k] == read_ptr_next[k]) : (write_ptr[k] == read_ptr[k]);
      end_pop       = order_pop & (head == 2'(k));
      if (end_pop) begin
        if (end_count[k] >= 3'd2) begin
          last_next[k] = match_second;
        end else begin
          last_next[k] = grant[k] & head_last[k] & match_new;
        end
      end else if (end_count[k] != 3'd0) begin
        last_next[k] = match_current;
      end else begin
        last_next[k] = grant[k] & head_last[k] & match_new;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_here <= 4'd0;
    end else begin
      last_here <= last_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (grant[k] & head_last[k]) begin
        end_entry[k][end_write[k]] <= {write_ptr[k], head_bytes[k]};
      end
    end
    if (order_push) begin
      order_slice[order_write] <= write_slice;
    end
  end

  // Write stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_slice_q <= 2'd0;
      write_bank_q  <= 1'b0;
      write_word    <= 8'd0;
      write_first   <= 1'b0;
      data_select   <= '0;
    end else begin
      write_valid <= write_any;
      for (int k = 0; k < 4; k++) begin
        data_select[k] <= grant[k] ? entry_select[k] : 8'd0;
      end
      if (write_any) begin
        write_slice_q <= write_slice;
        write_bank_q  <= write_ptr[write_slice][0];
        write_word    <= {write_slice, write_ptr[write_slice][6:1]};
        write_first   <= packet_start[write_slice];
      end
    end
  end

  // Macro access registers
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_en    <= 2'b00;
      bank_wr_en <= 2'b00;
      bank_addr  <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        logic write_here;
        write_here    = write_valid & (write_bank_q == 1'(b));
        bank_en[b]    <= write_here | (read_go & (read_bank == 1'(b)));
        bank_wr_en[b] <= write_here;
        bank_addr[b]  <= write_here ? write_word : {head, head_read_ptr[6:1]};
      end
    end
  end

  xchg_clock_gate u_gate_write_data (
    .clk(clk), .enable(write_valid), .test_enable(scan_en), .gclk(data_clk)
  );

  // The popped entry is picked by a registered one-hot select, which keeps the wide data
  // multiplexer one AND-OR deep behind flip-flops.
  logic [255:0] popped;

  always_comb begin
    popped = 256'd0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i++) begin
        popped = popped | (entry_data[k][i] & {256{data_select[k][i]}});
      end
    end
  end

  // A slice knows only its local destination, so the header gets the slice index in byte 0
  // bits 4:3 here.
  always_ff @(posedge data_clk) begin
    bank_wr_data <= popped;
    if (write_first) begin
      bank_wr_data[4:3] <= write_slice_q;
    end
  end

  // Reads in flight and held read data
  logic land_pop;
  logic land_left;

  assign land_valid = land_hold[land_head];
  assign land_bank  = land_head;
  assign land_last  = land_meta[land_head][7];
  assign land_bytes = land_meta[land_head][6:1];
  assign land_first = land_meta[land_head][0];
  assign land_pop   = land_valid & land_ready;
  assign land_left  = (land_hold[0] & land_hold[1]) & land_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_bank  <= 1'b0;
      pending_last  <= 1'b0;
      pending_bytes <= 6'd0;
      pending_first <= 1'b0;
      land_hold     <= 2'b00;
      land_head     <= 1'b0;
      land_meta     <= '0;
    end else begin
      pending_valid <= read_go;
      if (read_go) begin
        pending_bank  <= read_bank;
        pending_last  <= read_last;
        pending_bytes <= head_end_bytes;
        pending_first <= reader_first;
      end
      if (land_pop) begin
        land_hold[land_head] <= 1'b0;
      end
      if (pending_valid) begin
        land_hold[pending_bank] <= 1'b1;
        land_meta[pending_bank] <= {pending_last, pending_bytes, pending_first};
      end
      if (land_left) begin
        land_head <= ~land_head;
      end else if (pending_valid & ~(land_hold[~pending_bank] & ~land_pop)) begin
        land_head <= pending_bank;
      end
    end
  end

  // Empty when nothing is buffered, stored or in flight
  assign empty = ~(|nonempty) & ~write_valid & ~(|stored) & ~pending_valid & ~(|land_hold)
               & ~order_valid;

endmodule
