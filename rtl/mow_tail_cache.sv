// Sixteen-entry cache of bin tail pointers in front of the tail SRAM.
module mow_tail_cache (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         core_in_reset,
  input  logic         scan_en,

  input  logic [4:0]   stride_log2,

  // slots that write a record, in retire order
  input  logic [23:0]  list_slots,
  input  logic [3:0]   list_write_pointer,
  input  logic [127:0] slot_rect,

  // appends, to the address pipeline
  input  logic         append_room,
  output logic         append_fire,
  output logic [7:0]   append_bin,
  output logic [22:0]  append_tail,
  output logic         append_drop,
  output logic         append_last,

  // frame write-out
  input  logic         frame_start,
  input  logic         frame_beat_taken,
  output logic         frame_lane_valid,
  output logic [2:0]   frame_lane,
  output logic [31:0]  frame_lane_data,

  // tail SRAM, registered at the macro pins
  output logic         tail_ce,
  output logic         tail_we,
  output logic [7:0]   tail_addr,
  output logic [31:0]  tail_wdata,
  input  logic [31:0]  tail_rdata
);

  // ENTRIES
  logic [15:0] entry_valid;
  logic [15:0] entry_ready;          // tail has arrived from the SRAM
  logic [15:0] entry_dirty;
  logic [1:0]  entry_pending [0:15]; // appends still to come, at most two slots
  logic [7:0]  entry_tag [0:15];
  logic [22:0] entry_tail [0:15];
  logic [15:0] entry_busy;

  for (genvar e = 0; e < 16; e++) begin : g_busy
    assign entry_busy[e] = entry_pending[e] != 2'd0;
  end

  // TAG COMPARE
  // Present (valid, same bin) and, for the appender, also covered by the look-ahead (pending).
  logic [7:0]  look_bin;
  logic [7:0]  walk_bin;
  logic [7:0]  stage_bin;
  logic [15:0] look_match;
  logic [15:0] walk_match;
  logic [15:0] stage_match_next;
  logic [15:0] stage_refresh;

  for (genvar e = 0; e < 16; e++) begin : g_compare
    assign look_match[e] = entry_valid[e] & (entry_tag[e] == look_bin);
    assign walk_match[e] = entry_valid[e] & entry_busy[e] & (entry_tag[e] == walk_bin);
    assign stage_refresh[e] = entry_valid[e] & entry_busy[e] & (entry_tag[e] == stage_bin);
  end

  // ZEROING AND FRAME WRITE-OUT ENGINE
  typedef enum logic [2:0] {
    ENGINE_ZERO,
    ENGINE_IDLE,
    ENGINE_FLUSH,
    ENGINE_READ,
    ENGINE_HOLD
  } engine_state_t;

  engine_state_t engine_state;
  logic [7:0]    engine_address;
  logic          engine_port;        // the engine owns the SRAM port
  logic          flush_write;
  logic          flush_done;
  logic [15:0]   flush_select;
  logic          frame_pending;

  assign engine_port = (engine_state == ENGINE_ZERO) | (engine_state == ENGINE_FLUSH) | (engine_state == ENGINE_READ);
  assign flush_done = (engine_state == ENGINE_FLUSH) & (engine_address[3:0] == 4'd15);

  for (genvar e = 0; e < 16; e++) begin : g_flush_select
    assign flush_select[e] = engine_address[3:0] == 4'(e);
  end

  assign flush_write = (engine_state == ENGINE_FLUSH) & (|(flush_select & entry_valid & entry_dirty));

  // a frame that ends while the previous frame's tails are still being zeroed waits for the pass
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      frame_pending <= 1'b0;
    end else if (engine_state == ENGINE_FLUSH) begin
      frame_pending <= 1'b0;
    end else if (frame_start) begin
      frame_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      engine_state <= ENGINE_ZERO;
      engine_address <= '0;
    end else begin
      case (engine_state)
        ENGINE_ZERO: begin
          engine_address <= engine_address + 8'd1;
          if (engine_address == 8'd255) begin
            engine_state <= (frame_start || frame_pending) ? ENGINE_FLUSH : ENGINE_IDLE;
          end
        end
        ENGINE_IDLE: begin
          if (frame_start || frame_pending) begin
            engine_state <= ENGINE_FLUSH;
          end
        end
        ENGINE_FLUSH: begin
          engine_address <= engine_address + 8'd1;
          if (flush_done) begin
            engine_address <= '0;
            engine_state <= ENGINE_READ;
          end
        end
        ENGINE_READ: begin
          engine_address <= engine_address + 8'd1;
          if (engine_address[2:0] == 3'd7) begin
            engine_state <= ENGINE_HOLD;
          end
        end
        default: begin
          if (frame_beat_taken) begin
            engine_state <= (engine_address == 8'd0) ? ENGINE_ZERO : ENGINE_READ;
          end
        end
      endcase
    end
  end

  // LOOK-AHEAD
  // Walks each writing slot's rectangle at most one slot ahead of the appender and gives every bin
  // an entry. A hit adds a pending append. A miss takes a free entry, writes its old tail back if
  // it is dirty and reads the new one.
  typedef enum logic [1:0] {
    LOOK_IDLE,
    LOOK_WALK,
    LOOK_ALLOCATE,
    LOOK_FILL
  } look_state_t;

  look_state_t look_state;
  logic [3:0]  look_pointer;
  logic [3:0]  append_pointer;
  logic [3:0]  look_distance;
  logic [2:0]  look_slot;
  logic [15:0] look_rect;
  logic [3:0]  look_x;
  logic [3:0]  look_y;
  logic [3:0]  look_x0;
  logic [3:0]  look_x1;
  logic [3:0]  look_y1;
  logic        look_start;
  logic        look_end;
  logic        look_hit;
  logic        look_advance;
  logic        look_write_back;
  logic        look_read;
  logic [15:0] look_allocate;
  logic [15:0] look_victim;
  logic [15:0] victim;
  logic        victim_found;

  assign look_distance = look_pointer - append_pointer;
  assign look_slot = list_slots[3*look_pointer[2:0] +: 3];
  assign look_rect = slot_rect[16*look_slot +: 16];
  assign look_start = (look_state == LOOK_IDLE) & (engine_state != ENGINE_ZERO) & (look_pointer != list_write_pointer) & (look_distance <= 4'd1);
  assign look_bin = {look_y, look_x};
  assign look_end = (look_x == look_x1) & (look_y == look_y1);
  assign look_hit = (look_state == LOOK_WALK) & (|look_match);

  // A dirty victim is written back first, and the read of the new tail follows in the next cycle.
  assign look_write_back = (look_state == LOOK_ALLOCATE) & victim_found & ~engine_port & (|(victim & entry_valid & entry_dirty));
  assign look_read = ((look_state == LOOK_ALLOCATE) & victim_found & ~engine_port & ~(|(victim & entry_valid & entry_dirty))) | ((look_state == LOOK_FILL) & ~engine_port);
  assign look_allocate = look_read ? ((look_state == LOOK_FILL) ? look_victim : victim) : 16'd0;
  assign look_advance = look_hit | look_read;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      look_state <= LOOK_IDLE;
      look_pointer <= '0;
    end else begin
      case (look_state)
        LOOK_IDLE: begin
          if (look_start) begin
            look_state <= LOOK_WALK;
          end
        end
        LOOK_WALK: begin
          if (!look_hit) begin
            look_state <= LOOK_ALLOCATE;
          end else if (look_end) begin
            look_state <= LOOK_IDLE;
            look_pointer <= look_pointer + 4'd1;
          end
        end
        LOOK_ALLOCATE: begin
          if (look_write_back) begin
            look_state <= LOOK_FILL;
          end else if (look_read && look_end) begin
            look_state <= LOOK_IDLE;
            look_pointer <= look_pointer + 4'd1;
          end else if (look_read) begin
            look_state <= LOOK_WALK;
          end
        end
        default: begin
          if (look_read && look_end) begin
            look_state <= LOOK_IDLE;
            look_pointer <= look_pointer + 4'd1;
          end else if (look_read) begin
            look_state <= LOOK_WALK;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (look_start) begin
      look_x <= look_rect[3:0];
      look_y <= look_rect[7:4];
      look_x0 <= look_rect[3:0];
      look_x1 <= look_rect[11:8];
      look_y1 <= look_rect[15:12];
    end else if (look_advance && !look_end) begin
      if (look_x == look_x1) begin
        look_x <= look_x0;
        look_y <= look_y + 4'd1;
      end else begin
        look_x <= look_x + 4'd1;
      end
    end
    if (look_write_back) begin
      look_victim <= victim;
    end
  end

  // VICTIM
  // Chosen one cycle ahead from registered state, round robin over the entries that are free
  // (invalid, or arrived with no pending append). Only the look-ahead takes entries away, and it
  // never allocates in two consecutive cycles, so the choice is never stale.
  logic [15:0] candidate;
  logic [15:0] candidate_upper;
  logic [15:0] replace_mask;         // entries at or after the round-robin pointer
  logic [15:0] above_allocate;       // entries after the one allocated
  logic [15:0] first_upper;
  logic [15:0] first_any;

  assign candidate = ~entry_valid | (entry_ready & ~entry_busy);
  assign candidate_upper = candidate & replace_mask;
  assign first_upper = candidate_upper & (~candidate_upper + 16'd1);
  assign first_any = candidate & (~candidate + 16'd1);

  // The allocation is one-hot, so the entries after it are an AND-OR of constants.
  always_comb begin
    above_allocate = '0;
    for (int e = 0; e < 16; e++) begin
      above_allocate = above_allocate | ({16{look_allocate[e]}} & ~((16'd2 << e) - 16'd1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      victim_found <= 1'b0;
      replace_mask <= '1;
    end else begin
      victim_found <= |candidate;
      if (|look_allocate) begin
        replace_mask <= above_allocate;
      end
    end
  end

  always_ff @(posedge clk) begin
    victim <= (|candidate_upper) ? first_upper : first_any;
  end

  // APPENDER
  // Walks the rectangle of the slot at the head of the list. The bin in the stage register has
  // its tag compare from the cycle before, so the add and write-back close in one cycle.
  typedef enum logic {
    APPEND_IDLE,
    APPEND_RUN
  } append_state_t;

  append_state_t append_state;
  logic [2:0]  append_slot;
  logic [15:0] append_rect;
  logic [3:0]  walk_x;
  logic [3:0]  walk_y;
  logic [3:0]  walk_x0;
  logic [3:0]  walk_x1;
  logic [3:0]  walk_y1;
  logic        walk_valid;
  logic        walk_end;
  logic        stage_valid;
  logic        stage_last;
  logic [15:0] stage_match;
  logic        stage_load;
  logic        append_start;
  logic [15:0] stage_ready;
  logic [22:0] stage_tail;
  logic [22:0] capacity_mask;        // tail bits at or above log2 of the capacity

  assign append_slot = list_slots[3*append_pointer[2:0] +: 3];
  assign append_rect = slot_rect[16*append_slot +: 16];
  assign append_start = (append_state == APPEND_IDLE) & (append_pointer != list_write_pointer);
  assign walk_bin = {walk_y, walk_x};
  assign walk_end = (walk_x == walk_x1) & (walk_y == walk_y1);

  assign stage_ready = stage_match & entry_ready;
  assign append_fire = stage_valid & (|stage_ready) & append_room;
  assign stage_load = ~stage_valid | append_fire;
  assign stage_match_next = stage_load ? walk_match : stage_refresh;

  always_comb begin
    stage_tail = '0;
    for (int e = 0; e < 16; e++) begin
      stage_tail = stage_tail | (entry_tail[e] & {23{stage_match[e]}});
    end
  end

  assign append_drop = |(stage_tail & capacity_mask);
  assign append_tail = stage_tail;
  assign append_bin = stage_bin;
  assign append_last = stage_last;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 23; i++) begin
      capacity_mask[i] <= (5'(i) + 5'd2) >= stride_log2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      append_state <= APPEND_IDLE;
      append_pointer <= '0;
      walk_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      if (append_start) begin
        append_state <= APPEND_RUN;
        walk_valid <= 1'b1;
      end else if (stage_load && walk_valid && walk_end) begin
        walk_valid <= 1'b0;
      end
      if (stage_load) begin
        stage_valid <= walk_valid;
      end
      if (append_fire && stage_last) begin
        append_state <= APPEND_IDLE;
        append_pointer <= append_pointer + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (append_start) begin
      walk_x <= append_rect[3:0];
      walk_y <= append_rect[7:4];
      walk_x0 <= append_rect[3:0];
      walk_x1 <= append_rect[11:8];
      walk_y1 <= append_rect[15:12];
    end else if (stage_load && walk_valid && !walk_end) begin
      if (walk_x == walk_x1) begin
        walk_x <= walk_x0;
        walk_y <= walk_y + 4'd1;
      end else begin
        walk_x <= walk_x + 4'd1;
      end
    end
    if (stage_load) begin
      stage_bin <= walk_bin;
      stage_last <= walk_end;
    end
    stage_match <= stage_match_next;
  end

  // READ RETURN
  // A tail reaches the read-data register three cycles after its request (pin registers, macro, read register).
  logic        read_request;
  logic        read_frame;
  logic [3:0]  read_target;
  logic [3:0]  victim_index;
  logic [3:0]  look_victim_index;
  logic [2:0]  read_valid_stage;
  logic [2:0]  read_frame_stage;
  logic [3:0]  read_target_stage [0:2];
  logic [31:0] tail_read_data;
  logic        fill_write;
  logic [15:0] fill_select;

  always_comb begin
    victim_index = '0;
    look_victim_index = '0;
    for (int e = 0; e < 16; e++) begin
      if (victim[e]) begin
        victim_index = 4'(e);
      end
      if (look_victim[e]) begin
        look_victim_index = 4'(e);
      end
    end
  end

  assign read_request = look_read | (engine_state == ENGINE_READ);
  assign read_frame = engine_state == ENGINE_READ;

  always_comb begin
    if (engine_state == ENGINE_READ) begin
      read_target = {1'b0, engine_address[2:0]};
    end else if (look_state == LOOK_FILL) begin
      read_target = look_victim_index;
    end else begin
      read_target = victim_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      read_valid_stage <= '0;
    end else begin
      read_valid_stage <= {read_valid_stage[1:0], read_request};
    end
  end

  always_ff @(posedge clk) begin
    read_frame_stage <= {read_frame_stage[1:0], read_frame};
    read_target_stage[0] <= read_target;
    read_target_stage[1] <= read_target_stage[0];
    read_target_stage[2] <= read_target_stage[1];
    if (read_valid_stage[1]) begin
      tail_read_data <= tail_rdata;
    end
  end

  assign fill_write = read_valid_stage[2] & ~read_frame_stage[2];

  for (genvar e = 0; e < 16; e++) begin : g_fill_select
    assign fill_select[e] = fill_write & (read_target_stage[2] == 4'(e));
  end

  assign frame_lane_valid = read_valid_stage[2] & read_frame_stage[2];
  assign frame_lane = read_target_stage[2][2:0];
  assign frame_lane_data = tail_read_data;

  // SRAM PORT
  // Fixed priority of zeroing and frame write-out, then write-back, then fill. The look-ahead
  // never needs the port while the engine has it, so the priority only orders the two.
  logic [15:0] port_select;
  logic [7:0]  select_tag;
  logic [22:0] select_tail;
  logic        port_ce;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [31:0] port_wdata;

  assign port_select = (engine_state == ENGINE_FLUSH) ? flush_select : victim;

  always_comb begin
    select_tag = '0;
    select_tail = '0;
    for (int e = 0; e < 16; e++) begin
      select_tag = select_tag | (entry_tag[e] & {8{port_select[e]}});
      select_tail = select_tail | (entry_tail[e] & {23{port_select[e]}});
    end
  end

  // The write-out reads every tail first and zeroes them in a pass of its own, since the macro's
  // read data in a write cycle is not specified.
  always_comb begin
    port_ce = 1'b0;
    port_we = 1'b0;
    port_addr = look_bin;
    port_wdata = '0;
    if (engine_state == ENGINE_ZERO) begin
      port_ce = 1'b1;
      port_we = 1'b1;
      port_addr = engine_address;
    end else if (engine_state == ENGINE_READ) begin
      port_ce = 1'b1;
      port_addr = engine_address;
    end else if (engine_state == ENGINE_FLUSH) begin
      port_ce = flush_write;
      port_we = 1'b1;
      port_addr = select_tag;
      port_wdata = {9'd0, select_tail};
    end else if (look_write_back) begin
      port_ce = 1'b1;
      port_we = 1'b1;
      port_addr = select_tag;
      port_wdata = {9'd0, select_tail};
    end else if (look_read) begin
      port_ce = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      tail_ce <= 1'b0;
    end else begin
      tail_ce <= port_ce;
    end
  end

  always_ff @(posedge clk) begin
    if (port_ce) begin
      tail_we <= port_we;
      tail_addr <= port_addr;
      tail_wdata <= port_wdata;
    end
  end

  // ENTRY UPDATE
  // The entry registers sit behind one clock gate, open whenever any of them changes.
  logic        cache_enable;
  logic        cache_clock;
  logic [15:0] look_increment;
  logic [15:0] append_update;
  logic        invalidate;

  assign look_increment = look_hit ? look_match : 16'd0;
  assign append_update = append_fire ? stage_match : 16'd0;
  assign invalidate = flush_done;
  assign cache_enable = look_hit | look_read | fill_write | append_fire | invalidate | core_in_reset;

  mow_clock_gate u_cache_gate (
    .clk         (clk),
    .enable      (cache_enable),
    .test_enable (scan_en),
    .gated_clk   (cache_clock)
  );

  for (genvar e = 0; e < 16; e++) begin : g_entry
    always_ff @(posedge cache_clock) begin
      if (!rst_core_n) begin
        entry_valid[e] <= 1'b0;
        entry_ready[e] <= 1'b0;
        entry_dirty[e] <= 1'b0;
        entry_pending[e] <= 2'd0;
      end else if (invalidate) begin
        entry_valid[e] <= 1'b0;
      end else if (look_allocate[e]) begin
        entry_valid[e] <= 1'b1;
        entry_ready[e] <= 1'b0;
        entry_dirty[e] <= 1'b0;
        entry_pending[e] <= 2'd1;
      end else begin
        if (fill_select[e]) begin
          entry_ready[e] <= 1'b1;
        end
        if (append_update[e] && !append_drop) begin
          entry_dirty[e] <= 1'b1;
        end
        if (look_increment[e] && !append_update[e]) begin
          entry_pending[e] <= entry_pending[e] + 2'd1;
        end else if (append_update[e] && !look_increment[e]) begin
          entry_pending[e] <= entry_pending[e] - 2'd1;
        end
      end
    end

    always_ff @(posedge cache_clock) begin
      if (look_allocate[e]) begin
        entry_tag[e] <= look_bin;
      end
      if (fill_select[e]) begin
        entry_tail[e] <= tail_read_data[22:0];
      end else if (append_update[e] && !append_drop) begin
        entry_tail[e] <= stage_tail + 23'd1;
      end
    end
  end

  // ASSERTIONS
  logic [15:0] taken_busy;
  logic [7:0]  stage_tag;
  logic        last_fire;
  logic        last_drop;
  logic [7:0]  last_bin;
  logic [22:0] last_tail;

  assign taken_busy = look_allocate & entry_valid & entry_busy;

  always_comb begin
    stage_tag = '0;
    for (int e = 0; e < 16; e++) begin
      stage_tag = stage_tag | (entry_tag[e] & {8{stage_match[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n || invalidate) begin
      last_fire <= 1'b0;
    end else if (append_fire) begin
      last_fire <= 1'b1;
    end
    if (append_fire) begin
      last_drop <= append_drop;
      last_bin <= append_bin;
      last_tail <= append_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      // one entry per bin at most, so no stale copy of a tail exists
      assert (!(|look_allocate) || look_match == 16'd0);
      // an entry with appends still to come is never taken
      assert (taken_busy == 16'd0);
      // an append reads exactly one entry, which holds its bin
      assert (!append_fire || (stage_match != 16'd0 && (stage_match & (stage_match - 16'd1)) == 16'd0));
      assert (!append_fire || stage_tag == stage_bin);
      // frame write-out starts with no append outstanding
      assert (!frame_start || ((engine_state == ENGINE_IDLE || engine_state == ENGINE_ZERO) && entry_busy == 16'd0));
      // forwarding: a second append to the bin of the one before, in the same frame, reads its increment
      if (append_fire && last_fire && append_bin == last_bin) begin
        assert (append_tail == (last_drop ? last_tail : last_tail + 23'd1));
      end
    end
  end

endmodule
