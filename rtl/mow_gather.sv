// Gather of a slot's surviving vertices, in ascending order, into one output stream.
module mow_gather (
  input  logic          clk,
  input  logic          rst_core_n,
  input  logic          gr_valid,
  input  logic [2:0]    gr_slot,
  output logic          gr_ready,
  input  logic [511:0]  slot_mask,
  input  logic [55:0]   slot_vertex_survivors,
  output logic [7:0]    rd_en,
  output logic [47:0]   rd_addr,
  input  logic [2047:0] rd_data,
  output logic          gv_valid,
  output logic [255:0]  gv_data,
  output logic          gv_last,
  input  logic          gv_ready
);

  // The mask alone marks the vertices and the last one of a slot.
  logic [55:0] unused_vertex_survivors;

  assign unused_vertex_survivors = slot_vertex_survivors;

  // REQUEST REGISTER
  // gr_valid is a one-cycle request that the commit unit sends only while this register is empty,
  // and it is taken without a ready term. gr_ready is the empty flag itself, which keeps both
  // directions of the handshake flip-flop to flip-flop across the die.
  logic       request_valid;
  logic [2:0] request_slot;
  logic       accept;

  assign gr_ready = ~request_valid;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      request_valid <= 1'b0;
    end else if (gr_valid) begin
      request_valid <= 1'b1;
    end else if (accept) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (gr_valid) begin
      request_slot <= gr_slot;
    end
  end

  // GROUP STAGE
  // The mask is taken in groups of eight bits. This stage passes one non-empty group a cycle
  // to the group queue; the mask itself is read from the slot table, which holds it until the
  // slot retires, after its last vertex has left this unit.
  logic [7:0]  groups_left;
  logic [2:0]  group_slot;
  logic [7:0]  group_slot_select;
  logic        group_busy;
  logic [7:0]  group_first;
  logic        group_single;
  logic        group_emit;
  logic        group_ready;
  logic        queue_full;
  logic [7:0]  request_slot_select;
  logic [7:0]  request_groups;

  assign group_busy = |groups_left;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_first[g] = groups_left[g] & ((groups_left & ((8'd1 << g) - 8'd1)) == 8'd0);
    end
  end

  assign group_single = (groups_left & ~group_first) == 8'd0;
  assign group_emit = group_busy & ~queue_full;
  assign group_ready = ~group_busy | (~queue_full & group_single);
  assign accept = request_valid & group_ready;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      request_slot_select[s] = request_slot == 3'(s);
    end
  end

  always_comb begin
    request_groups = '0;
    for (int s = 0; s < 8; s++) begin
      for (int g = 0; g < 8; g++) begin
        request_groups[g] = request_groups[g] | (request_slot_select[s] & |slot_mask[64*s+8*g +: 8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      groups_left <= '0;
    end else if (accept) begin
      groups_left <= request_groups;
    end else if (group_emit) begin
      groups_left <= groups_left & ~group_first;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      group_slot <= request_slot;
      group_slot_select <= request_slot_select;
    end
  end

  // group bits of the current slot, one-hot selects
  logic [63:0] slot_bits;
  logic [7:0]  emit_bits;
  logic [2:0]  emit_group;

  always_comb begin
    slot_bits = '0;
    for (int s = 0; s < 8; s++) begin
      slot_bits = slot_bits | (slot_mask[64*s +: 64] & {64{group_slot_select[s]}});
    end
  end

  always_comb begin
    emit_bits = '0;
    emit_group = '0;
    for (int g = 0; g < 8; g++) begin
      emit_bits = emit_bits | (slot_bits[8*g +: 8] & {8{group_first[g]}});
      emit_group = emit_group | (3'(g) & {3{group_first[g]}});
    end
  end

  // GROUP QUEUE
  // Two entries with a registered full flag, so that the group stage does not wait on the bit stage
  // in the same cycle; one entry is written and one read each cycle at full rate.
  localparam int ENTRY_WIDTH = 15;

  logic [ENTRY_WIDTH-1:0] queue_entry [0:1];
  logic [ENTRY_WIDTH-1:0] queue_head;
  logic [1:0]             queue_count;
  logic                   queue_write_pointer;
  logic                   queue_read_pointer;
  logic                   queue_valid;
  logic                   queue_pop;

  assign queue_full = queue_count[1];
  assign queue_valid = |queue_count;
  assign queue_head = queue_entry[queue_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      queue_count <= '0;
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(group_emit) - 2'(queue_pop);
      if (group_emit) begin
        queue_write_pointer <= ~queue_write_pointer;
      end
      if (queue_pop) begin
        queue_read_pointer <= ~queue_read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (group_emit && queue_write_pointer == 1'(i)) begin
        queue_entry[i] <= {group_single, group_slot, emit_group, emit_bits};
      end
    end
  end

  // BIT STAGE
  // One vertex a cycle from the current group; the next group is loaded with its last vertex.
  logic       bit_valid;
  logic [7:0] bit_mask;
  logic [2:0] bit_group;
  logic [2:0] bit_slot;
  logic       bit_last_group;
  logic [7:0] bit_first;
  logic       bit_single;
  logic [2:0] bit_index;
  logic       reserve_ready;
  logic       issue;
  logic       last;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      bit_first[j] = bit_mask[j] & ((bit_mask & ((8'd1 << j) - 8'd1)) == 8'd0);
    end
  end

  always_comb begin
    bit_index = '0;
    for (int j = 0; j < 8; j++) begin
      bit_index = bit_index | (3'(j) & {3{bit_first[j]}});
    end
  end

  assign bit_single = (bit_mask & ~bit_first) == 8'd0;
  assign issue = bit_valid & reserve_ready;
  assign last = bit_last_group & bit_single;
  assign queue_pop = queue_valid & (~bit_valid | (issue & bit_single));

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      bit_valid <= 1'b0;
    end else if (queue_pop) begin
      bit_valid <= 1'b1;
    end else if (issue && bit_single) begin
      bit_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      {bit_last_group, bit_slot, bit_group, bit_mask} <= queue_head;
    end else if (issue) begin
      bit_mask <= bit_mask & ~bit_first;
    end
  end

  // ISSUE REGISTER
  logic       issue_valid;
  logic [2:0] issue_slot;
  logic [5:0] issue_addr;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_slot <= bit_slot;
      issue_addr <= {bit_group, bit_index};
    end
  end

  // READ BUS
  logic [1:0]   side_valid;
  logic [255:0] side_data [0:1];
  logic [3:0]   side_select [0:1];
  logic [1:0]   pair_valid [0:1];
  logic [511:0] pair_data [0:1];
  logic [5:0]   side_addr [0:1];

  for (genvar side = 0; side < 2; side++) begin : g_side
    mow_gather_request u_request (
      .clk         (clk),
      .rst_core_n  (rst_core_n),
      .in_valid    (issue_valid & (issue_slot[2] == 1'(side))),
      .in_slot     (issue_slot[1:0]),
      .in_addr     (issue_addr),
      .rd_en       (rd_en[4*side +: 4]),
      .rd_addr     (side_addr[side]),
      .data_select (side_select[side])
    );

    for (genvar s = 0; s < 4; s++) begin : g_slot
      assign rd_addr[6*(4*side+s) +: 6] = side_addr[side];
    end

    // The first stage of each SRAM pair sits in the pair's channel and selects between its two
    // slots, so no slot's read data leaves its channel. With one four-way first stage for the
    // two channels of a side, run route-14 placed its select cells in both channels, and the read
    // data of the two pairs crossed each other's channel mouths; 14 of the 16 violations left by
    // its detailed search lay at one such mouth, where the passing read data met the pin escapes
    // of the SRAM's lowest read pins.
    for (genvar pair = 0; pair < 2; pair++) begin : g_pair
      mow_read_stage #(
        .INPUTS (2)
      ) u_pair (
        .clk        (clk),
        .rst_core_n (rst_core_n),
        .in_valid   (side_select[side][2*pair +: 2]),
        .in_data    (rd_data[1024*side + 512*pair +: 512]),
        .out_valid  (pair_valid[side][pair]),
        .out_data   (pair_data[side][256*pair +: 256])
      );
    end

    mow_read_stage #(
      .INPUTS (2)
    ) u_near (
      .clk        (clk),
      .rst_core_n (rst_core_n),
      .in_valid   (pair_valid[side]),
      .in_data    (pair_data[side]),
      .out_valid  (side_valid[side]),
      .out_data   (side_data[side])
    );
  end

  // CENTRE SELECT
  logic [255:0] fill_data;

  assign fill_data = (side_data[0] & {256{side_valid[0]}}) | (side_data[1] & {256{side_valid[1]}});

  // OUTPUT FIFO
  // Eight entries cover the seven cycles from issue to FIFO write, so reads
  // go at full rate while gv_ready stays high. The pair stages' valids announce
  // each fill a cycle ahead, so the FIFO registers its write enables.
  mow_gather_fifo #(
    .DEPTH_LOG2 (3)
  ) u_fifo (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .reserve_ready (reserve_ready),
    .reserve_valid (issue),
    .reserve_last  (last),
    .fill_next     (|{pair_valid[1], pair_valid[0]}),
    .fill_data     (fill_data),
    .out_valid     (gv_valid),
    .out_data      (gv_data),
    .out_last      (gv_last),
    .out_ready     (gv_ready)
  );

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      assert (!gr_valid || !request_valid);
    end
  end

endmodule
