// Read requests of one side of the die, registered on their way to the vertex slots.
module mow_gather_request (
  input  logic       clk,
  input  logic       rst_core_n,
  input  logic       in_valid,
  input  logic [1:0] in_slot,
  input  logic [5:0] in_addr,
  output logic [3:0] rd_en,
  output logic [5:0] rd_addr,
  output logic [3:0] data_select
);

  // REQUEST REGISTERS
  logic [3:0] slot_enable;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_enable[s] = in_valid & (in_slot == 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      rd_en <= '0;
    end else begin
      rd_en <= slot_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      rd_addr <= in_addr;
    end
  end

  // READ DATA TIMING
  logic [3:0] select_delay;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      select_delay <= '0;
      data_select <= '0;
    end else begin
      select_delay <= rd_en;
      data_select <= select_delay;
    end
  end

endmodule
