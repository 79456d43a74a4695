// Ordered commit unit, which retires slots in order, writes records and bin appends over AXI and returns credits.
module mow_commit (
  input  logic          clk,
  input  logic          rst_core_n,
  input  logic          core_in_reset,
  input  logic          scan_en,

  // slot table
  input  logic [7:0]    slot_complete,
  input  logic [7:0]    slot_malformed,
  input  logic [7:0]    slot_eof,
  input  logic [255:0]  slot_meshlet_id,
  input  logic [63:0]   slot_survivors,
  input  logic [55:0]   slot_vertex_survivors,
  output logic          retire_valid,
  output logic [2:0]    retire_slot,

  // bounds
  input  logic [1023:0] slot_box,
  input  logic [127:0]  slot_rect,
  input  logic [7:0]    slot_covers,

  // triangle buffers
  input  logic [1:0]    tb_ready,
  input  logic [5:0]    tb_slot,
  input  logic [7:0]    tb_beats,
  output logic          tb_rd_buf,
  output logic [3:0]    tb_rd_beat,
  input  logic [255:0]  tb_rd_data,
  output logic [1:0]    tb_release,

  // gather
  output logic          gr_valid,
  output logic [2:0]    gr_slot,
  input  logic          gr_ready,
  input  logic          gv_valid,
  input  logic [255:0]  gv_data,
  input  logic          gv_last,
  output logic          gv_ready,

  // configuration
  input  logic [39:5]   pb_base,
  input  logic [39:5]   pb_limit,
  input  logic [39:2]   bin_base,
  input  logic [4:0]    stride_log2,
  input  logic [39:5]   frame_addr,
  input  logic          pb_base_written,

  // credits
  output logic          crd_valid,
  output logic [2:0]    crd_slot,

  // AXI4 write master
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [3:0]    axi_awid,
  output logic [39:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic [2:0]    axi_awsize,
  output logic [1:0]    axi_awburst,
  output logic [3:0]    axi_awcache,
  output logic [2:0]    axi_awprot,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [255:0]  axi_wdata,
  output logic [31:0]   axi_wstrb,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [1:0]    axi_bresp,

  // events and status
  output logic          meshlet_retired,
  output logic          record_written,
  output logic          append_written,
  output logic          record_dropped,
  output logic          append_dropped,
  output logic          frame_done,
  output logic          axi_error,
  output logic [39:0]   rec_ptr,
  output logic          commit_busy
);

  // CONFIGURATION COPIES
  // The register file sits by the ring node at the west edge. A local copy of each setting gives
  // that long wire a cycle of its own, and the settings change only while the block is idle.
  logic [39:5] pb_base_local;
  logic [39:5] pb_limit_local;
  logic [39:2] bin_base_local;
  logic [4:0]  stride_log2_local;
  logic [39:5] frame_addr_local;
  logic        pb_base_written_local;

  always_ff @(posedge clk) begin
    pb_base_local <= pb_base;
    pb_limit_local <= pb_limit;
    bin_base_local <= bin_base;
    stride_log2_local <= stride_log2;
    frame_addr_local <= frame_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pb_base_written_local <= 1'b0;
    end else begin
      pb_base_written_local <= pb_base_written;
    end
  end

  // DECISIONS
  logic [7:0]  decided;
  logic [7:0]  writes;
  logic [7:0]  end_of_frame;
  logic [23:0] list_slots;
  logic [3:0]  list_write_pointer;
  logic        clear_valid;
  logic [2:0]  clear_slot;

  mow_commit_decide u_decide (
    .clk                   (clk),
    .rst_core_n            (rst_core_n),
    .slot_complete         (slot_complete),
    .slot_malformed        (slot_malformed),
    .slot_eof              (slot_eof),
    .slot_survivors        (slot_survivors),
    .slot_vertex_survivors (slot_vertex_survivors),
    .slot_covers           (slot_covers),
    .pb_base               (pb_base_local),
    .pb_limit              (pb_limit_local),
    .pb_base_written       (pb_base_written_local),
    .clear_valid           (clear_valid),
    .clear_slot            (clear_slot),
    .frame_done            (frame_done),
    .decided               (decided),
    .writes                (writes),
    .end_of_frame          (end_of_frame),
    .list_slots            (list_slots),
    .list_write_pointer    (list_write_pointer),
    .gr_valid              (gr_valid),
    .gr_slot               (gr_slot),
    .gr_ready              (gr_ready),
    .record_dropped        (record_dropped),
    .rec_ptr               (rec_ptr)
  );

  // TAIL CACHE AND TAIL SRAM
  logic        append_room;
  logic        append_fire;
  logic [7:0]  append_bin;
  logic [22:0] append_tail;
  logic        append_drop;
  logic        append_last;
  logic        frame_start;
  logic        frame_beat_taken;
  logic        frame_lane_valid;
  logic [2:0]  frame_lane;
  logic [31:0] frame_lane_data;
  logic        tail_ce;
  logic        tail_we;
  logic [7:0]  tail_addr;
  logic [31:0] tail_wdata;
  logic [31:0] tail_rdata;

  mow_tail_cache u_tail_cache (
    .clk                (clk),
    .rst_core_n         (rst_core_n),
    .core_in_reset      (core_in_reset),
    .scan_en            (scan_en),
    .stride_log2        (stride_log2_local),
    .list_slots         (list_slots),
    .list_write_pointer (list_write_pointer),
    .slot_rect          (slot_rect),
    .append_room        (append_room),
    .append_fire        (append_fire),
    .append_bin         (append_bin),
    .append_tail        (append_tail),
    .append_drop        (append_drop),
    .append_last        (append_last),
    .frame_start        (frame_start),
    .frame_beat_taken   (frame_beat_taken),
    .frame_lane_valid   (frame_lane_valid),
    .frame_lane         (frame_lane),
    .frame_lane_data    (frame_lane_data),
    .tail_ce            (tail_ce),
    .tail_we            (tail_we),
    .tail_addr          (tail_addr),
    .tail_wdata         (tail_wdata),
    .tail_rdata         (tail_rdata)
  );

  sram_256x32 u_tailsram (
    .clk   (clk),
    .ce    (tail_ce),
    .we    (tail_we),
    .addr  (tail_addr),
    .wdata (tail_wdata),
    .rdata (tail_rdata)
  );

  // APPEND ADDRESSES
  logic        queue_valid;
  logic [39:2] queue_address;
  logic        queue_last;
  logic        queue_drop;
  logic        queue_next_known;
  logic        queue_pop;

  mow_commit_append u_append (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .bin_base       (bin_base_local),
    .stride_log2    (stride_log2_local),
    .append_room    (append_room),
    .append_fire    (append_fire),
    .append_bin     (append_bin),
    .append_tail    (append_tail),
    .append_drop    (append_drop),
    .append_last    (append_last),
    .queue_valid    (queue_valid),
    .queue_address  (queue_address),
    .queue_last     (queue_last),
    .queue_drop     (queue_drop),
    .queue_next_known (queue_next_known),
    .queue_pop      (queue_pop),
    .append_dropped (append_dropped)
  );

  // GATHER STREAM SKID BUFFER
  logic         vertex_valid;
  logic         vertex_ready;
  logic [255:0] vertex_data;
  logic         vertex_last;

  mow_skid #(
    .WIDTH (257)
  ) u_vertex_skid (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .in_valid   (gv_valid),
    .in_ready   (gv_ready),
    .in_data    ({gv_last, gv_data}),
    .in_hold    (1'b0),
    .out_valid  (vertex_valid),
    .out_ready  (vertex_ready),
    .out_data   ({vertex_last, vertex_data})
  );

  // RECORD WRITER
  logic         aw_in_valid;
  logic         aw_in_ready;
  logic [50:0]  aw_in_data;
  logic         w_in_valid;
  logic         w_in_ready;
  logic [291:0] w_in_data;
  logic         response_valid;
  logic [1:0]   response;
  logic         outstanding_any;
  logic         frame_active;
  logic [7:0]   triangles_done;
  logic         sequence_done;
  logic [2:0]   sequence_slot;
  logic [2:0]   retire_pointer;

  mow_commit_writer u_writer (
    .clk                   (clk),
    .rst_core_n            (rst_core_n),
    .slot_meshlet_id       (slot_meshlet_id),
    .slot_eof              (slot_eof),
    .slot_survivors        (slot_survivors),
    .slot_vertex_survivors (slot_vertex_survivors),
    .slot_box              (slot_box),
    .slot_rect             (slot_rect),
    .decided               (decided),
    .writes                (writes),
    .list_slots            (list_slots),
    .list_write_pointer    (list_write_pointer),
    .clear_valid           (clear_valid),
    .clear_slot            (clear_slot),
    .retire_pointer        (retire_pointer),
    .pb_base               (pb_base_local),
    .frame_addr            (frame_addr_local),
    .pb_base_written       (pb_base_written_local),
    .tb_ready              (tb_ready),
    .tb_slot               (tb_slot),
    .tb_beats              (tb_beats),
    .tb_rd_buf             (tb_rd_buf),
    .tb_rd_beat            (tb_rd_beat),
    .tb_rd_data            (tb_rd_data),
    .tb_release            (tb_release),
    .triangles_done        (triangles_done),
    .gv_valid              (vertex_valid),
    .gv_data               (vertex_data),
    .gv_last               (vertex_last),
    .gv_ready              (vertex_ready),
    .queue_valid           (queue_valid),
    .queue_address         (queue_address),
    .queue_last            (queue_last),
    .queue_drop            (queue_drop),
    .queue_next_known      (queue_next_known),
    .queue_pop             (queue_pop),
    .frame_start           (frame_start),
    .frame_beat_taken      (frame_beat_taken),
    .frame_lane_valid      (frame_lane_valid),
    .frame_lane            (frame_lane),
    .frame_lane_data       (frame_lane_data),
    .frame_active          (frame_active),
    .frame_done            (frame_done),
    .aw_in_valid           (aw_in_valid),
    .aw_in_ready           (aw_in_ready),
    .aw_in_data            (aw_in_data),
    .w_in_valid            (w_in_valid),
    .w_in_ready            (w_in_ready),
    .w_in_data             (w_in_data),
    .response_valid        (response_valid),
    .outstanding_any       (outstanding_any),
    .sequence_done         (sequence_done),
    .sequence_slot         (sequence_slot),
    .record_written        (record_written),
    .append_written        (append_written)
  );

  // AW SLICE
  logic        aw_out_valid;
  logic [50:0] aw_out_data;

  mow_commit_slice #(
    .WIDTH (51)
  ) u_aw_slice (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .in_valid    (aw_in_valid),
    .in_ready    (aw_in_ready),
    .in_data     (aw_in_data),
    // held entries are read only on the W side
    /* verilator lint_off PINCONNECTEMPTY */
    .held_valid  (),
    .held_data   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .out_valid   (aw_out_valid),
    .out_ready   (axi_awready),
    .out_data    (aw_out_data)
  );

  assign axi_awvalid = aw_out_valid & rst_core_n;
  assign axi_awaddr = aw_out_data[39:0];
  assign axi_awlen = aw_out_data[47:40];
  assign axi_awsize = aw_out_data[50:48];
  assign axi_awid = 4'd0;
  assign axi_awburst = 2'b01;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;

  // W SLICE
  // The top three bits carry the slot of the beat, for the retire of that slot.
  logic         w_out_valid;
  logic [291:0] w_out_data;
  logic [1:0]   w_held_valid;
  logic [291:0] w_held_data [0:1];

  mow_commit_slice #(
    .WIDTH (292)
  ) u_w_slice (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .in_valid    (w_in_valid),
    .in_ready    (w_in_ready),
    .in_data     (w_in_data),
    .held_valid  (w_held_valid),
    .held_data   (w_held_data),
    .out_valid   (w_out_valid),
    .out_ready   (axi_wready),
    .out_data    (w_out_data)
  );

  assign axi_wvalid = w_out_valid & rst_core_n;
  assign axi_wdata = w_out_data[255:0];
  assign axi_wstrb = w_out_data[287:256];
  assign axi_wlast = w_out_data[288];

  // B SKID BUFFER
  mow_skid #(
    .WIDTH (2)
  ) u_response_skid (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .in_valid   (axi_bvalid),
    .in_ready   (axi_bready),
    .in_data    (axi_bresp),
    .in_hold    (1'b0),
    .out_valid  (response_valid),
    .out_ready  (1'b1),
    .out_data   (response)
  );

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      axi_error <= 1'b0;
    end else begin
      axi_error <= response_valid & (response != 2'b00);
    end
  end

  // RETIRE AND CREDITS
  mow_commit_retire u_retire (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .decided        (decided),
    .writes         (writes),
    .end_of_frame   (end_of_frame),
    .triangles_done (triangles_done),
    .sequence_done  (sequence_done),
    .sequence_slot  (sequence_slot),
    .w_out_valid    (w_out_valid),
    .w_out_slot     (w_out_data[291:289]),
    .w_held_valid   (w_held_valid),
    .w_held_slot    ({w_held_data[1][291:289], w_held_data[0][291:289]}),
    .retire_valid   (retire_valid),
    .retire_slot    (retire_slot),
    .clear_valid    (clear_valid),
    .clear_slot     (clear_slot),
    .frame_start    (frame_start),
    .retire_pointer (retire_pointer),
    .crd_valid      (crd_valid),
    .crd_slot       (crd_slot)
  );

  assign meshlet_retired = retire_valid;

  // STATUS
  assign commit_busy = frame_active | outstanding_any | w_out_valid | (|w_held_valid);

  // ASSERTIONS
  logic [12:0] burst_end;

  assign burst_end = {1'b0, axi_awaddr[11:0]} + (({5'd0, axi_awlen} + 13'd1) << axi_awsize);

  always_ff @(posedge clk) begin
    if (rst_core_n && axi_awvalid && axi_awready) begin
      // no burst crosses a 4 KB boundary
      assert (burst_end <= 13'd4096);
    end
  end

endmodule
