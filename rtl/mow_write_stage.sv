// One register stage of the vertex write bus, serving four vertex slots.
module mow_write_stage #(
  parameter int FIRST_SLOT = 0   // 0 for the west slots 0..3, 4 for the east slots 4..7
) (
  input  logic         clk,
  input  logic         rst_core_n,

  // write bus from ingress
  input  logic         vw_valid,
  input  logic [2:0]   vw_slot,
  input  logic [5:0]   vw_addr,
  input  logic [255:0] vw_data,

  // to the vertex slots of this side
  output logic [3:0]   wr_en,
  output logic [5:0]   wr_addr,
  output logic [255:0] wr_data
);

  localparam logic [2:0] SIDE_SLOT = 3'(FIRST_SLOT);

  logic this_side;

  assign this_side = vw_valid & (vw_slot[2] == SIDE_SLOT[2]);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      wr_en <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        wr_en[k] <= this_side & (vw_slot[1:0] == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (this_side) begin
      wr_addr <= vw_addr;
      wr_data <= vw_data;
    end
  end

endmodule
