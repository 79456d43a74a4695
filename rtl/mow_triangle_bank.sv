// Triangle bank of two 128x64 SRAMs side by side, each word holding four 25-bit triangles.
module mow_triangle_bank (
  input  logic        clk,
  input  logic        rst_core_n,

  // write port, from ingress
  input  logic        tw_valid,
  input  logic [6:0]  tw_addr,
  input  logic [99:0] tw_data,

  // read port, from compaction
  input  logic        tr_valid,
  input  logic [6:0]  tr_addr,
  output logic        tr_grant,
  output logic [99:0] tr_data
);

  logic         macro_enable;
  logic [6:0]   macro_addr;
  logic [127:0] macro_write_data;
  logic [127:0] macro_read_data;
  logic [27:0]  unused_read_data;

  // ARBITER
  // Ingress writes win, since ingress cannot stall. Both requests come from registers, so the
  // selected request goes to the macro pins in the same cycle.
  assign tr_grant = tr_valid & ~tw_valid;
  assign macro_enable = tw_valid | tr_valid;
  assign macro_addr = tw_valid ? tw_addr : tr_addr;

  // bits 127:100 of the word are unused and written as zero
  assign macro_write_data = {28'd0, tw_data};

  // MACROS
  sram_128x64 u_sram_low (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (tw_valid),
    .addr  (macro_addr),
    .wdata (macro_write_data[63:0]),
    .rdata (macro_read_data[63:0])
  );

  sram_128x64 u_sram_high (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (tw_valid),
    .addr  (macro_addr),
    .wdata (macro_write_data[127:64]),
    .rdata (macro_read_data[127:64])
  );

  // READ DATA
  // A write also changes the macro output, so the read data is held here until the next granted read.
  logic read_pending;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= tr_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      tr_data <= macro_read_data[99:0];
    end
  end

  assign unused_read_data = macro_read_data[127:100];

  // PORT EXCLUSION
  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      assert (!(tw_valid && tr_grant));
    end
  end

endmodule
