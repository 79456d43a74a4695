// Retires slots in order and returns their credits.
module mow_commit_retire (
  input  logic       clk,
  input  logic       rst_core_n,

  // state of each slot
  input  logic [7:0] decided,
  input  logic [7:0] writes,
  input  logic [7:0] end_of_frame,
  input  logic [7:0] triangles_done,
  input  logic       sequence_done,
  input  logic [2:0] sequence_slot,

  // beats in the W slice
  input  logic       w_out_valid,
  input  logic [2:0] w_out_slot,
  input  logic [1:0] w_held_valid,
  input  logic [5:0] w_held_slot,

  output logic       retire_valid,
  output logic [2:0] retire_slot,
  output logic       clear_valid,
  output logic [2:0] clear_slot,
  output logic       frame_start,
  output logic [2:0] retire_pointer,

  output logic       crd_valid,
  output logic [2:0] crd_slot
);

  logic [7:0] written;              // all beats of the slot are in the W slice or beyond
  logic       beats_held;
  logic       retire_now;
  logic       credit_flop;

  // a beat of this slot still in the W slice
  assign beats_held = (w_out_valid & (w_out_slot == retire_pointer)) | (w_held_valid[0] & (w_held_slot[2:0] == retire_pointer)) | (w_held_valid[1] & (w_held_slot[5:3] == retire_pointer));
  assign retire_now = decided[retire_pointer] & triangles_done[retire_pointer] & (~writes[retire_pointer] | (written[retire_pointer] & ~beats_held));

  // RETIRE
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      retire_pointer <= '0;
      retire_valid <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      retire_valid <= retire_now;
      frame_start <= retire_now & end_of_frame[retire_pointer];
      if (retire_now) begin
        retire_pointer <= retire_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire_now) begin
      retire_slot <= retire_pointer;
    end
  end

  // CREDIT
  // The slot's decision is cleared with the credit, a cycle after the slot table has seen the
  // retire, so that a slot is never decided again from its old complete flag.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      credit_flop <= 1'b0;
    end else begin
      credit_flop <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      crd_slot <= '0;
    end else if (retire_valid) begin
      crd_slot <= retire_slot;
    end
  end

  assign crd_valid = credit_flop & rst_core_n;
  assign clear_valid = credit_flop;
  assign clear_slot = crd_slot;

  for (genvar s = 0; s < 8; s++) begin : g_written
    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        written[s] <= 1'b0;
      end else if (sequence_done && sequence_slot == 3'(s)) begin
        written[s] <= 1'b1;
      end else if (clear_valid && clear_slot == 3'(s)) begin
        written[s] <= 1'b0;
      end
    end
  end

endmodule
