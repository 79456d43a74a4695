// Referenced-vertex mask, survivor count and mask population count of the packet in ingress.
module mow_ingress_mask (
  input  logic        clk,

  // triangle step, from the ingress beat stage
  input  logic        clear,            // header of the next packet
  input  logic        triangles_valid,
  input  logic [3:0]  survive,
  input  logic [71:0] indices,          // triangle j at [18j +: 18], {index 2, index 1, index 0}

  output logic [63:0] mask,
  output logic [7:0]  survivor_count,
  output logic [6:0]  vertex_count      // population count of mask three cycles earlier
);

  // INDEX REGISTERS
  logic        index_clear;
  logic [3:0]  index_survive;
  logic [71:0] index_values;

  always_ff @(posedge clk) begin
    index_clear <= clear;
    index_survive <= survive;
  end

  always_ff @(posedge clk) begin
    if (triangles_valid) begin
      index_values <= indices;
    end
  end

  // SURVIVOR COUNT
  logic [2:0] step_survivors;

  assign step_survivors = 3'(index_survive[0]) + 3'(index_survive[1]) + 3'(index_survive[2]) + 3'(index_survive[3]);

  always_ff @(posedge clk) begin
    if (index_clear) begin
      survivor_count <= '0;
    end else begin
      survivor_count <= survivor_count + 8'(step_survivors);
    end
  end

  // INDEX DECODE
  logic [63:0] decoded;
  logic [63:0] hit;
  logic        hit_clear;

  always_comb begin
    decoded = '0;
    for (int v = 0; v < 64; v++) begin
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 3; i++) begin
          decoded[v] = decoded[v] | (index_survive[j] & (index_values[18*j+6*i +: 6] == 6'(v)));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    hit <= decoded;
    hit_clear <= index_clear;
  end

  // MASK
  always_ff @(posedge clk) begin
    if (hit_clear) begin
      mask <= '0;
    end else begin
      mask <= mask | hit;
    end
  end

  // POPULATION COUNT
  logic [2:0] nibble_count [16];
  logic [4:0] quarter_count [4];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      nibble_count[n] <= 3'(mask[4*n]) + 3'(mask[4*n+1]) + 3'(mask[4*n+2]) + 3'(mask[4*n+3]);
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      quarter_count[q] <= 5'(nibble_count[4*q]) + 5'(nibble_count[4*q+1]) + 5'(nibble_count[4*q+2]) + 5'(nibble_count[4*q+3]);
    end
  end

  always_ff @(posedge clk) begin
    vertex_count <= 7'(quarter_count[0]) + 7'(quarter_count[1]) + 7'(quarter_count[2]) + 7'(quarter_count[3]);
  end

endmodule
