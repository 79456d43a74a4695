// Registered copy of the core reset for the synchronous resets and clock gates of one unit.
module mow_reset_copy (
  input  logic clk,
  input  logic rst_core_n,
  output logic unit_reset_n,
  output logic unit_in_reset
);

  // A core reset lasts at least 4 ring_clk cycles, so a copy one cycle late still resets every
  // register behind it and opens every clock gate long before the reset ends. The copy is a kit
  // flip-flop so that synthesis keeps one for each unit instead of merging the equal registers.
  DFFHQNx1_ASAP7_75t_R u_copy (
    .CLK (clk),
    .D   (rst_core_n),
    .QN  (unit_in_reset)
  );

  assign unit_reset_n = ~unit_in_reset;

endmodule
