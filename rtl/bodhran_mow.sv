// Meshlet output writer: compacts finished meshlets and writes records and bin lists over AXI.
module bodhran_mow #(
  parameter int TRI_PER_CYCLE = 2
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // INGRESS
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [255:0] ing_data,
  input  logic [2:0]   ing_slot,
  input  logic         ing_last,

  // CREDITS
  output logic         crd_valid,
  output logic [2:0]   crd_slot,

  // AXI4 WRITE MASTER
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  // REGISTER RING
  input  logic [3:0]   ring_id,
  input  logic         ring_in_valid,
  input  logic [49:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [49:0]  ring_out_data,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CLOCKS AND RESETS
  logic rst_core_n;
  logic rst_ring_n;
  logic core_in_reset;

  mow_clkrst u_clkrst (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_mode     (scan_mode),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .core_in_reset (core_in_reset)
  );

  // LOCAL RESETS
  // Each unit takes its synchronous reset from a registered copy placed with it, since one net
  // from the synchronizer to every register of the block does not fit a cycle. The ready and
  // valid outputs are gated below by the synchronizer's own output, which asserts at once.
  logic reset_ingress_n;
  logic reset_bounds_n;
  logic in_reset_bounds;
  logic reset_compact_n;
  logic in_reset_compact;
  logic reset_gather_n;
  logic reset_commit_n;
  logic in_reset_commit;
  logic reset_regs_n;
  logic in_reset_regs;
  logic reset_west_n;
  logic in_reset_west;
  logic reset_east_n;
  logic in_reset_east;

  mow_reset_copy u_reset_ingress (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .unit_reset_n  (reset_ingress_n),
    .unit_in_reset ()
  );

  mow_reset_copy u_reset_bounds (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .unit_reset_n  (reset_bounds_n),
    .unit_in_reset (in_reset_bounds)
  );

  mow_reset_copy u_reset_compact (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .unit_reset_n  (reset_compact_n),
    .unit_in_reset (in_reset_compact)
  );

  mow_reset_copy u_reset_gather (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .unit_reset_n  (reset_gather_n),
    .unit_in_reset ()
  );

  mow_reset_copy u_reset_commit (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .unit_reset_n  (reset_commit_n),
    .unit_in_reset (in_reset_commit)
  );

  mow_reset_copy u_reset_regs (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .unit_reset_n  (reset_regs_n),
    .unit_in_reset (in_reset_regs)
  );

  // west and east halves of the vertex row
  mow_reset_copy u_reset_west (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .unit_reset_n  (reset_west_n),
    .unit_in_reset (in_reset_west)
  );

  mow_reset_copy u_reset_east (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .unit_reset_n  (reset_east_n),
    .unit_in_reset (in_reset_east)
  );

  // Scan chains are stitched after placement; the ports stay idle until then.
  assign scan_out = '0;

  // SLOT TABLE AND EVENTS
  logic [7:0]   slot_occupied;
  logic [7:0]   slot_complete;
  logic [7:0]   slot_malformed;
  logic [7:0]   slot_eof;
  logic [255:0] slot_meshlet_id;
  logic [63:0]  slot_tri_count;
  logic [63:0]  slot_survivors;
  logic [511:0] slot_mask;
  logic [55:0]  slot_vertex_survivors;
  logic         retire_valid;
  logic [2:0]   retire_slot;
  logic [2:0]   tri_dropped_count;
  logic         malformed;
  logic         packet_dropped;
  logic         nan_vertex;

  // triangle bank ports
  logic [1:0]   tw_valid;
  logic [6:0]   tw_addr;
  logic [99:0]  tw_data;
  logic [1:0]   tr_valid;
  logic [13:0]  tr_addr;
  logic [1:0]   tr_grant;
  logic [199:0] tr_data;

  // vertex write bus
  logic         vw_valid;
  logic [2:0]   vw_slot;
  logic [5:0]   vw_addr;
  logic [255:0] vw_data;

  // bounds feed
  logic         bv_valid;
  logic         bv_include;
  logic [31:0]  bv_x;
  logic [31:0]  bv_y;
  logic         bv_start;
  logic         bv_end;
  logic [2:0]   bv_slot;

  // configuration
  logic [39:5]  pb_base;
  logic [39:5]  pb_limit;
  logic [39:2]  bin_base;
  logic [4:0]   stride_log2;
  logic [3:0]   bin_wl;
  logic [3:0]   bin_hl;
  logic [39:5]  frame_addr;
  logic         pb_base_written;

  // INGRESS
  logic ingress_ready;

  mow_ingress u_ingress (
    .clk                   (clk),
    .rst_core_n            (reset_ingress_n),
    .ing_valid             (ing_valid),
    .ing_ready             (ingress_ready),
    .ing_data              (ing_data),
    .ing_slot              (ing_slot),
    .ing_last              (ing_last),
    .slot_occupied         (slot_occupied),
    .slot_complete         (slot_complete),
    .slot_malformed        (slot_malformed),
    .slot_eof              (slot_eof),
    .slot_meshlet_id       (slot_meshlet_id),
    .slot_tri_count        (slot_tri_count),
    .slot_survivors        (slot_survivors),
    .slot_mask             (slot_mask),
    .slot_vertex_survivors (slot_vertex_survivors),
    .retire_valid          (retire_valid),
    .retire_slot           (retire_slot),
    .tw_valid              (tw_valid),
    .tw_addr               (tw_addr),
    .tw_data               (tw_data),
    .vw_valid              (vw_valid),
    .vw_slot               (vw_slot),
    .vw_addr               (vw_addr),
    .vw_data               (vw_data),
    .bv_valid              (bv_valid),
    .bv_include            (bv_include),
    .bv_x                  (bv_x),
    .bv_y                  (bv_y),
    .bv_start              (bv_start),
    .bv_end                (bv_end),
    .bv_slot               (bv_slot),
    .tri_dropped_count     (tri_dropped_count),
    .malformed             (malformed),
    .packet_dropped        (packet_dropped)
  );

  // VERTEX WRITE BUS
  logic [7:0]   slot_wr_en;
  logic [5:0]   west_wr_addr;
  logic [255:0] west_wr_data;
  logic [5:0]   east_wr_addr;
  logic [255:0] east_wr_data;

  mow_write_stage #(
    .FIRST_SLOT (0)
  ) u_wbus_west (
    .clk        (clk),
    .rst_core_n (reset_west_n),
    .vw_valid   (vw_valid),
    .vw_slot    (vw_slot),
    .vw_addr    (vw_addr),
    .vw_data    (vw_data),
    .wr_en      (slot_wr_en[3:0]),
    .wr_addr    (west_wr_addr),
    .wr_data    (west_wr_data)
  );

  mow_write_stage #(
    .FIRST_SLOT (4)
  ) u_wbus_east (
    .clk        (clk),
    .rst_core_n (reset_east_n),
    .vw_valid   (vw_valid),
    .vw_slot    (vw_slot),
    .vw_addr    (vw_addr),
    .vw_data    (vw_data),
    .wr_en      (slot_wr_en[7:4]),
    .wr_addr    (east_wr_addr),
    .wr_data    (east_wr_data)
  );

  // VERTEX SLOTS
  logic [7:0]    slot_rd_en;
  logic [47:0]   slot_rd_addr;
  logic [2047:0] slot_rd_data;

  for (genvar slot = 0; slot < 8; slot++) begin : g_vslot
    mow_vertex_slot u_vslot (
      .clk           (clk),
      .rst_core_n    (slot < 4 ? reset_west_n : reset_east_n),
      .core_in_reset (slot < 4 ? in_reset_west : in_reset_east),
      .scan_en       (scan_en),
      .wr_en         (slot_wr_en[slot]),
      .wr_addr       (slot < 4 ? west_wr_addr : east_wr_addr),
      .wr_data       (slot < 4 ? west_wr_data : east_wr_data),
      .rd_en         (slot_rd_en[slot]),
      .rd_addr       (slot_rd_addr[slot*6 +: 6]),
      .rd_data       (slot_rd_data[slot*256 +: 256])
    );
  end

  // TRIANGLE BANKS
  for (genvar bank = 0; bank < 2; bank++) begin : g_tbank
    mow_triangle_bank u_tbank (
      .clk        (clk),
      .rst_core_n (reset_compact_n),
      .tw_valid   (tw_valid[bank]),
      .tw_addr    (tw_addr),
      .tw_data    (tw_data),
      .tr_valid   (tr_valid[bank]),
      .tr_addr    (tr_addr[bank*7 +: 7]),
      .tr_grant   (tr_grant[bank]),
      .tr_data    (tr_data[bank*100 +: 100])
    );
  end

  // BOUNDS
  logic [1023:0] slot_box;
  logic [127:0]  slot_rect;
  logic [7:0]    slot_covers;

  mow_bounds u_bounds (
    .clk           (clk),
    .rst_core_n    (reset_bounds_n),
    .core_in_reset (in_reset_bounds),
    .scan_en       (scan_en),
    .bin_wl        (bin_wl),
    .bin_hl        (bin_hl),
    .bv_valid      (bv_valid),
    .bv_include    (bv_include),
    .bv_x          (bv_x),
    .bv_y          (bv_y),
    .bv_start      (bv_start),
    .bv_end        (bv_end),
    .bv_slot       (bv_slot),
    .slot_box      (slot_box),
    .slot_rect     (slot_rect),
    .slot_covers   (slot_covers),
    .nan_event     (nan_vertex)
  );

  // COMPACTION
  logic [1:0]   tb_ready;
  logic [5:0]   tb_slot;
  logic [7:0]   tb_beats;
  logic         tb_rd_buf;
  logic [3:0]   tb_rd_beat;
  logic [255:0] tb_rd_data;
  logic [1:0]   tb_release;

  mow_compact #(
    .TRI_PER_CYCLE (TRI_PER_CYCLE)
  ) u_compact (
    .clk            (clk),
    .rst_core_n     (reset_compact_n),
    .core_in_reset  (in_reset_compact),
    .scan_en        (scan_en),
    .slot_complete  (slot_complete),
    .slot_malformed (slot_malformed),
    .slot_tri_count (slot_tri_count),
    .slot_survivors (slot_survivors),
    .slot_mask      (slot_mask),
    .tr_valid       (tr_valid),
    .tr_addr        (tr_addr),
    .tr_grant       (tr_grant),
    .tr_data        (tr_data),
    .tb_ready       (tb_ready),
    .tb_slot        (tb_slot),
    .tb_beats       (tb_beats),
    .tb_rd_buf      (tb_rd_buf),
    .tb_rd_beat     (tb_rd_beat),
    .tb_rd_data     (tb_rd_data),
    .tb_release     (tb_release)
  );

  // GATHER
  logic         gr_valid;
  logic [2:0]   gr_slot;
  logic         gr_ready;
  logic         gv_valid;
  logic [255:0] gv_data;
  logic         gv_last;
  logic         gv_ready;

  mow_gather u_gather (
    .clk                   (clk),
    .rst_core_n            (reset_gather_n),
    .gr_valid              (gr_valid),
    .gr_slot               (gr_slot),
    .gr_ready              (gr_ready),
    .slot_mask             (slot_mask),
    .slot_vertex_survivors (slot_vertex_survivors),
    .rd_en                 (slot_rd_en),
    .rd_addr               (slot_rd_addr),
    .rd_data               (slot_rd_data),
    .gv_valid              (gv_valid),
    .gv_data               (gv_data),
    .gv_last               (gv_last),
    .gv_ready              (gv_ready)
  );

  // ORDERED COMMIT
  logic        meshlet_retired;
  logic        record_written;
  logic        append_written;
  logic        record_dropped;
  logic        append_dropped;
  logic        frame_done;
  logic        axi_error;
  logic [39:0] rec_ptr;
  logic        commit_busy;

  logic commit_crd_valid;
  logic commit_awvalid;
  logic commit_wvalid;
  logic commit_bready;

  // bid is ignored: every write uses one ID
  mow_commit u_commit (
    .clk                   (clk),
    .rst_core_n            (reset_commit_n),
    .core_in_reset         (in_reset_commit),
    .scan_en               (scan_en),
    .slot_complete         (slot_complete),
    .slot_malformed        (slot_malformed),
    .slot_eof              (slot_eof),
    .slot_meshlet_id       (slot_meshlet_id),
    .slot_survivors        (slot_survivors),
    .slot_vertex_survivors (slot_vertex_survivors),
    .retire_valid          (retire_valid),
    .retire_slot           (retire_slot),
    .slot_box              (slot_box),
    .slot_rect             (slot_rect),
    .slot_covers           (slot_covers),
    .tb_ready              (tb_ready),
    .tb_slot               (tb_slot),
    .tb_beats              (tb_beats),
    .tb_rd_buf             (tb_rd_buf),
    .tb_rd_beat            (tb_rd_beat),
    .tb_rd_data            (tb_rd_data),
    .tb_release            (tb_release),
    .gr_valid              (gr_valid),
    .gr_slot               (gr_slot),
    .gr_ready              (gr_ready),
    .gv_valid              (gv_valid),
    .gv_data               (gv_data),
    .gv_last               (gv_last),
    .gv_ready              (gv_ready),
    .pb_base               (pb_base),
    .pb_limit              (pb_limit),
    .bin_base              (bin_base),
    .stride_log2           (stride_log2),
    .frame_addr            (frame_addr),
    .pb_base_written       (pb_base_written),
    .crd_valid             (commit_crd_valid),
    .crd_slot              (crd_slot),
    .axi_awvalid           (commit_awvalid),
    .axi_awready           (axi_awready),
    .axi_awid              (axi_awid),
    .axi_awaddr            (axi_awaddr),
    .axi_awlen             (axi_awlen),
    .axi_awsize            (axi_awsize),
    .axi_awburst           (axi_awburst),
    .axi_awcache           (axi_awcache),
    .axi_awprot            (axi_awprot),
    .axi_wvalid            (commit_wvalid),
    .axi_wready            (axi_wready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_wlast             (axi_wlast),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (commit_bready),
    .axi_bresp             (axi_bresp),
    .meshlet_retired       (meshlet_retired),
    .record_written        (record_written),
    .append_written        (append_written),
    .record_dropped        (record_dropped),
    .append_dropped        (append_dropped),
    .frame_done            (frame_done),
    .axi_error             (axi_error),
    .rec_ptr               (rec_ptr),
    .commit_busy           (commit_busy)
  );

  // PORT HANDSHAKES IN RESET
  assign ing_ready = ingress_ready & rst_core_n;
  assign crd_valid = commit_crd_valid & rst_core_n;
  assign axi_awvalid = commit_awvalid & rst_core_n;
  assign axi_wvalid = commit_wvalid & rst_core_n;
  assign axi_bready = commit_bready & rst_core_n;

  // REGISTER RING
  logic        req;
  logic [7:0]  req_address;
  logic        req_write;
  logic [31:0] req_write_data;
  logic        ack;
  logic [31:0] ack_read_data;
  logic        ack_error;

  mow_ring_node u_ring (
    .ring_clk       (ring_clk),
    .rst_ring_n     (rst_ring_n),
    .ring_id        (ring_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_in_reset  (core_in_reset),
    .req            (req),
    .req_address    (req_address),
    .req_write      (req_write),
    .req_write_data (req_write_data),
    .ack            (ack),
    .ack_read_data  (ack_read_data),
    .ack_error      (ack_error)
  );

  mow_regs u_regs (
    .clk               (clk),
    .rst_core_n        (reset_regs_n),
    .core_in_reset     (in_reset_regs),
    .scan_en           (scan_en),
    .req               (req),
    .req_address       (req_address),
    .req_write         (req_write),
    .req_write_data    (req_write_data),
    .ack               (ack),
    .ack_read_data     (ack_read_data),
    .ack_error         (ack_error),
    .meshlet_retired   (meshlet_retired),
    .record_written    (record_written),
    .append_written    (append_written),
    .record_dropped    (record_dropped),
    .append_dropped    (append_dropped),
    .frame_done        (frame_done),
    .axi_error         (axi_error),
    .tri_dropped_count (tri_dropped_count),
    .malformed         (malformed),
    .packet_dropped    (packet_dropped),
    .nan_vertex        (nan_vertex),
    .slot_occupied     (slot_occupied),
    .commit_busy       (commit_busy),
    .rec_ptr           (rec_ptr),
    .pb_base           (pb_base),
    .pb_limit          (pb_limit),
    .bin_base          (bin_base),
    .stride_log2       (stride_log2),
    .bin_wl            (bin_wl),
    .bin_hl            (bin_hl),
    .frame_addr        (frame_addr),
    .pb_base_written   (pb_base_written)
  );

endmodule
