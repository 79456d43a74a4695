// Address pipeline and queue of the appends, between the tail cache and the W channel.
module mow_commit_append (
  input  logic         clk,
  input  logic         rst_core_n,

  input  logic [39:2]  bin_base,
  input  logic [4:0]   stride_log2,

  // appends from the tail cache
  output logic         append_room,
  input  logic         append_fire,
  input  logic [7:0]   append_bin,
  input  logic [22:0]  append_tail,
  input  logic         append_drop,
  input  logic         append_last,

  // queue head, to the writer
  output logic         queue_valid,
  output logic [39:2]  queue_address,
  output logic         queue_last,
  output logic         queue_drop,
  output logic         queue_next_known,
  input  logic         queue_pop,

  output logic         append_dropped
);

  // OFFSET STAGE
  // A kept append has 4t below 2^STRIDE_LOG2, so the bin offset and 4t share no bit and OR as a sum.
  logic        offset_valid;
  logic [7:0]  offset_bin;
  logic [22:0] offset_tail;
  logic        offset_drop;
  logic        offset_last;
  logic [31:2] bin_offset;
  logic [31:2] offset;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      offset_valid <= 1'b0;
      append_dropped <= 1'b0;
    end else begin
      offset_valid <= append_fire;
      append_dropped <= append_fire & append_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (append_fire) begin
      offset_bin <= append_bin;
      offset_tail <= append_tail;
      offset_drop <= append_drop;
      offset_last <= append_last;
    end
  end

  assign bin_offset = {22'd0, offset_bin} << (stride_log2 - 5'd2);
  assign offset = bin_offset | {7'd0, offset_tail};

  // ADDRESS STAGE
  // A dropped append goes on only when it is the slot's last, as the end marker.
  logic        sum_valid;
  logic [31:2] sum_offset;
  logic        sum_drop;
  logic        sum_last;
  logic [39:2] address;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= offset_valid & (~offset_drop | offset_last);
    end
  end

  always_ff @(posedge clk) begin
    if (offset_valid) begin
      sum_offset <= offset;
      sum_drop <= offset_drop;
      sum_last <= offset_last;
    end
  end

  assign address = bin_base + {8'd0, sum_offset};

  // QUEUE
  logic [39:2] entry_address [0:3];
  logic [3:0]  entry_last;
  logic [3:0]  entry_drop;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  occupancy;

  assign count = write_pointer - read_pointer;
  assign occupancy = count + {2'd0, offset_valid} + {2'd0, sum_valid};
  assign append_room = occupancy < 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (sum_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      entry_address[write_pointer[1:0]] <= address;
      entry_last[write_pointer[1:0]] <= sum_last;
      entry_drop[write_pointer[1:0]] <= sum_drop;
    end
  end

  assign queue_valid = count != 3'd0;

  // The entry behind the head is known (kept, or the end marker), so the head is known not to be final.
  assign queue_next_known = (count >= 3'd2) | sum_valid | (offset_valid & (~offset_drop | offset_last));
  assign queue_address = entry_address[read_pointer[1:0]];
  assign queue_last = entry_last[read_pointer[1:0]];
  assign queue_drop = entry_drop[read_pointer[1:0]];

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      assert (!sum_valid || count != 3'd4);
      assert (!queue_pop || queue_valid);
    end
  end

endmodule
