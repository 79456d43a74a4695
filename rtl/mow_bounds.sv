// Screen box of the surviving vertices of a slot and the bins it covers.
module mow_bounds (
  input  logic          clk,
  input  logic          rst_core_n,
  input  logic          core_in_reset,
  input  logic          scan_en,

  // configuration
  input  logic [3:0]    bin_wl,
  input  logic [3:0]    bin_hl,

  // vertices from ingress
  input  logic          bv_valid,
  input  logic          bv_include,
  input  logic [31:0]   bv_x,
  input  logic [31:0]   bv_y,
  input  logic          bv_start,
  input  logic          bv_end,
  input  logic [2:0]    bv_slot,

  // per slot results
  output logic [1023:0] slot_box,      // {y max, x max, y min, x min}
  output logic [127:0]  slot_rect,     // {y1, x1, y0, x0}
  output logic [7:0]    slot_covers,
  output logic          nan_event
);

  // Coordinates are kept as sort keys: the sign bit set for positive values, every bit inverted for
  // negative ones. Keys order as unsigned numbers in the IEEE order with -0.0 below +0.0.
  // Each key travels with its bin index and grid-edge flags, so the rectangle is known at once at the end.
  localparam int KEY = 32;
  localparam int INDEX = 4;
  localparam int BUNDLE = KEY + INDEX + 2;

  // EXPONENT OFFSETS
  // BIN_SIZE only changes while no slot is occupied, so one register stage is enough.
  logic [9:0] x_offset;
  logic [9:0] y_offset;

  always_ff @(posedge clk) begin
    x_offset <= 10'd0 - 10'd127 - {6'd0, bin_wl};
    y_offset <= 10'd0 - 10'd127 - {6'd0, bin_hl};
  end

  // INPUT STAGE
  logic              x_nan;
  logic              y_nan;
  logic              contribute;
  logic [KEY-1:0]    x_key;
  logic [KEY-1:0]    y_key;
  logic [INDEX-1:0]  x_index;
  logic [INDEX-1:0]  y_index;
  logic              x_below_zero;
  logic              y_below_zero;
  logic              x_beyond_grid;
  logic              y_beyond_grid;

  assign x_nan = (&bv_x[30:23]) & (|bv_x[22:0]);
  assign y_nan = (&bv_y[30:23]) & (|bv_y[22:0]);
  assign contribute = bv_valid & bv_include & ~x_nan & ~y_nan;

  assign x_key = bv_x[31] ? ~bv_x : {1'b1, bv_x[30:0]};
  assign y_key = bv_y[31] ? ~bv_y : {1'b1, bv_y[30:0]};

  mow_bin_index u_x_index (
    .value           (bv_x),
    .exponent_offset (x_offset),
    .index           (x_index),
    .below_zero      (x_below_zero),
    .beyond_grid     (x_beyond_grid)
  );

  mow_bin_index u_y_index (
    .value           (bv_y),
    .exponent_offset (y_offset),
    .index           (y_index),
    .below_zero      (y_below_zero),
    .beyond_grid     (y_beyond_grid)
  );

  logic              stage_valid;
  logic              stage_start;
  logic              stage_end;
  logic [2:0]        stage_slot;
  logic [BUNDLE-1:0] stage_x;
  logic [BUNDLE-1:0] stage_y;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      stage_valid <= 1'b0;
      stage_start <= 1'b0;
      stage_end <= 1'b0;
      nan_event <= 1'b0;
    end else begin
      stage_valid <= contribute;
      stage_start <= bv_start;
      stage_end <= bv_end;
      nan_event <= bv_valid & bv_include & (x_nan | y_nan);
    end
  end

  always_ff @(posedge clk) begin
    stage_slot <= bv_slot;
    stage_x <= {x_below_zero, x_beyond_grid, x_index, x_key};
    stage_y <= {y_below_zero, y_beyond_grid, y_index, y_key};
  end

  // ACCUMULATORS
  logic              any_vertex;
  logic [BUNDLE-1:0] x_min;
  logic [BUNDLE-1:0] x_max;
  logic [BUNDLE-1:0] y_min;
  logic [BUNDLE-1:0] y_max;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      any_vertex <= 1'b0;
    end else if (stage_start) begin
      any_vertex <= 1'b0;
    end else if (stage_valid) begin
      any_vertex <= 1'b1;
    end
  end

  // The first vertex always replaces the start values, which no ordinary key can equal.
  always_ff @(posedge clk) begin
    if (stage_start) begin
      x_min[KEY-1:0] <= '1;
      x_max[KEY-1:0] <= '0;
      y_min[KEY-1:0] <= '1;
      y_max[KEY-1:0] <= '0;
    end else if (stage_valid) begin
      if (stage_x[KEY-1:0] < x_min[KEY-1:0]) begin
        x_min <= stage_x;
      end
      if (stage_x[KEY-1:0] > x_max[KEY-1:0]) begin
        x_max <= stage_x;
      end
      if (stage_y[KEY-1:0] < y_min[KEY-1:0]) begin
        y_min <= stage_y;
      end
      if (stage_y[KEY-1:0] > y_max[KEY-1:0]) begin
        y_max <= stage_y;
      end
    end
  end

  // RESULT
  logic [127:0] box;
  logic [15:0]  rect;
  logic         covers;

  function automatic logic [31:0] key_to_float(input logic [KEY-1:0] key);
    key_to_float = key[31] ? {1'b0, key[30:0]} : ~key;
  endfunction

  assign box = {key_to_float(y_max[KEY-1:0]), key_to_float(x_max[KEY-1:0]), key_to_float(y_min[KEY-1:0]), key_to_float(x_min[KEY-1:0])};
  assign rect = {y_max[KEY+:INDEX], x_max[KEY+:INDEX], y_min[KEY+:INDEX], x_min[KEY+:INDEX]};

  // bundle flags: [BUNDLE-1] below zero, [BUNDLE-2] beyond the grid
  assign covers = any_vertex & ~x_max[BUNDLE-1] & ~y_max[BUNDLE-1] & ~x_min[BUNDLE-2] & ~y_min[BUNDLE-2];

  // SLOT REGISTERS
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic         gated_clk;
    logic [127:0] slot_box_register;
    logic [15:0]  slot_rect_register;
    logic         slot_covers_register;

    mow_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((stage_end & (stage_slot == 3'(s))) | core_in_reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slot_box_register <= box;
      slot_rect_register <= rect;
    end

    always_ff @(posedge gated_clk) begin
      if (!rst_core_n) begin
        slot_covers_register <= 1'b0;
      end else begin
        slot_covers_register <= covers;
      end
    end

    assign slot_box[s*128 +: 128] = slot_box_register;
    assign slot_rect[s*16 +: 16] = slot_rect_register;
    assign slot_covers[s] = slot_covers_register;
  end

endmodule
