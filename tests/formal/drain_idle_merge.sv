// The merge and its four drain buffers, with the drain ports driven from free registers
module drain_idle_merge #(
  parameter bit FREE = 1'b0
) (
  (* gclk *) input logic global_clock,
  input logic [33:0] free_inputs
);

  // core clock, one edge per step
  logic clk = 1'b0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
  end

  // The data bits reach no flag of the merge, so they are held at 0.
  logic            rst_n;
  logic [3:0]      drain_valid;
  logic [3:0]      drain_last;
  logic [3:0][5:0] drain_bytes;
  logic            land_ready;

  always_ff @(posedge clk) begin
    {rst_n, drain_valid, drain_last, drain_bytes, land_ready} <= free_inputs;
  end

  logic empty;

  top_merge u_merge (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .drain_valid  (drain_valid),
    .drain_data   ('0),
    .drain_last   (drain_last),
    .drain_bytes  (drain_bytes),
    .drain_credit (),
    .bank_en      (),
    .bank_wr_en   (),
    .bank_addr    (),
    .bank_wr_data (),
    .land_valid   (),
    .land_bank    (),
    .land_last    (),
    .land_bytes   (),
    .land_first   (),
    .land_ready   (land_ready),
    .empty        (empty)
  );

  // Open packets
  // A slice has a packet open from a beat without drain_last until a beat with it.
  logic [3:0] open;
  logic       started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open    <= 4'd0;
      started <= 1'b1;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (drain_valid[k]) begin
          open[k] <= !drain_last[k];
        end
      end
    end
  end

  // Packets in the order queue
  logic [4:0] packets;

  always_comb begin
    packets = 5'd0;
    for (int k = 0; k < 4; k++) begin
      packets = packets + 5'(u_merge.end_count[k]) + 5'(!u_merge.packet_start[k]);
    end
  end

  always_comb begin
    if (started) begin
      assert (u_merge.head_select == 4'd1 << u_merge.head);
      assert (u_merge.order_count <= 4'd8);
      assert (u_merge.order_valid == (u_merge.order_count != 4'd0));
      assert (5'(u_merge.order_count) == packets);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic [3:0] count;
    logic [2:0] write_index;
    logic [2:0] read_index;
    logic       newest_last;

    assign count       = u_merge.gen_buffer[k].u_buffer.count;
    assign write_index = u_merge.gen_buffer[k].u_buffer.write_index;
    assign read_index  = u_merge.gen_buffer[k].u_buffer.read_index;
    assign newest_last = u_merge.gen_buffer[k].u_buffer.entry[write_index - 3'd1][256];

    // The slice sends a beat only against a credit, as the credit part proves.
    always_comb begin
      if (rst_n) begin
        assume (!(drain_valid[k] && count == 4'd8));
      end
    end

    always_comb begin
      if (started && FREE) begin
        assert (!open[k] || u_merge.order_valid);
      end
      if (started && !FREE) begin
        assert (!open[k] || !empty);
        assert (count <= 4'd8);
        assert (write_index - read_index == count[2:0]);
        assert (count != 4'd0 || open[k] == !u_merge.packet_start[k]);
        assert (count == 4'd0 || newest_last == !open[k]);
        assert (u_merge.end_count[k] <= 3'd4);
        assert (!u_merge.last_here[k] || u_merge.end_count[k] != 3'd0);
      end
    end
  end

endmodule
