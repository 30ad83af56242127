// Fault case: ingress whose head and skid clock gate enables take s_axis_tvalid
module top_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tuser,

  input  logic         var_en,

  input  logic         run,
  input  logic         hold,
  input  logic         apply,
  input  logic         closed,
  output logic         drained,
  output logic         config_waiting,
  output logic [223:0] head_row,

  input  logic         advance,
  output logic         d_load,
  output logic         d_valid,
  output logic         d_heap,
  output logic [7:0]   d_null,
  output logic [8:0]   d_len,
  output logic         d_last,
  output logic [255:0] d_data,

  output logic [15:0]  drop_count
);

  // Port registers with skid
  logic         ready_q;
  logic         block_q;
  logic         head_valid;
  logic         head_user;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [255:0] head_data;
  logic         skid_user;
  logic         accept;
  logic         take;
  logic         head_free;
  logic         head_load;
  logic         skid_load;
  logic         skid_valid_next;
  logic         block_next;
  logic         head_clk;
  logic         skid_clk;

  logic         port_first;
  logic         port_owed_one;
  logic         port_first_next;
  logic         port_shut;

  assign accept          = s_axis_tvalid & ready_q;
  assign head_free       = ~head_valid | take;
  assign skid_valid_next = ~head_free & (skid_valid | accept);
  assign head_load       = head_free & (skid_valid | accept);
  assign skid_load       = ~head_free & accept;

  // A beat with tuser set closes the port until the decode has seen it, so that nothing is
  // accepted behind a configuration packet. On a heap beat this costs one or two cycles.
  assign block_next = (block_q & ~(take & head_user)) | (accept & s_axis_tuser);

  // While BIST holds, the port shuts at the next packet boundary and stays shut until the hold
  // falls. The length of a first beat is not looked at here, so the port also shuts for one
  // cycle behind a row header that announces heap beats, and opens again for them.
  assign port_first_next = accept ? (port_first | port_owed_one) : port_first;
  assign port_shut       = hold & port_first_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      block_q    <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q    <= ~skid_valid_next & ~block_next & ~closed & ~port_shut;
      block_q    <= block_next;
      skid_valid <= skid_valid_next;
      if (head_free) begin
        head_valid <= skid_valid | accept;
      end
    end
  end

  // Heap beats owed at the port
  logic [11:0] port_owed;
  logic [11:0] port_owed_next;
  logic [15:0] port_length;

  assign port_length = s_axis_tdata[247:232];

  always_comb begin
    port_owed_next = port_owed;
    if (accept) begin
      if (port_first) begin
        port_owed_next = s_axis_tuser ? 12'd0 : ({1'b0, port_length[15:5]} + {11'd0, |port_length[4:0]});
      end else begin
        port_owed_next = port_owed - 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_owed     <= 12'd0;
      port_first    <= 1'b1;
      port_owed_one <= 1'b0;
    end else begin
      port_owed     <= port_owed_next;
      port_first    <= (port_owed_next == 12'd0);
      port_owed_one <= (port_owed_next == 12'd1);
    end
  end

  // Every beat that the port took before it shut has left the head and skid registers.
  assign drained = hold & ~ready_q & port_first & ~head_valid & ~skid_valid;

  xchg_clock_gate u_gate_head (.clk(clk), .enable(head_load), .test_enable(scan_en), .gclk(head_clk));
  xchg_clock_gate u_gate_skid (.clk(clk), .enable(skid_load), .test_enable(scan_en), .gclk(skid_clk));

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : s_axis_tdata;
    head_user <= skid_valid ? skid_user : s_axis_tuser;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= s_axis_tdata;
    skid_user <= s_axis_tuser;
  end

  assign s_axis_tready = ready_q;
  assign head_row      = head_data[223:0];

  // Beat kind decode
  logic [11:0] heap_owed;
  logic        drop_row;
  logic        first;
  logic [15:0] length;
  logic [11:0] beats;
  logic        bad_length;
  logic        forward;

  assign length     = head_data[247:232];
  assign beats      = {1'b0, length[15:5]} + {11'd0, |length[4:0]};
  assign bad_length = var_en ? (length > 16'd256) : (length != 16'd0);

  assign take    = head_valid & (apply | (run & advance & ~(first & head_user)));
  assign forward = take & ~apply & (first ? ~bad_length : ~drop_row);

  assign config_waiting = head_valid & head_user & first;

  // first is kept as a flag beside the heap beat count, so no count compare sits in front
  // of the take decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      heap_owed <= 12'd0;
      first     <= 1'b1;
      drop_row  <= 1'b0;
    end else if (take & ~apply) begin
      if (first) begin
        heap_owed <= beats;
        first     <= (beats == 12'd0);
        drop_row  <= bad_length;
      end else begin
        heap_owed <= heap_owed - 12'd1;
        first     <= (heap_owed == 12'd1);
      end
    end
  end

  // Dropped-row count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (apply) begin
      drop_count <= 16'd0;
    end else if (take & first & bad_length & (drop_count != 16'hFFFF)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // Decode stage register
  logic d_clk;

  assign d_load = advance & forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_heap  <= 1'b0;
      d_last  <= 1'b0;
      d_null  <= 8'd0;
      d_len   <= 9'd0;
    end else begin
      if (advance) begin
        d_valid <= forward;
      end
      if (d_load) begin
        d_heap <= ~first;
        d_last <= first ? (beats == 12'd0) : (heap_owed == 12'd1);
        d_null <= head_data[231:224];
        d_len  <= length[8:0];
      end
    end
  end

  xchg_clock_gate u_gate_decode (.clk(clk), .enable(d_load), .test_enable(scan_en), .gclk(d_clk));

  always_ff @(posedge d_clk) begin
    d_data <= head_data;
  end

endmodule
