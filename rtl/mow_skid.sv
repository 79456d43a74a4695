// Two-entry skid buffer placed next to an input port with a ready.
module mow_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_core_n,

  // port side
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_hold,   // hold in_ready low in the next cycle

  // logic side
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready_flop;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             main_free;
  logic             spare_valid_next;

  // The reset AND after the ready flop stops a transfer in the first edge of a reset.
  assign in_ready = ready_flop & rst_core_n;

  assign accept = in_valid & in_ready;
  assign main_free = ~out_valid | out_ready;

  // An accepted beat always finds the spare entry empty, since ready is low while it is full.
  assign spare_valid_next = main_free ? 1'b0 : spare_valid | accept;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      ready_flop <= 1'b1;
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      ready_flop <= ~spare_valid_next & ~in_hold;
      spare_valid <= spare_valid_next;
      if (main_free) begin
        out_valid <= spare_valid | accept;
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (main_free) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (!main_free && accept) begin
      spare_data <= in_data;
    end
  end

endmodule
