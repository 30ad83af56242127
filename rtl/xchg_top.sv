// Hitchhiker-XCHG exchange sender, top level
module xchg_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [31:0]  m_axis_tkeep,
  output logic [4:0]   m_axis_tdest,
  output logic         m_axis_tuser,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  output logic         tap_tdo_en,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

  // Core clock and reset
  logic core_clk;
  logic core_rst_n;

  xchg_occ u_occ (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .core_clk  (core_clk)
  );

  xchg_reset_sync u_reset_sync (
    .clk         (core_clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_rst_n)
  );

  // TAP and BIST controller
  logic        bist_req;
  logic        bist_ack;
  logic        bist_status_done;
  logic [72:0] bist_status;
  logic        bist_hold;
  logic        bist_granted;
  logic        bist_start;
  logic [4:0]  engine_done;
  logic [4:0]  engine_fail;
  logic [24:0] engine_macro;
  logic [39:0] engine_addr;

  xchg_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tap_tms),
    .tdi              (tap_tdi),
    .tdo              (tap_tdo),
    .tdo_en           (tap_tdo_en),
    .test_mode        (test_mode),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .bist_req         (bist_req),
    .bist_ack         (bist_ack),
    .bist_status_done (bist_status_done),
    .bist_status      (bist_status)
  );

  xchg_bist_ctrl u_bist_ctrl (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .bist_req         (bist_req),
    .bist_ack         (bist_ack),
    .bist_hold        (bist_hold),
    .bist_granted     (bist_granted),
    .bist_start       (bist_start),
    .engine_done      (engine_done),
    .engine_fail      (engine_fail),
    .engine_macro     (engine_macro),
    .engine_addr      (engine_addr),
    .bist_status_done (bist_status_done),
    .bist_status      (bist_status)
  );

  // Configuration
  logic [15:0]      cfg_width;
  logic             cfg_var_en;
  logic [2:0]       cfg_var_col;
  logic [5:0]       cfg_row_limit;
  logic [8:0]       cfg_heap_limit;
  logic             cfg_flush;
  logic [3:0]       cfg_idle;
  logic [7:0][4:0]  column_offset;
  logic [31:0]      lane_bytes;
  logic [27:0]      key_bytes;
  logic [31:0][4:0] dest_map;
  logic [23:0]      ack_fields;
  logic             apply;
  logic             closed;
  logic             run;

  // Row pipeline
  logic         ingress_ready;
  logic         ingress_drained;
  logic         config_waiting;
  logic [223:0] head_row;
  logic         advance;
  logic         d_load;
  logic         d_valid;
  logic         d_heap;
  logic [7:0]   d_null;
  logic [8:0]   d_len;
  logic         d_last;
  logic [255:0] d_data;
  logic [15:0]  drop_count;
  logic         h_load;
  logic         h_valid;
  logic         h_heap;
  logic [7:0]   h_null;
  logic [8:0]   h_len;
  logic         h_last;
  logic [255:0] h_data;
  logic [4:0]   h_dest;

  top_ingress u_ingress (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (ingress_ready),
    .s_axis_tuser   (s_axis_tuser),
    .var_en         (cfg_var_en),
    .run            (run),
    .hold           (bist_hold),
    .apply          (apply),
    .closed         (closed),
    .drained        (ingress_drained),
    .config_waiting (config_waiting),
    .head_row       (head_row),
    .advance        (advance),
    .d_load         (d_load),
    .d_valid        (d_valid),
    .d_heap         (d_heap),
    .d_null         (d_null),
    .d_len          (d_len),
    .d_last         (d_last),
    .d_data         (d_data),
    .drop_count     (drop_count)
  );

  top_config u_config (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat           (head_row[191:0]),
    .apply          (apply),
    .cfg_width      (cfg_width),
    .cfg_var_en     (cfg_var_en),
    .cfg_var_col    (cfg_var_col),
    .cfg_row_limit  (cfg_row_limit),
    .cfg_heap_limit (cfg_heap_limit),
    .offset         (column_offset),
    .lane_bytes     (lane_bytes),
    .key_bytes      (key_bytes),
    .map            (dest_map),
    .ack_fields     (ack_fields)
  );

  top_hash u_hash (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .row_bytes    (head_row),
    .key_bytes    (key_bytes),
    .stage_a_load (d_load),
    .stage_b_load (h_load),
    .heap         (d_heap),
    .map          (dest_map),
    .dest         (h_dest)
  );

  top_crossbar u_crossbar (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .offset     (column_offset),
    .lane_bytes (lane_bytes),
    .advance    (advance),
    .d_valid    (d_valid),
    .d_heap     (d_heap),
    .d_null     (d_null),
    .d_len      (d_len),
    .d_last     (d_last),
    .d_data     (d_data),
    .h_load     (h_load),
    .h_valid    (h_valid),
    .h_heap     (h_heap),
    .h_null     (h_null),
    .h_len      (h_len),
    .h_last     (h_last),
    .h_data     (h_data)
  );

  // Slice links
  logic [3:0]        link_ready;
  logic [3:0]        row_valid;
  logic [3:0]        row_heap;
  logic [3:0][2:0]   row_dest;
  logic [3:0][7:0]   row_null;
  logic [3:0][8:0]   row_len;
  logic [3:0]        row_last;
  logic [3:0][255:0] row_data;
  logic [3:0]        row_credit;
  logic              pipeline_empty;

  assign advance        = ~(h_valid & ~link_ready[h_dest[4:3]]);
  assign pipeline_empty = ~d_valid & ~h_valid & ~(|row_valid);

  for (genvar k = 0; k < 4; k++) begin : gen_link
    top_link u_link (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .h_valid    (h_valid),
      .select     (h_dest[4:3] == 2'(k)),
      .h_heap     (h_heap),
      .h_dest     (h_dest[2:0]),
      .h_null     (h_null),
      .h_len      (h_len),
      .h_last     (h_last),
      .h_data     (h_data),
      .ready      (link_ready[k]),
      .row_valid  (row_valid[k]),
      .row_heap   (row_heap[k]),
      .row_dest   (row_dest[k]),
      .row_null   (row_null[k]),
      .row_len    (row_len[k]),
      .row_last   (row_last[k]),
      .row_data   (row_data[k]),
      .row_credit (row_credit[k])
    );
  end

  // Slices
  logic [3:0]        drain_valid;
  logic [3:0][255:0] drain_data;
  logic [3:0]        drain_last;
  logic [3:0][5:0]   drain_bytes;
  logic [3:0]        drain_credit;
  logic [3:0]        slice_bist_done;
  logic [3:0]        slice_bist_fail;
  logic [3:0][4:0]   slice_fail_macro;
  logic [3:0][7:0]   slice_fail_addr;

  // Slice scan outputs stay open until the chains are stitched after synthesis.
  /* verilator lint_off PINCONNECTEMPTY */
  xchg_slice u_slice0 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .row_valid       (row_valid[0]),
    .row_heap        (row_heap[0]),
    .row_dest        (row_dest[0]),
    .row_null        (row_null[0]),
    .row_len         (row_len[0]),
    .row_last        (row_last[0]),
    .row_data        (row_data[0]),
    .row_credit      (row_credit[0]),
    .drain_valid     (drain_valid[0]),
    .drain_data      (drain_data[0]),
    .drain_last      (drain_last[0]),
    .drain_bytes     (drain_bytes[0]),
    .drain_credit    (drain_credit[0]),
    .cfg_width       (cfg_width),
    .cfg_var_en      (cfg_var_en),
    .cfg_var_col     (cfg_var_col),
    .cfg_row_limit   (cfg_row_limit),
    .cfg_heap_limit  (cfg_heap_limit),
    .cfg_flush       (cfg_flush),
    .cfg_idle        (cfg_idle[0]),
    .bist_start      (bist_start),
    .bist_done       (slice_bist_done[0]),
    .bist_fail       (slice_bist_fail[0]),
    .bist_fail_macro (slice_fail_macro[0]),
    .bist_fail_addr  (slice_fail_addr[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:0]),
    .scan_out        ()
  );

  xchg_slice u_slice1 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .row_valid       (row_valid[1]),
    .row_heap        (row_heap[1]),
    .row_dest        (row_dest[1]),
    .row_null        (row_null[1]),
    .row_len         (row_len[1]),
    .row_last        (row_last[1]),
    .row_data        (row_data[1]),
    .row_credit      (row_credit[1]),
    .drain_valid     (drain_valid[1]),
    .drain_data      (drain_data[1]),
    .drain_last      (drain_last[1]),
    .drain_bytes     (drain_bytes[1]),
    .drain_credit    (drain_credit[1]),
    .cfg_width       (cfg_width),
    .cfg_var_en      (cfg_var_en),
    .cfg_var_col     (cfg_var_col),
    .cfg_row_limit   (cfg_row_limit),
    .cfg_heap_limit  (cfg_heap_limit),
    .cfg_flush       (cfg_flush),
    .cfg_idle        (cfg_idle[1]),
    .bist_start      (bist_start),
    .bist_done       (slice_bist_done[1]),
    .bist_fail       (slice_bist_fail[1]),
    .bist_fail_macro (slice_fail_macro[1]),
    .bist_fail_addr  (slice_fail_addr[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:10]),
    .scan_out        ()
  );

  xchg_slice u_slice2 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .row_valid       (row_valid[2]),
    .row_heap        (row_heap[2]),
    .row_dest        (row_dest[2]),
    .row_null        (row_null[2]),
    .row_len         (row_len[2]),
    .row_last        (row_last[2]),
    .row_data        (row_data[2]),
    .row_credit      (row_credit[2]),
    .drain_valid     (drain_valid[2]),
    .drain_data      (drain_data[2]),
    .drain_last      (drain_last[2]),
    .drain_bytes     (drain_bytes[2]),
    .drain_credit    (drain_credit[2]),
    .cfg_width       (cfg_width),
    .cfg_var_en      (cfg_var_en),
    .cfg_var_col     (cfg_var_col),
    .cfg_row_limit   (cfg_row_limit),
    .cfg_heap_limit  (cfg_heap_limit),
    .cfg_flush       (cfg_flush),
    .cfg_idle        (cfg_idle[2]),
    .bist_start      (bist_start),
    .bist_done       (slice_bist_done[2]),
    .bist_fail       (slice_bist_fail[2]),
    .bist_fail_macro (slice_fail_macro[2]),
    .bist_fail_addr  (slice_fail_addr[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[29:20]),
    .scan_out        ()
  );

  xchg_slice u_slice3 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .row_valid       (row_valid[3]),
    .row_heap        (row_heap[3]),
    .row_dest        (row_dest[3]),
    .row_null        (row_null[3]),
    .row_len         (row_len[3]),
    .row_last        (row_last[3]),
    .row_data        (row_data[3]),
    .row_credit      (row_credit[3]),
    .drain_valid     (drain_valid[3]),
    .drain_data      (drain_data[3]),
    .drain_last      (drain_last[3]),
    .drain_bytes     (drain_bytes[3]),
    .drain_credit    (drain_credit[3]),
    .cfg_width       (cfg_width),
    .cfg_var_en      (cfg_var_en),
    .cfg_var_col     (cfg_var_col),
    .cfg_row_limit   (cfg_row_limit),
    .cfg_heap_limit  (cfg_heap_limit),
    .cfg_flush       (cfg_flush),
    .cfg_idle        (cfg_idle[3]),
    .bist_start      (bist_start),
    .bist_done       (slice_bist_done[3]),
    .bist_fail       (slice_bist_fail[3]),
    .bist_fail_macro (slice_fail_macro[3]),
    .bist_fail_addr  (slice_fail_addr[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[39:30]),
    .scan_out        ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Merge and ping-pong buffer
  logic [1:0]        bank_en;
  logic [1:0]        bank_wr_en;
  logic [1:0][7:0]   bank_addr;
  logic [255:0]      bank_wr_data;
  logic [3:0][127:0] pp_rd_data;
  logic [1:0][255:0] bank_rd_data;
  logic              land_valid;
  logic              land_bank;
  logic              land_last;
  logic [5:0]        land_bytes;
  logic              land_first;
  logic              egress_ready;
  logic              egress_empty;
  logic              merge_empty;

  top_merge u_merge (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .drain_valid  (drain_valid),
    .drain_data   (drain_data),
    .drain_last   (drain_last),
    .drain_bytes  (drain_bytes),
    .drain_credit (drain_credit),
    .bank_en      (bank_en),
    .bank_wr_en   (bank_wr_en),
    .bank_addr    (bank_addr),
    .bank_wr_data (bank_wr_data),
    .land_valid   (land_valid),
    .land_bank    (land_bank),
    .land_last    (land_last),
    .land_bytes   (land_bytes),
    .land_first   (land_first),
    .land_ready   (egress_ready),
    .empty        (merge_empty)
  );

  logic         pp_bist_sel;
  logic         pp_bist_en;
  logic         pp_bist_wr_en;
  logic [7:0]   pp_bist_addr;
  logic [127:0] pp_bist_wr_data;
  logic         top_bist_done;
  logic         top_bist_fail;
  logic [4:0]   top_fail_macro;
  logic [7:0]   top_fail_addr;

  // Bank b is macros 2b (low half) and 2b+1 (high half).
  xchg_mem_sp256x128 u_pp_mem_0 (
    .clk          (core_clk),
    .test_mode    (test_mode),
    .bist_sel     (pp_bist_sel),
    .en           (bank_en[0]),
    .wr_en        (bank_wr_en[0]),
    .addr         (bank_addr[0]),
    .wr_data      (bank_wr_data[127:0]),
    .rd_data      (pp_rd_data[0]),
    .bist_en      (pp_bist_en),
    .bist_wr_en   (pp_bist_wr_en),
    .bist_addr    (pp_bist_addr),
    .bist_wr_data (pp_bist_wr_data)
  );

  xchg_mem_sp256x128 u_pp_mem_1 (
    .clk          (core_clk),
    .test_mode    (test_mode),
    .bist_sel     (pp_bist_sel),
    .en           (bank_en[0]),
    .wr_en        (bank_wr_en[0]),
    .addr         (bank_addr[0]),
    .wr_data      (bank_wr_data[255:128]),
    .rd_data      (pp_rd_data[1]),
    .bist_en      (pp_bist_en),
    .bist_wr_en   (pp_bist_wr_en),
    .bist_addr    (pp_bist_addr),
    .bist_wr_data (pp_bist_wr_data)
  );

  xchg_mem_sp256x128 u_pp_mem_2 (
    .clk          (core_clk),
    .test_mode    (test_mode),
    .bist_sel     (pp_bist_sel),
    .en           (bank_en[1]),
    .wr_en        (bank_wr_en[1]),
    .addr         (bank_addr[1]),
    .wr_data      (bank_wr_data[127:0]),
    .rd_data      (pp_rd_data[2]),
    .bist_en      (pp_bist_en),
    .bist_wr_en   (pp_bist_wr_en),
    .bist_addr    (pp_bist_addr),
    .bist_wr_data (pp_bist_wr_data)
  );

  xchg_mem_sp256x128 u_pp_mem_3 (
    .clk          (core_clk),
    .test_mode    (test_mode),
    .bist_sel     (pp_bist_sel),
    .en           (bank_en[1]),
    .wr_en        (bank_wr_en[1]),
    .addr         (bank_addr[1]),
    .wr_data      (bank_wr_data[255:128]),
    .rd_data      (pp_rd_data[3]),
    .bist_en      (pp_bist_en),
    .bist_wr_en   (pp_bist_wr_en),
    .bist_addr    (pp_bist_addr),
    .bist_wr_data (pp_bist_wr_data)
  );

  assign bank_rd_data[0] = {pp_rd_data[1], pp_rd_data[0]};
  assign bank_rd_data[1] = {pp_rd_data[3], pp_rd_data[2]};

  xchg_mbist_top u_mbist (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .start      (bist_start),
    .done       (top_bist_done),
    .fail       (top_bist_fail),
    .fail_macro (top_fail_macro),
    .fail_addr  (top_fail_addr),
    .bist_sel   (pp_bist_sel),
    .en         (pp_bist_en),
    .wr_en      (pp_bist_wr_en),
    .addr       (pp_bist_addr),
    .wr_data    (pp_bist_wr_data),
    .rd_data    (pp_rd_data)
  );

  assign engine_done  = {top_bist_done, slice_bist_done};
  assign engine_fail  = {top_bist_fail, slice_bist_fail};
  assign engine_macro = {top_fail_macro, slice_fail_macro};
  assign engine_addr  = {top_fail_addr, slice_fail_addr};

  // Barrier
  top_barrier u_barrier (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .ingress_drained (ingress_drained),
    .config_waiting (config_waiting),
    .bist_hold      (bist_hold),
    .pipeline_empty (pipeline_empty),
    .slice_idle     (cfg_idle),
    .merge_empty    (merge_empty),
    .egress_empty   (egress_empty),
    .egress_ready   (egress_ready),
    .run            (run),
    .cfg_flush      (cfg_flush),
    .apply          (apply),
    .closed         (closed),
    .bist_granted   (bist_granted)
  );

  // Egress
  logic egress_valid;

  top_egress u_egress (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .read_data     (bank_rd_data),
    .land_valid    (land_valid),
    .land_bank     (land_bank),
    .land_last     (land_last),
    .land_bytes    (land_bytes),
    .land_first    (land_first),
    .ack_valid     (apply),
    .ack_fields    (ack_fields),
    .drop_count    (drop_count),
    .ready         (egress_ready),
    .empty         (egress_empty),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (egress_valid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tuser  (m_axis_tuser)
  );

  // The handshake outputs are gated with the raw reset so that both ports close as soon as
  // rst_n falls, and stay closed from power-up while the reset synchronizer holds random
  // values. The path has its own bound in the constraints.
  assign s_axis_tready = ingress_ready & rst_n;
  assign m_axis_tvalid = egress_valid & rst_n;

  // Scan outputs are driven after chain stitching. The top's own chains are 40 to 47, and
  // s_axis_tlast is not needed because the row header frames every packet.
  assign scan_out = 48'd0;

  logic unused_inputs;

  assign unused_inputs = s_axis_tlast ^ (^scan_in[47:40]);

endmodule
