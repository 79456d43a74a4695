// Adds a carry into a wide registered value, with the carry chain cut into 7-bit groups.
module mow_commit_carry #(
  parameter int WIDTH = 28
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  input  logic             carry,
  output logic [WIDTH-1:0] sum
);

  // The all-ones flag of each group is taken from the value of the cycle before, so the value
  // must be stable for a cycle before a carry comes in.
  localparam int GROUPS = (WIDTH + 6) / 7;

  logic [GROUPS-2:0] group_ones;
  logic [GROUPS-1:0] group_carry;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = 7 * g;
    localparam int SIZE = (WIDTH - LOW < 7) ? WIDTH - LOW : 7;

    if (g < GROUPS - 1) begin : g_ones
      always_ff @(posedge clk) begin
        group_ones[g] <= &value[LOW +: SIZE];
      end
    end

    if (g == 0) begin : g_first
      assign group_carry[g] = carry;
    end else begin : g_next
      assign group_carry[g] = carry & (&group_ones[g-1:0]);
    end

    assign sum[LOW +: SIZE] = value[LOW +: SIZE] + SIZE'(group_carry[g]);
  end

endmodule
