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

  // CURRENT REQUEST
  logic [63:0] remaining;
  logic [6:0]  remaining_count;
  logic [2:0]  current_slot;
  logic        has_work;
  logic        last;
  logic        reserve_ready;
  logic        issue;
  logic        accept;
  logic [63:0] cleared;

  assign has_work = remaining_count != 7'd0;
  assign last = remaining_count == 7'd1;
  assign issue = has_work & reserve_ready;
  assign gr_ready = ~has_work | (issue & last);
  assign accept = gr_valid & gr_ready;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      remaining_count <= '0;
    end else if (accept) begin
      remaining_count <= slot_vertex_survivors[7*gr_slot +: 7];
    end else if (issue) begin
      remaining_count <= remaining_count - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      remaining <= slot_mask[64*gr_slot +: 64];
      current_slot <= gr_slot;
    end else if (issue) begin
      remaining <= cleared;
    end
  end

  // NEXT SET BIT
  // The search runs in groups of eight bits, so its depth stays near that of
  // an eight-bit priority encoder instead of a 64-bit chain.
  logic [7:0]  group_any;
  logic [7:0]  group_first;
  logic [63:0] lowest;
  logic [5:0]  next_addr;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |remaining[8*g +: 8];
    end
  end

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_first[g] = group_any[g] & ((group_any & ((8'd1 << g) - 8'd1)) == 8'd0);
    end
  end

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      for (int j = 0; j < 8; j++) begin
        lowest[8*g+j] = group_first[g] & remaining[8*g+j] & ((remaining[8*g +: 8] & ((8'd1 << j) - 8'd1)) == 8'd0);
      end
    end
  end

  assign cleared = remaining & ~lowest;

  always_comb begin
    next_addr = '0;
    for (int i = 0; i < 64; i++) begin
      if (lowest[i]) begin
        next_addr = next_addr | 6'(i);
      end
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
      issue_slot <= current_slot;
      issue_addr <= next_addr;
    end
  end

  // READ BUS
  logic [1:0]   side_valid;
  logic [255:0] side_data [0:1];
  logic [3:0]   side_select [0:1];
  logic [1:0]   far_valid;
  logic [255:0] far_data [0:1];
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

    mow_read_stage #(
      .INPUTS (4)
    ) u_far (
      .clk        (clk),
      .rst_core_n (rst_core_n),
      .in_valid   (side_select[side]),
      .in_data    (rd_data[1024*side +: 1024]),
      .out_valid  (far_valid[side]),
      .out_data   (far_data[side])
    );

    mow_read_stage #(
      .INPUTS (1)
    ) u_near (
      .clk        (clk),
      .rst_core_n (rst_core_n),
      .in_valid   (far_valid[side]),
      .in_data    (far_data[side]),
      .out_valid  (side_valid[side]),
      .out_data   (side_data[side])
    );
  end

  // CENTRE SELECT
  logic         fill_valid;
  logic [255:0] fill_data;

  assign fill_valid = |side_valid;
  assign fill_data = (side_data[0] & {256{side_valid[0]}}) | (side_data[1] & {256{side_valid[1]}});

  // OUTPUT FIFO
  // Eight entries cover the seven cycles from issue to FIFO write, so reads
  // go at full rate while gv_ready stays high.
  mow_gather_fifo #(
    .DEPTH_LOG2 (3)
  ) u_fifo (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .reserve_ready (reserve_ready),
    .reserve_valid (issue),
    .reserve_last  (last),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .out_valid     (gv_valid),
    .out_data      (gv_data),
    .out_last      (gv_last),
    .out_ready     (gv_ready)
  );

endmodule
