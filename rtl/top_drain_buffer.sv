// Drain input buffer of one slice with its credit return
module top_drain_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              drain_valid,
  input  logic [255:0]      drain_data,
  input  logic              drain_last,
  input  logic [5:0]        drain_bytes,
  output logic              drain_credit,

  input  logic              pop,
  output logic              nonempty,
  output logic              head_last,
  output logic [5:0]        head_bytes,
  output logic [7:0]        head_select,
  output logic [7:0][255:0] entry_data
);

  // The slice starts with exactly this many drain credits.
  localparam int DEPTH = 8;

  logic [DEPTH-1:0][262:0] entry;
  logic [2:0]              write_index;
  logic [2:0]              read_index;
  logic [3:0]              count;

  // Pointers and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index  <= 3'd0;
      read_index   <= 3'd0;
      count        <= 4'd0;
      drain_credit <= 1'b0;
    end else begin
      if (drain_valid) begin
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index + 3'd1;
      end
      count        <= count + {3'd0, drain_valid} - {3'd0, pop};
      drain_credit <= pop;
    end
  end

  // The slice sends only against a credit, so a beat never finds the buffer full.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(drain_valid && (count == 4'(DEPTH))));
    end
  end

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic entry_clk;

    xchg_clock_gate u_gate_entry (
      .clk(clk), .enable(drain_valid & (write_index == 3'(i))), .test_enable(scan_en),
      .gclk(entry_clk)
    );

    logic [262:0] word;

    always_ff @(posedge entry_clk) begin
      word <= {drain_bytes, drain_last, drain_data};
    end

    assign entry[i] = word;
  end

  // The merge takes the data of a popped entry one cycle after the pop. The entry cannot be
  // written again in that cycle because its credit has not yet reached the slice.
  assign nonempty    = (count != 4'd0);
  assign head_last   = entry[read_index][256];
  assign head_bytes  = entry[read_index][262:257];
  assign head_select = 8'd1 << read_index;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_data[i] = entry[i][255:0];
    end
  end

endmodule
