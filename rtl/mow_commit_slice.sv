// Two-entry output register slice whose output and input ready come from flip-flops.
module mow_commit_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_core_n,

  // logic side
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // port side
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             out_free;

  assign in_ready = ~spare_valid;
  assign accept = in_valid & ~spare_valid;

  // The port ready only advances the slice.
  assign out_free = ~out_valid | out_ready;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= spare_valid | accept;
        spare_valid <= 1'b0;
      end else if (accept) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (out_free && (spare_valid || accept)) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (!out_free && accept) begin
      spare_data <= in_data;
    end
  end

endmodule
