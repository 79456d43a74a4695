// Vertex slot of one 64x256 SRAM with registers at its pins, behind its own clock gate.
module mow_vertex_slot (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         core_in_reset,
  input  logic         scan_en,

  // write port, from the write bus
  input  logic         wr_en,
  input  logic [5:0]   wr_addr,
  input  logic [255:0] wr_data,

  // read port, from gather
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  output logic [255:0] rd_data
);

  logic         gated_clk;
  logic         request_enable;
  logic         request_write;
  logic [5:0]   request_addr;
  logic [255:0] request_data;

  // CLOCK GATE
  // open for a new request and for the macro cycle of a request
  mow_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (wr_en | rd_en | request_enable | core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // REQUEST REGISTERS
  always_ff @(posedge gated_clk) begin
    if (!rst_core_n) begin
      request_enable <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_enable <= wr_en | rd_en;
      request_write <= wr_en;
    end
  end

  // The write data bus only changes when a slot of this side is written, so it is taken without an enable.
  always_ff @(posedge gated_clk) begin
    request_addr <= wr_en ? wr_addr : rd_addr;
    request_data <= wr_data;
  end

  // MACRO
  // Read data comes straight from the macro, two cycles after rd_en, and the first read-bus stage
  // of gather registers it. The macro holds it until its next access, and a slot is never written
  // while it is gathered.
  sram_64x256 u_sram (
    .clk   (gated_clk),
    .ce    (request_enable),
    .we    (request_write),
    .addr  (request_addr),
    .wdata (request_data),
    .rdata (rd_data)
  );

  // A slot is written while it fills and read while it is gathered, never both.
  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      assert (!(wr_en && rd_en));
    end
  end

endmodule
