// Compaction of complete slots, in retire order, into two triangle buffers.
module mow_compact #(
  parameter int TRI_PER_CYCLE = 4
) (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         core_in_reset,
  input  logic         scan_en,
  input  logic [7:0]   slot_complete,
  input  logic [7:0]   slot_malformed,
  input  logic [63:0]  slot_tri_count,
  input  logic [63:0]  slot_survivors,
  input  logic [511:0] slot_mask,
  output logic [1:0]   tr_valid,
  output logic [13:0]  tr_addr,
  input  logic [1:0]   tr_grant,
  input  logic [199:0] tr_data,
  output logic [1:0]   tb_ready,
  output logic [5:0]   tb_slot,
  output logic [7:0]   tb_beats,
  input  logic         tb_rd_buf,
  input  logic [3:0]   tb_rd_beat,
  output logic [255:0] tb_rd_data,
  input  logic [1:0]   tb_release
);

  localparam int LANES = TRI_PER_CYCLE;
  localparam int CHUNKS = (4 + LANES - 1) / LANES;
  localparam int LOOKUPS = 3 * LANES;

  // SLOT TABLE COPY
  logic [7:0] complete_q;
  logic [7:0] empty_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      complete_q <= '0;
    end else begin
      complete_q <= slot_complete;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      empty_q[s] <= slot_malformed[s] | (slot_survivors[8*s +: 8] == 8'd0);
    end
  end

  // SLOT START
  logic [2:0] pointer;
  logic       next_buffer;
  logic [7:0] taken;
  logic [1:0] filling;
  logic [1:0] buffer_free;
  logic       active;
  logic       start;
  logic       start_empty;
  logic       start_work;
  logic       flush_pending;
  logic       done;
  logic       done_buffer;
  logic [3:0] done_beats;

  assign buffer_free = ~tb_ready & ~filling;
  assign start = complete_q[pointer] & ~taken[pointer] & buffer_free[next_buffer] & (empty_q[pointer] | ~active);
  assign start_empty = start & empty_q[pointer];
  assign start_work = start & ~empty_q[pointer];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pointer <= '0;
      next_buffer <= 1'b0;
    end else if (start) begin
      pointer <= pointer + 3'd1;
      next_buffer <= ~next_buffer;
    end
  end

  // A slot stays taken until its complete flag falls at retire, so a pointer
  // that comes round again early cannot start the old contents twice.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      taken <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        taken[s] <= (start & (pointer == 3'(s))) | (taken[s] & complete_q[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      active <= 1'b0;
    end else if (start_work) begin
      active <= 1'b1;
    end else if (flush_pending) begin
      active <= 1'b0;
    end
  end

  // BUFFER STATE
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      tb_ready <= '0;
      filling <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (start_empty && next_buffer == 1'(b)) begin
          tb_ready[b] <= 1'b1;
        end else if (done && done_buffer == 1'(b)) begin
          tb_ready[b] <= 1'b1;
        end else if (tb_release[b]) begin
          tb_ready[b] <= 1'b0;
        end
        if (start_work && next_buffer == 1'(b)) begin
          filling[b] <= 1'b1;
        end else if (done && done_buffer == 1'(b)) begin
          filling[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (start && next_buffer == 1'(b)) begin
        tb_slot[3*b +: 3] <= pointer;
      end
      if (start_empty && next_buffer == 1'(b)) begin
        tb_beats[4*b +: 4] <= '0;
      end else if (done && done_buffer == 1'(b)) begin
        tb_beats[4*b +: 4] <= done_beats;
      end
    end
  end

  // JOB REGISTERS
  logic [2:0]  job_slot;
  logic        job_buffer;
  logic [7:0]  job_tri;
  logic [63:0] job_mask;
  logic [4:0]  job_last_word;
  logic [3:0]  load_chain;

  // Loaded in every idle cycle, so the start decision does not drive the
  // enables of the mask register.
  always_ff @(posedge clk) begin
    if (!active) begin
      job_slot <= pointer;
      job_buffer <= next_buffer;
      job_tri <= slot_tri_count[8*pointer +: 8];
      job_mask <= slot_mask[64*pointer +: 64];
    end
  end

  // The table loads four cycles after the start, when the prefix stages hold
  // the new mask; the first read is timed so that its lookup follows the load.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      load_chain <= '0;
    end else begin
      load_chain <= {load_chain[2:0], start_work};
    end
  end

  always_ff @(posedge clk) begin
    if (load_chain[0]) begin
      job_last_word <= job_tri[6:2] - {4'b0000, job_tri[1:0] == 2'b00};
    end
  end

  // BANK READS
  logic       granted;
  logic       read_last;
  logic [4:0] read_word;
  logic       read_gap;

  assign granted = |(tr_valid & tr_grant);
  assign read_last = read_word == job_last_word;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      tr_valid <= '0;
      read_gap <= 1'b0;
    end else if (load_chain[0]) begin
      tr_valid <= {job_slot[0], ~job_slot[0]};
      read_gap <= 1'b0;
    end else if (granted && read_last) begin
      tr_valid <= '0;
      read_gap <= 1'b0;
    end else if (granted && CHUNKS > 1) begin
      tr_valid <= '0;
      read_gap <= 1'b1;
    end else if (read_gap) begin
      tr_valid <= {job_slot[0], ~job_slot[0]};
      read_gap <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_chain[0]) begin
      read_word <= '0;
    end else if (granted) begin
      read_word <= read_word + 5'd1;
    end
  end

  assign tr_addr[6:0] = {job_slot[2:1], read_word};
  assign tr_addr[13:7] = {job_slot[2:1], read_word};

  // READ RETURN
  logic       return_valid_1;
  logic       return_valid_2;
  logic       return_last_1;
  logic       return_last_2;
  logic [4:0] return_word_1;
  logic [4:0] return_word_2;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      return_valid_1 <= 1'b0;
      return_valid_2 <= 1'b0;
    end else begin
      return_valid_1 <= granted;
      return_valid_2 <= return_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    return_last_1 <= read_last;
    return_last_2 <= return_last_1;
    return_word_1 <= read_word;
    return_word_2 <= return_word_1;
  end

  // CHUNK TOKENS
  logic       chunk_valid;
  logic       chunk_index;
  logic       chunk_final;
  logic       chunk_last;
  logic [4:0] chunk_word;

  if (CHUNKS > 1) begin : g_two_chunks
    logic       second_valid;
    logic       second_last;
    logic [4:0] second_word;

    // A word stays on tr_data for two cycles, since reads are two cycles apart.
    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        second_valid <= 1'b0;
      end else begin
        second_valid <= return_valid_2;
      end
    end

    always_ff @(posedge clk) begin
      second_last <= return_last_2;
      second_word <= return_word_2;
    end

    assign chunk_valid = return_valid_2 | second_valid;
    assign chunk_index = second_valid;
    assign chunk_final = second_valid;
    assign chunk_last = second_last;
    assign chunk_word = second_valid ? second_word : return_word_2;
  end else begin : g_one_chunk
    assign chunk_valid = return_valid_2;
    assign chunk_index = 1'b0;
    assign chunk_final = 1'b1;
    assign chunk_last = return_last_2;
    assign chunk_word = return_word_2;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= chunk_valid & chunk_final & chunk_last;
    end
  end

  // LANE SELECT
  logic [99:0]        word_data;
  logic [24:0]        lane_triangle [0:LANES-1];
  logic [7:0]         lane_number [0:LANES-1];
  logic [LANES-1:0]   lane_keep;
  logic [LOOKUPS*6-1:0] lane_index;

  assign word_data = job_slot[0] ? tr_data[199:100] : tr_data[99:0];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (chunk_index && LANES + k < 4) begin
        lane_triangle[k] = word_data[25*(LANES+k) +: 25];
        lane_number[k] = {1'b0, chunk_word, 2'b00} + 8'(LANES + k);
      end else if (chunk_index) begin
        lane_triangle[k] = '0;
        lane_number[k] = 8'd255;
      end else begin
        lane_triangle[k] = word_data[25*k +: 25];
        lane_number[k] = {1'b0, chunk_word, 2'b00} + 8'(k);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_keep[k] = chunk_valid & ~lane_triangle[k][24] & (lane_number[k] < job_tri);
      lane_index[18*k +: 6] = lane_triangle[k][5:0];
      lane_index[18*k+6 +: 6] = lane_triangle[k][13:8];
      lane_index[18*k+12 +: 6] = lane_triangle[k][21:16];
    end
  end

  // LANE STAGE REGISTERS
  logic                 lane_valid_q;
  logic                 lane_flush_q;
  logic                 lane_buffer_q;
  logic [LANES-1:0]     lane_keep_q;
  logic [LOOKUPS*6-1:0] lane_index_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      lane_valid_q <= 1'b0;
    end else begin
      lane_valid_q <= chunk_valid | flush_pending;
    end
  end

  always_ff @(posedge clk) begin
    lane_flush_q <= flush_pending;
    lane_buffer_q <= job_buffer;
    lane_keep_q <= lane_keep;
    lane_index_q <= lane_index;
  end

  // PREFIX SUM AND REMAP TABLE
  logic [383:0]         remap;
  logic [LOOKUPS*6-1:0] lookup_value;

  mow_compact_prefix u_prefix (
    .clk   (clk),
    .mask  (job_mask),
    .remap (remap)
  );

  mow_compact_table #(
    .LOOKUPS (LOOKUPS)
  ) u_table (
    .clk           (clk),
    .core_in_reset (core_in_reset),
    .scan_en       (scan_en),
    .load          (load_chain[3]),
    .remap         (remap),
    .index         (lane_index_q),
    .value         (lookup_value)
  );

  // LOOKUP STAGE REGISTERS
  logic                 lookup_valid_q;
  logic                 lookup_flush_q;
  logic                 lookup_buffer_q;
  logic [LANES-1:0]     lookup_keep_q;
  logic [LOOKUPS*6-1:0] lookup_value_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= lane_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    lookup_flush_q <= lane_flush_q;
    lookup_buffer_q <= lane_buffer_q;
    lookup_keep_q <= lane_keep_q;
    lookup_value_q <= lookup_value;
  end

  // PACKER
  logic [23:0]  beat_write;
  logic [191:0] write_data;

  mow_compact_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .in_valid     (lookup_valid_q),
    .in_flush     (lookup_flush_q),
    .in_buffer    (lookup_buffer_q),
    .in_keep      (lookup_keep_q),
    .in_value     (lookup_value_q),
    .beat_write   (beat_write),
    .write_data   (write_data),
    .done         (done),
    .done_buffer  (done_buffer),
    .done_beats   (done_beats)
  );

  // TRIANGLE BUFFERS
  logic [191:0] read_data [0:1];
  logic [191:0] read_q;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    mow_compact_buffer u_buffer (
      .clk           (clk),
      .core_in_reset (core_in_reset),
      .scan_en       (scan_en),
      .beat_write    (beat_write[12*b +: 12]),
      .write_data    (write_data),
      .read_beat     (tb_rd_beat),
      .read_data     (read_data[b])
    );
  end

  always_ff @(posedge clk) begin
    read_q <= read_data[tb_rd_buf];
  end

  // byte expansion
  always_comb begin
    for (int n = 0; n < 32; n++) begin
      tb_rd_data[8*n +: 8] = {2'b00, read_q[6*n +: 6]};
    end
  end

endmodule
