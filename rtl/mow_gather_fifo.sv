// Output FIFO of the gather unit; an entry is reserved when its read is issued.
module mow_gather_fifo #(
  parameter int DEPTH_LOG2 = 3
) (
  input  logic         clk,
  input  logic         rst_core_n,
  output logic         reserve_ready,
  input  logic         reserve_valid,
  input  logic         reserve_last,
  input  logic         fill_valid,
  input  logic [255:0] fill_data,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic         out_last,
  input  logic         out_ready
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // POINTERS
  logic [DEPTH_LOG2:0] reserve_pointer;
  logic [DEPTH_LOG2:0] fill_pointer;
  logic [DEPTH_LOG2:0] read_pointer;
  logic                pop;

  assign reserve_ready = (reserve_pointer ^ read_pointer) != {1'b1, {DEPTH_LOG2{1'b0}}};
  assign out_valid = fill_pointer != read_pointer;
  assign pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      reserve_pointer <= '0;
      fill_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (reserve_valid) begin
        reserve_pointer <= reserve_pointer + 1'b1;
      end
      if (fill_valid) begin
        fill_pointer <= fill_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // ENTRIES
  logic [255:0] entry_data [0:DEPTH-1];
  logic         entry_last [0:DEPTH-1];

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (fill_valid && fill_pointer[DEPTH_LOG2-1:0] == DEPTH_LOG2'(i)) begin
        entry_data[i] <= fill_data;
      end
      if (reserve_valid && reserve_pointer[DEPTH_LOG2-1:0] == DEPTH_LOG2'(i)) begin
        entry_last[i] <= reserve_last;
      end
    end
  end

  assign out_data = entry_data[read_pointer[DEPTH_LOG2-1:0]];
  assign out_last = entry_last[read_pointer[DEPTH_LOG2-1:0]];

endmodule
