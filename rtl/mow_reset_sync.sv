// Reset synchronizer: releases after two clock edges, and asserts at once or after two edges.
module mow_reset_sync #(
  parameter bit CLOCKED_ASSERTION = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  if (CLOCKED_ASSERTION) begin : clocked
    // The clock runs throughout reset, so the assertion goes through both stages like the release
    // and reaches every register of the domain at one edge.
    always_ff @(posedge clk) begin
      first_stage <= rst_n;
      second_stage <= first_stage;
    end
  end else begin : immediate
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_stage <= 1'b0;
        second_stage <= 1'b0;
      end else begin
        first_stage <= 1'b1;
        second_stage <= first_stage;
      end
    end
  end

  // test mode bypass
  assign rst_sync_n = scan_mode ? rst_n : second_stage;

endmodule
