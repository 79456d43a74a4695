// State and per-slot results of the eight ingress slots.
module mow_ingress_slot_table (
  input  logic         clk,
  input  logic         rst_core_n,

  // header of a packet to a free slot
  input  logic         header_valid,
  input  logic [2:0]   header_slot,
  input  logic [31:0]  header_meshlet_id,
  input  logic         header_eof,
  input  logic [7:0]   header_tri_count,

  // results after the last beat
  input  logic         survivors_valid,
  input  logic [2:0]   survivors_slot,
  input  logic [7:0]   survivors,
  input  logic         mask_valid,
  input  logic [2:0]   mask_slot,
  input  logic [63:0]  mask,
  input  logic         vertex_valid,
  input  logic [2:0]   vertex_slot,
  input  logic [6:0]   vertex_survivors,
  input  logic         complete_valid,
  input  logic [2:0]   complete_slot,
  input  logic         complete_malformed,

  // retire, from commit
  input  logic         retire_valid,
  input  logic [2:0]   retire_slot,

  output logic [7:0]   slot_occupied,
  output logic [7:0]   slot_complete,
  output logic [7:0]   slot_malformed,
  output logic [7:0]   slot_eof,
  output logic [255:0] slot_meshlet_id,
  output logic [63:0]  slot_tri_count,
  output logic [63:0]  slot_survivors,
  output logic [511:0] slot_mask,
  output logic [55:0]  slot_vertex_survivors
);

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic header_here;
    logic survivors_here;
    logic mask_here;
    logic vertex_here;
    logic complete_here;
    logic retire_here;

    assign header_here = header_valid & (header_slot == 3'(s));
    assign survivors_here = survivors_valid & (survivors_slot == 3'(s));
    assign mask_here = mask_valid & (mask_slot == 3'(s));
    assign vertex_here = vertex_valid & (vertex_slot == 3'(s));
    assign complete_here = complete_valid & (complete_slot == 3'(s));
    assign retire_here = retire_valid & (retire_slot == 3'(s));

    // STATE
    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        slot_occupied[s] <= 1'b0;
        slot_complete[s] <= 1'b0;
        slot_malformed[s] <= 1'b0;
      end else if (retire_here) begin
        slot_occupied[s] <= 1'b0;
        slot_complete[s] <= 1'b0;
        slot_malformed[s] <= 1'b0;
      end else begin
        if (header_here) begin
          slot_occupied[s] <= 1'b1;
        end
        if (complete_here) begin
          slot_complete[s] <= 1'b1;
          slot_malformed[s] <= complete_malformed;
        end
      end
    end

    // HEADER FIELDS
    // A malformed packet keeps its meshlet number but reads as no triangles and no end of frame.
    always_ff @(posedge clk) begin
      if (header_here) begin
        slot_meshlet_id[s*32 +: 32] <= header_meshlet_id;
        slot_eof[s] <= header_eof;
        slot_tri_count[s*8 +: 8] <= header_tri_count;
      end else if (complete_here && complete_malformed) begin
        slot_eof[s] <= 1'b0;
        slot_tri_count[s*8 +: 8] <= '0;
      end
    end

    // RESULTS
    always_ff @(posedge clk) begin
      if (survivors_here) begin
        slot_survivors[s*8 +: 8] <= survivors;
      end
      if (mask_here) begin
        slot_mask[s*64 +: 64] <= mask;
      end
      if (vertex_here) begin
        slot_vertex_survivors[s*7 +: 7] <= vertex_survivors;
      end
    end
  end

endmodule
