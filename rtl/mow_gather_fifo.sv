// Output FIFO of the gather unit; an entry is reserved when its read is issued.
module mow_gather_fifo #(
  parameter int DEPTH_LOG2 = 3
) (
  input  logic         clk,
  input  logic         rst_core_n,
  output logic         reserve_ready,
  input  logic         reserve_valid,
  input  logic         reserve_last,
  input  logic         fill_next,        // a fill comes in the next cycle
  input  logic [255:0] fill_data,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic         out_last,
  input  logic         out_ready
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic pop;

  assign pop = out_valid & out_ready;

  // RESERVATIONS
  logic [DEPTH_LOG2:0] reserved_count;
  logic [DEPTH_LOG2:0] reserved_next;
  logic [DEPTH-1:0]    reserve_select;

  assign reserved_next = reserved_count + (DEPTH_LOG2+1)'(reserve_valid) - (DEPTH_LOG2+1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      reserved_count <= '0;
      reserve_ready <= 1'b1;
      reserve_select <= DEPTH'(1);
    end else begin
      reserved_count <= reserved_next;
      reserve_ready <= reserved_next != (DEPTH_LOG2+1)'(DEPTH);
      if (reserve_valid) begin
        reserve_select <= {reserve_select[DEPTH-2:0], reserve_select[DEPTH-1]};
      end
    end
  end

  // FILLS
  // Write enables are registered one-hot selects, one flip-flop per entry.
  logic [DEPTH-1:0] fill_select;
  logic [DEPTH-1:0] write_enable;
  logic             fill_valid;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      fill_select <= DEPTH'(1);
      write_enable <= '0;
      fill_valid <= 1'b0;
    end else begin
      write_enable <= fill_select & {DEPTH{fill_next}};
      fill_valid <= fill_next;
      if (fill_next) begin
        fill_select <= {fill_select[DEPTH-2:0], fill_select[DEPTH-1]};
      end
    end
  end

  // ENTRIES
  logic [255:0] entry_data [0:DEPTH-1];
  logic         entry_last [0:DEPTH-1];

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_enable[i]) begin
        entry_data[i] <= fill_data;
      end
      if (reserve_valid && reserve_select[i]) begin
        entry_last[i] <= reserve_last;
      end
    end
  end

  // OUTPUT
  logic [DEPTH_LOG2:0] filled_count;
  logic [DEPTH_LOG2:0] filled_next;
  logic [DEPTH-1:0]    read_select;

  assign filled_next = filled_count + (DEPTH_LOG2+1)'(fill_valid) - (DEPTH_LOG2+1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      filled_count <= '0;
      out_valid <= 1'b0;
      read_select <= DEPTH'(1);
    end else begin
      filled_count <= filled_next;
      out_valid <= filled_next != '0;
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  always_comb begin
    out_data = '0;
    out_last = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      out_data = out_data | (entry_data[i] & {256{read_select[i]}});
      out_last = out_last | (entry_last[i] & read_select[i]);
    end
  end

endmodule
