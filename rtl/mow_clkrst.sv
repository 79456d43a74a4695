// Reset synchronizers of the core and ring clock domains.
module mow_clkrst (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_mode,
  output logic rst_core_n,
  output logic rst_ring_n,
  output logic core_in_reset
);

  // CORE DOMAIN
  mow_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_core_n)
  );

  // RING DOMAIN
  // The ring reset asserts at a ring_clk edge, since the ring node's registers have synchronous
  // resets and the next node on the ring samples ring_out_valid whether or not it is in reset.
  mow_reset_sync #(
    .CLOCKED_ASSERTION (1'b1)
  ) u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_ring_n)
  );

  // Clock gates are held open by this, so that synchronous resets reach the registers behind them.
  assign core_in_reset = ~rst_core_n;

endmodule
