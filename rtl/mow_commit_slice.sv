// Output register slice with a two-entry queue in front of the output register.
module mow_commit_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_core_n,

  // logic side
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // held entries, for the retire
  output logic [1:0]       held_valid,
  output logic [WIDTH-1:0] held_data [0:1],

  // port side
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The port ready only loads the output register from a queue entry, and the logic side
  // sees a ready that comes from flip-flops.
  logic [1:0]       entry_valid;
  logic [WIDTH-1:0] entry_data [0:1];
  logic             write_pointer;
  logic             read_pointer;
  logic             out_free;
  logic             head_valid;

  assign in_ready = ~(entry_valid[0] & entry_valid[1]);
  assign out_free = ~out_valid | out_ready;
  assign head_valid = entry_valid[read_pointer];

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (in_valid && write_pointer == 1'(e)) begin
          entry_valid[e] <= 1'b1;
        end else if (out_free && read_pointer == 1'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end
      if (in_valid) begin
        write_pointer <= ~write_pointer;
      end
      if (out_free) begin
        out_valid <= head_valid;
        if (head_valid) begin
          read_pointer <= ~read_pointer;
        end
      end
    end
  end

  // DATA
  // A free entry loads every cycle, so its enable comes from flip-flops only.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!entry_valid[e]) begin
        entry_data[e] <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= entry_data[read_pointer];
    end
  end

  assign held_valid = entry_valid;
  assign held_data = entry_data;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      assert (!in_valid || in_ready);
    end
  end

endmodule
