// Prefix sum of a vertex mask, pipelined over three register stages.
module mow_compact_prefix (
  input  logic         clk,
  input  logic [63:0]  mask,
  output logic [383:0] remap
);

  // The mask is held for the whole slot, so the stages run without a valid and
  // the output is correct from the fourth cycle after the mask changes.

  // GROUP TOTALS
  logic [3:0] group_total [0:7];
  logic [3:0] total_q [0:7];

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_total[g] = '0;
      for (int j = 0; j < 8; j++) begin
        group_total[g] = group_total[g] + {3'b000, mask[8*g+j]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      total_q[g] <= group_total[g];
    end
  end

  // PARTIAL SUMS
  logic [3:0] sum_0_q;
  logic [4:0] sum_01_q;
  logic [4:0] sum_012_q;
  logic [4:0] sum_23_q;
  logic [4:0] sum_234_q;
  logic [4:0] sum_45_q;
  logic [4:0] sum_456_q;

  always_ff @(posedge clk) begin
    sum_0_q <= total_q[0];
    sum_01_q <= {1'b0, total_q[0]} + {1'b0, total_q[1]};
    sum_012_q <= {1'b0, total_q[0]} + {1'b0, total_q[1]} + {1'b0, total_q[2]};
    sum_23_q <= {1'b0, total_q[2]} + {1'b0, total_q[3]};
    sum_234_q <= {1'b0, total_q[2]} + {1'b0, total_q[3]} + {1'b0, total_q[4]};
    sum_45_q <= {1'b0, total_q[4]} + {1'b0, total_q[5]};
    sum_456_q <= {1'b0, total_q[4]} + {1'b0, total_q[5]} + {1'b0, total_q[6]};
  end

  // GROUP BASES
  logic [5:0] base_q [1:7];

  always_ff @(posedge clk) begin
    base_q[1] <= {2'b00, sum_0_q};
    base_q[2] <= {1'b0, sum_01_q};
    base_q[3] <= {1'b0, sum_012_q};
    base_q[4] <= {1'b0, sum_01_q} + {1'b0, sum_23_q};
    base_q[5] <= {1'b0, sum_01_q} + {1'b0, sum_234_q};
    base_q[6] <= {1'b0, sum_01_q} + {1'b0, sum_23_q} + {1'b0, sum_45_q};
    base_q[7] <= {1'b0, sum_01_q} + {1'b0, sum_23_q} + {1'b0, sum_456_q};
  end

  // COUNTS WITHIN A GROUP
  logic [2:0] group_local [0:7][1:7];

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      for (int j = 1; j < 8; j++) begin
        group_local[g][j] = '0;
        for (int i = 0; i < 7; i++) begin
          if (i < j) begin
            group_local[g][j] = group_local[g][j] + {2'b00, mask[8*g+i]};
          end
        end
      end
    end
  end

  // REMAP VALUES
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      for (int j = 0; j < 8; j++) begin
        if (g == 0 && j == 0) begin
          remap[0 +: 6] = '0;
        end else if (g == 0) begin
          remap[6*j +: 6] = {3'b000, group_local[0][j]};
        end else if (j == 0) begin
          remap[48*g +: 6] = base_q[g];
        end else begin
          remap[48*g+6*j +: 6] = base_q[g] + {3'b000, group_local[g][j]};
        end
      end
    end
  end

endmodule
