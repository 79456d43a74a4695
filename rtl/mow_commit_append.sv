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

  // The address BIN_BASE + (b << STRIDE_LOG2) + 4t takes three stages: the bin offset, two
  // parts of the sum with their carries, then the carry into the upper part on the way to the queue.

  // OFFSET STAGE
  // The bin offset is shifted before the stage register. A kept append has 4t below 2^STRIDE_LOG2,
  // so the bin offset and 4t share no bit and OR as a sum.
  logic        offset_valid;
  logic [31:2] offset_bin;
  logic [22:0] offset_tail;
  logic        offset_drop;
  logic        offset_last;
  logic        offset_keep;         // goes on to the queue
  logic [4:0]  shift;
  logic [31:2] offset;

  always_ff @(posedge clk) begin
    shift <= stride_log2 - 5'd2;
  end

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
      offset_bin <= {22'd0, append_bin} << shift;
      offset_tail <= append_tail;
      offset_drop <= append_drop;
      offset_last <= append_last;
    end
  end

  assign offset = offset_bin | {7'd0, offset_tail};

  // A dropped append goes on only when it is the slot's last, as the end marker.
  assign offset_keep = offset_valid & (~offset_drop | offset_last);

  // SUM STAGE
  logic        low_valid;
  logic [17:2] low_sum;
  logic        low_carry;
  logic [31:18] middle_sum;
  logic        middle_carry;
  logic        low_drop;
  logic        low_last;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      low_valid <= 1'b0;
    end else begin
      low_valid <= offset_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (offset_keep) begin
      {low_carry, low_sum} <= {1'b0, bin_base[17:2]} + {1'b0, offset[17:2]};
      {middle_carry, middle_sum} <= {1'b0, bin_base[31:18]} + {1'b0, offset[31:18]};
      low_drop <= offset_drop;
      low_last <= offset_last;
    end
  end

  // QUEUE
  logic [39:2] address;
  logic [39:2] entry_address [0:3];
  logic [3:0]  entry_last;
  logic [3:0]  entry_drop;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic [2:0]  occupancy_next;

  // The top byte of BIN_BASE only takes the carry, so its increment is prepared.
  logic [39:32] base_top_plus_one;
  logic [32:18] high_sum;

  always_ff @(posedge clk) begin
    base_top_plus_one <= bin_base[39:32] + 8'd1;
  end

  // the two carries into the top byte never come together
  assign high_sum = {1'b0, middle_sum} + 15'(low_carry);
  assign address = {((high_sum[32] | middle_carry) ? base_top_plus_one : bin_base[39:32]), high_sum[31:18], low_sum};

  assign count_next = count + {2'd0, low_valid} - {2'd0, queue_pop};

  // Appends in the pipeline and the queue, next cycle: room for one more is kept in a flip-flop.
  assign occupancy_next = count_next + {2'd0, offset_keep} + {2'd0, append_fire};

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      queue_valid <= 1'b0;
      queue_next_known <= 1'b0;
      append_room <= 1'b0;
    end else begin
      if (low_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
      queue_valid <= count_next != 3'd0;
      // The entry behind the head is known (kept, or the end marker), so the head is known not to be final.
      queue_next_known <= (count_next >= 3'd2) | offset_keep | (append_fire & (~append_drop | append_last));
      append_room <= occupancy_next < 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (low_valid) begin
      entry_address[write_pointer] <= address;
      entry_last[write_pointer] <= low_last;
      entry_drop[write_pointer] <= low_drop;
    end
  end

  assign queue_address = entry_address[read_pointer];
  assign queue_last = entry_last[read_pointer];
  assign queue_drop = entry_drop[read_pointer];

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      assert (!low_valid || count != 3'd4 || queue_pop);
      assert (!queue_pop || queue_valid);
      assert (!append_fire || append_room);
    end
  end

endmodule
