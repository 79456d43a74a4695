// Bin column or row of one FP32 coordinate, with the grid-edge flags of the box rules.
module mow_bin_index (
  input  logic [31:0] value,
  input  logic [9:0]  exponent_offset,   // -(127 + log2 of the bin size), two's complement
  output logic [3:0]  index,
  output logic        below_zero,        // value < 0, with -0.0 not below 0
  output logic        beyond_grid        // value >= 16 bins
);

  logic       negative;
  logic [9:0] scale;
  logic       scale_negative;
  logic       scale_large;
  logic [3:0] inside_index;

  assign negative = value[31];

  // floor(value / bin size) is below 1 for scale < 0 and at least 16 for scale >= 4
  assign scale = {2'b00, value[30:23]} + exponent_offset;
  assign scale_negative = scale[9];
  assign scale_large = ~scale[9] & (|scale[8:2]);

  // leading one and the top mantissa bits
  always_comb begin
    case (scale[1:0])
      2'd0: inside_index = 4'd1;
      2'd1: inside_index = {3'b001, value[22]};
      2'd2: inside_index = {2'b01, value[22:21]};
      default: inside_index = {1'b1, value[22:20]};
    endcase
  end

  // CLAMP
  always_comb begin
    if (negative || scale_negative) begin
      index = 4'd0;
    end else if (scale_large) begin
      index = 4'd15;
    end else begin
      index = inside_index;
    end
  end

  assign below_zero = negative & (|value[30:0]);
  assign beyond_grid = ~negative & scale_large;

endmodule
