// Ingress of meshlet packets into the slot table, the triangle banks, the vertex write bus and bounds.
module mow_ingress (
  input  logic         clk,
  input  logic         rst_core_n,

  // ingress port
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [255:0] ing_data,
  input  logic [2:0]   ing_slot,
  input  logic         ing_last,

  // slot table
  output logic [7:0]   slot_occupied,
  output logic [7:0]   slot_complete,
  output logic [7:0]   slot_malformed,
  output logic [7:0]   slot_eof,
  output logic [255:0] slot_meshlet_id,
  output logic [63:0]  slot_tri_count,
  output logic [63:0]  slot_survivors,
  output logic [511:0] slot_mask,
  output logic [55:0]  slot_vertex_survivors,
  input  logic         retire_valid,
  input  logic [2:0]   retire_slot,

  // triangle bank writes, one valid per bank
  output logic [1:0]   tw_valid,
  output logic [6:0]   tw_addr,
  output logic [99:0]  tw_data,

  // vertex write bus
  output logic         vw_valid,
  output logic [2:0]   vw_slot,
  output logic [5:0]   vw_addr,
  output logic [255:0] vw_data,

  // bounds feed
  output logic         bv_valid,
  output logic         bv_include,
  output logic [31:0]  bv_x,
  output logic [31:0]  bv_y,
  output logic         bv_start,
  output logic         bv_end,
  output logic [2:0]   bv_slot,

  // events
  output logic [2:0]   tri_dropped_count,
  output logic         malformed,
  output logic         packet_dropped
);

  // BEAT CLASS AT THE PORT
  // The class of each accepted beat is known from the header's triangle count, so ing_ready can drop
  // in the cycle after a triangle beat without a path from the ingress logic to the port.
  logic       port_expect_header;
  logic [7:0] port_triangles;
  logic [5:0] port_triangle_beats;
  logic       port_triangle;
  logic       port_accept;

  assign port_triangle = ~port_expect_header & ({port_triangle_beats, 3'b000} < {1'b0, port_triangles});
  assign port_accept = ing_valid & ing_ready;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      port_expect_header <= 1'b1;
    end else if (port_accept) begin
      port_expect_header <= ing_last;
    end
  end

  always_ff @(posedge clk) begin
    if (port_accept && port_expect_header) begin
      port_triangles <= ing_data[15:8];
      port_triangle_beats <= '0;
    end else if (port_accept && port_triangle) begin
      port_triangle_beats <= port_triangle_beats + 6'd1;
    end
  end

  // SKID BUFFER
  logic         beat_valid;
  logic         beat_ready;
  logic [261:0] beat;
  logic         beat_header;
  logic         beat_triangle;
  logic         beat_last;
  logic [2:0]   beat_slot;
  logic [255:0] beat_data;

  mow_skid #(
    .WIDTH (262)
  ) u_skid (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .in_valid   (ing_valid),
    .in_ready   (ing_ready),
    .in_data    ({port_expect_header, port_triangle, ing_last, ing_slot, ing_data}),
    .in_hold    (port_accept & port_triangle),
    .out_valid  (beat_valid),
    .out_ready  (beat_ready),
    .out_data   (beat)
  );

  assign beat_header = beat[261];
  assign beat_triangle = beat[260];
  assign beat_last = beat[259];
  assign beat_slot = beat[258:256];
  assign beat_data = beat[255:0];

  // BEAT STEPS
  // A triangle beat stays two cycles in the skid buffer output, four triangles a cycle.
  logic second_half;
  logic header_step;
  logic triangle_step;
  logic first_step;
  logic other_step;
  logic vertex_step;

  assign beat_ready = ~beat_triangle | second_half;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      second_half <= 1'b0;
    end else if (beat_valid && beat_triangle) begin
      second_half <= ~second_half;
    end
  end

  // packet state, loaded by the header step
  logic       packet_accepted;   // slot was free
  logic       packet_write;      // slot was free and the counts are legal
  logic       packet_bad;
  logic [2:0] packet_slot;
  logic [7:0] packet_vertices;
  logic [7:0] triangles_left;
  logic [7:0] vertices_left;
  logic [5:0] vertex_address;
  logic [4:0] triangle_word;

  assign header_step = beat_valid & beat_header;
  assign triangle_step = beat_valid & beat_triangle;
  assign first_step = beat_valid & ~second_half;
  assign other_step = beat_valid & ~beat_header & ~beat_triangle;
  assign vertex_step = other_step & (vertices_left != 8'd0);

  // HEADER CHECKS
  logic [7:0] header_vertices;
  logic [7:0] header_triangles;
  logic       header_bad;
  logic       slot_free;

  assign header_vertices = beat_data[7:0];
  assign header_triangles = beat_data[15:8];
  assign header_bad = (header_vertices > 8'd64) | (header_triangles > 8'd128);
  assign slot_free = ~slot_occupied[beat_slot];

  // BEAT COUNT CHECK
  // ing_last must come on beat 1 + ceil(T/8) + V exactly.
  logic       expect_last;
  logic       end_step;
  logic       end_accepted;
  logic       end_bad;
  logic [2:0] end_slot;

  always_comb begin
    if (beat_header) begin
      expect_last = (header_vertices == 8'd0) & (header_triangles == 8'd0);
    end else if (beat_triangle) begin
      expect_last = (triangles_left <= 8'd8) & (packet_vertices == 8'd0);
    end else begin
      expect_last = vertices_left == 8'd1;
    end
  end

  assign end_step = first_step & beat_last;
  assign end_accepted = beat_header ? slot_free : packet_accepted;
  assign end_slot = beat_header ? beat_slot : packet_slot;
  assign end_bad = (beat_header ? header_bad : packet_bad) | (beat_last != expect_last);

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      packet_accepted <= 1'b0;
      packet_write <= 1'b0;
      packet_bad <= 1'b0;
    end else if (header_step) begin
      packet_accepted <= slot_free;
      packet_write <= slot_free & ~header_bad;
      packet_bad <= end_bad;
    end else if (first_step) begin
      packet_bad <= end_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (header_step) begin
      packet_slot <= beat_slot;
      packet_vertices <= header_vertices;
      triangles_left <= header_triangles;
      vertices_left <= header_vertices;
      vertex_address <= '0;
      triangle_word <= '0;
    end
    if (triangle_step) begin
      triangles_left <= (|triangles_left[7:2]) ? triangles_left - 8'd4 : 8'd0;
      triangle_word <= triangle_word + 5'd1;
    end
    if (vertex_step) begin
      vertices_left <= vertices_left - 8'd1;
      vertex_address <= vertex_address + 6'd1;
    end
  end

  // TRIANGLE CHECKS
  // Lanes past T are written as dropped, so the bank word never holds a stale triangle.
  logic [127:0] lanes;
  logic [3:0]   lane_valid;
  logic [3:0]   out_of_range;
  logic [3:0]   drop;
  logic [3:0]   survive;
  logic [3:0]   dropped;
  logic [99:0]  triangle_word_data;
  logic [71:0]  survivor_indices;

  assign lanes = second_half ? beat_data[255:128] : beat_data[127:0];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_valid[j] = triangles_left > 8'(j);
      out_of_range[j] = (lanes[32*j +: 8] >= packet_vertices) | (lanes[32*j+8 +: 8] >= packet_vertices) | (lanes[32*j+16 +: 8] >= packet_vertices);
      drop[j] = lanes[32*j+24] | out_of_range[j] | ~lane_valid[j];
      survive[j] = triangle_step & packet_write & ~drop[j];
      dropped[j] = triangle_step & packet_write & lane_valid[j] & ~lanes[32*j+24] & out_of_range[j];
      triangle_word_data[25*j +: 25] = {drop[j], lanes[32*j +: 24]};
      survivor_indices[18*j +: 18] = {lanes[32*j+16 +: 6], lanes[32*j+8 +: 6], lanes[32*j +: 6]};
    end
  end

  // TRIANGLE WRITES
  logic triangle_write;

  assign triangle_write = triangle_step & packet_write;

  logic [3:0] dropped_lanes;

  // the drop count is summed a cycle after the compares
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      tw_valid <= '0;
      dropped_lanes <= '0;
      tri_dropped_count <= '0;
    end else begin
      tw_valid[0] <= triangle_write & ~packet_slot[0];
      tw_valid[1] <= triangle_write & packet_slot[0];
      dropped_lanes <= dropped;
      tri_dropped_count <= 3'(dropped_lanes[0]) + 3'(dropped_lanes[1]) + 3'(dropped_lanes[2]) + 3'(dropped_lanes[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (triangle_write) begin
      tw_addr <= {packet_slot[2:1], triangle_word};
      tw_data <= triangle_word_data;
    end
  end

  // MASK
  logic [63:0] mask;
  logic [7:0]  survivor_count;
  logic [6:0]  vertex_count;

  mow_ingress_mask u_mask (
    .clk             (clk),
    .clear           (header_step),
    .triangles_valid (triangle_write),
    .survive         (survive),
    .indices         (survivor_indices),
    .mask            (mask),
    .survivor_count  (survivor_count),
    .vertex_count    (vertex_count)
  );

  // VERTEX WRITES
  logic vertex_write;

  assign vertex_write = vertex_step & packet_write;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      vw_valid <= 1'b0;
    end else begin
      vw_valid <= vertex_write;
    end
  end

  always_ff @(posedge clk) begin
    if (vertex_write) begin
      vw_slot <= packet_slot;
      vw_addr <= vertex_address;
      vw_data <= beat_data;
    end
  end

  // BOUNDS FEED
  // A vertex waits two stages for the mask, which then holds every triangle of its packet.
  logic        vertex_stage_valid;
  logic [5:0]  vertex_stage_index;
  logic [31:0] vertex_stage_x;
  logic [31:0] vertex_stage_y;
  logic        start_stage_first;
  logic        start_stage_second;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      vertex_stage_valid <= 1'b0;
      bv_valid <= 1'b0;
      start_stage_first <= 1'b0;
      start_stage_second <= 1'b0;
      bv_start <= 1'b0;
    end else begin
      vertex_stage_valid <= vw_valid;
      bv_valid <= vertex_stage_valid;
      start_stage_first <= header_step & slot_free;
      start_stage_second <= start_stage_first;
      bv_start <= start_stage_second;
    end
  end

  always_ff @(posedge clk) begin
    if (vw_valid) begin
      vertex_stage_index <= vw_addr;
      vertex_stage_x <= vw_data[31:0];
      vertex_stage_y <= vw_data[63:32];
    end
    if (vertex_stage_valid) begin
      bv_include <= mask[vertex_stage_index];
      bv_x <= vertex_stage_x;
      bv_y <= vertex_stage_y;
    end
  end

  // END OF PACKET
  // The end of a packet to a free slot moves down six stages. Each result is taken at the stage where
  // the packet's own updates are in and the next packet's are not yet: survivors at 1, mask at 2,
  // bounds end at 3, population count at 5 and complete at 6, which is 8 cycles after the port took the beat.
  // A packet that ends on its header is empty; its results are forced to zero, since the header's own
  // clear of the mask and survivor count lands after these stages.
  logic [6:1] end_stage_valid;
  logic [6:1] end_stage_bad;
  logic [5:1] end_stage_empty;
  logic [2:0] end_stage_slot [1:6];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      end_stage_valid <= '0;
      bv_end <= 1'b0;
    end else begin
      end_stage_valid <= {end_stage_valid[5:1], end_step & end_accepted};
      bv_end <= end_stage_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    end_stage_bad <= {end_stage_bad[5:1], end_bad};
    end_stage_empty <= {end_stage_empty[4:1], end_bad | beat_header};
    end_stage_slot[1] <= end_slot;
    for (int k = 2; k <= 6; k++) begin
      end_stage_slot[k] <= end_stage_slot[k-1];
    end
    bv_slot <= end_stage_slot[3];
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      malformed <= 1'b0;
      packet_dropped <= 1'b0;
    end else begin
      malformed <= end_step & end_bad;
      packet_dropped <= header_step & ~slot_free;
    end
  end

  // SLOT TABLE
  mow_ingress_slot_table u_slot_table (
    .clk                   (clk),
    .rst_core_n            (rst_core_n),
    .header_valid          (header_step & slot_free),
    .header_slot           (beat_slot),
    .header_meshlet_id     (beat_data[63:32]),
    .header_eof            (beat_data[16]),
    .header_tri_count      (header_bad ? 8'd0 : header_triangles),
    .survivors_valid       (end_stage_valid[1]),
    .survivors_slot        (end_stage_slot[1]),
    .survivors             (end_stage_empty[1] ? 8'd0 : survivor_count),
    .mask_valid            (end_stage_valid[2]),
    .mask_slot             (end_stage_slot[2]),
    .mask                  (end_stage_empty[2] ? 64'd0 : mask),
    .vertex_valid          (end_stage_valid[5]),
    .vertex_slot           (end_stage_slot[5]),
    .vertex_survivors      (end_stage_empty[5] ? 7'd0 : vertex_count),
    .complete_valid        (end_stage_valid[6]),
    .complete_slot         (end_stage_slot[6]),
    .complete_malformed    (end_stage_bad[6]),
    .retire_valid          (retire_valid),
    .retire_slot           (retire_slot),
    .slot_occupied         (slot_occupied),
    .slot_complete         (slot_complete),
    .slot_malformed        (slot_malformed),
    .slot_eof              (slot_eof),
    .slot_meshlet_id       (slot_meshlet_id),
    .slot_tri_count        (slot_tri_count),
    .slot_survivors        (slot_survivors),
    .slot_mask             (slot_mask),
    .slot_vertex_survivors (slot_vertex_survivors)
  );

endmodule
