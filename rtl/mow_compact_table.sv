// Remap table of a slot with its index lookups.
module mow_compact_table #(
  parameter int LOOKUPS = 12
) (
  input  logic                   clk,
  input  logic                   core_in_reset,
  input  logic                   scan_en,
  input  logic                   load,
  input  logic [383:0]           remap,
  input  logic [LOOKUPS*6-1:0]   index,
  output logic [LOOKUPS*6-1:0]   value
);

  // CLOCK GATE
  logic table_clk;

  mow_clock_gate u_gate (
    .clk         (clk),
    .enable      (load | core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // TABLE
  logic [5:0] entry_q [0:63];

  always_ff @(posedge table_clk) begin
    for (int i = 0; i < 64; i++) begin
      entry_q[i] <= remap[6*i +: 6];
    end
  end

  // LOOKUPS
  always_comb begin
    for (int j = 0; j < LOOKUPS; j++) begin
      value[6*j +: 6] = entry_q[index[6*j +: 6]];
    end
  end

endmodule
