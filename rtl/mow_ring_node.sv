// Register ring node: forwards foreign words and serves the requests addressed to this block.
module mow_ring_node (
  input  logic        ring_clk,
  input  logic        rst_ring_n,
  input  logic [3:0]  ring_id,

  // ring
  input  logic        ring_in_valid,
  input  logic [49:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [49:0] ring_out_data,

  // crossing to the core domain
  input  logic        core_in_reset,
  output logic        req,
  output logic [7:0]  req_address,
  output logic        req_write,
  output logic [31:0] req_write_data,
  input  logic        ack,
  input  logic [31:0] ack_read_data,
  input  logic        ack_error
);

  // SYNCHRONIZERS
  logic ack_sync;
  logic core_in_reset_sync;

  mow_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (rst_ring_n),
    .d     (ack),
    .q     (ack_sync)
  );

  mow_sync #(
    .WIDTH (1)
  ) u_core_in_reset_sync (
    .clk   (ring_clk),
    .rst_n (rst_ring_n),
    .d     (core_in_reset),
    .q     (core_in_reset_sync)
  );

  // INPUT WORD
  logic [3:0] in_node;
  logic       in_response;
  logic       in_write;
  logic [7:0] in_address;
  logic       take;
  logic       forward;
  logic       refuse;
  logic       accept;

  assign in_node = ring_in_data[49:46];
  assign in_response = ring_in_data[45];
  assign in_write = ring_in_data[44];
  assign in_address = ring_in_data[39:32];

  assign take = ring_in_valid & ~in_response & (in_node == ring_id);
  assign forward = ring_in_valid & ~take;

  logic busy;        // access in progress or response not sent
  logic response_ready;
  logic response_error;
  logic [31:0] response_data;

  assign refuse = take & (busy | core_in_reset_sync);
  assign accept = take & ~busy & ~core_in_reset_sync;

  // ACCESS CONTROL
  logic starting;
  logic abort;
  logic complete;
  logic send_response;

  // A new req waits until the acknowledge of the previous access has fallen.
  assign starting = busy & ~req & ~response_ready;
  assign abort = (starting | req) & core_in_reset_sync;
  assign complete = req & ack_sync & ~core_in_reset_sync;
  assign send_response = response_ready & ~forward & ~refuse;

  always_ff @(posedge ring_clk) begin
    if (!rst_ring_n) begin
      busy <= 1'b0;
      req <= 1'b0;
      response_ready <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end else if (send_response) begin
        busy <= 1'b0;
      end

      if (starting & ~core_in_reset_sync & ~ack_sync) begin
        req <= 1'b1;
      end else if (abort | complete) begin
        req <= 1'b0;
      end

      if (abort | complete) begin
        response_ready <= 1'b1;
      end else if (send_response) begin
        response_ready <= 1'b0;
      end
    end
  end

  // HELD REQUEST
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      req_address <= in_address;
      req_write <= in_write;
      req_write_data <= ring_in_data[31:0];
    end
  end

  // RESPONSE CAPTURE
  // An access cut by a core reset is answered with an error, since its outcome is unknown.
  always_ff @(posedge ring_clk) begin
    if (abort) begin
      response_error <= 1'b1;
      response_data <= '0;
    end else if (complete) begin
      response_error <= ack_error;
      response_data <= ack_read_data;
    end
  end

  // OUTPUT REGISTERS
  logic        out_valid;
  logic [49:0] out_data;

  always_ff @(posedge ring_clk) begin
    if (!rst_ring_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= forward | refuse | send_response;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward) begin
      out_data <= ring_in_data;
    end else if (refuse) begin
      out_data <= {ring_id, 1'b1, in_write, 1'b1, 3'b000, in_address, 32'd0};
    end else begin
      out_data <= {ring_id, 1'b1, req_write, response_error, 3'b000, req_address, response_data};
    end
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_data;

endmodule
