// One register stage of the vertex read bus, with a one-hot AND-OR select of its inputs.
module mow_read_stage #(
  parameter int INPUTS = 1
) (
  input  logic                    clk,
  input  logic                    rst_core_n,
  input  logic [INPUTS-1:0]       in_valid,
  input  logic [INPUTS*256-1:0]   in_data,
  output logic                    out_valid,
  output logic [255:0]            out_data
);

  // SELECT
  logic [255:0] selected;

  always_comb begin
    selected = '0;
    for (int i = 0; i < INPUTS; i++) begin
      selected = selected | (in_data[256*i +: 256] & {256{in_valid[i]}});
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= |in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|in_valid) begin
      out_data <= selected;
    end
  end

endmodule
