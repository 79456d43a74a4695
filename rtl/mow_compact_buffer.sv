// Triangle buffer of twelve beats of 32 six-bit bytes, written one whole beat at a time.
module mow_compact_buffer (
  input  logic         clk,
  input  logic         core_in_reset,
  input  logic         scan_en,
  input  logic [11:0]  beat_write,
  input  logic [191:0] write_data,
  input  logic [3:0]   read_beat,
  output logic [191:0] read_data
);

  // BEATS
  logic [11:0]  beat_enable;
  logic [11:0]  beat_clk;
  logic [191:0] beat_read [0:11];

  for (genvar i = 0; i < 12; i++) begin : g_beat
    logic [191:0] beat_q;

    assign beat_enable[i] = beat_write[i] | core_in_reset;

    mow_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (beat_clk[i])
    );

    always_ff @(posedge beat_clk[i]) begin
      beat_q <= write_data;
    end

    assign beat_read[i] = beat_q & {192{read_beat == 4'(i)}};
  end

  // READ SELECT
  always_comb begin
    read_data = '0;
    for (int i = 0; i < 12; i++) begin
      read_data = read_data | beat_read[i];
    end
  end

endmodule
