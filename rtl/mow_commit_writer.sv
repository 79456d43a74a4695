// Record writer that plans each record and issues its beats, its appends and the frame write-out.
module mow_commit_writer (
  input  logic          clk,
  input  logic          rst_core_n,

  // slot table and bounds
  input  logic [255:0]  slot_meshlet_id,
  input  logic [7:0]    slot_eof,
  input  logic [63:0]   slot_survivors,
  input  logic [55:0]   slot_vertex_survivors,
  input  logic [1023:0] slot_box,
  input  logic [127:0]  slot_rect,

  // decisions
  input  logic [7:0]    decided,
  input  logic [7:0]    writes,
  input  logic [23:0]   list_slots,
  input  logic [3:0]    list_write_pointer,
  input  logic          clear_valid,
  input  logic [2:0]    clear_slot,
  input  logic [2:0]    retire_pointer,

  // configuration
  input  logic [39:5]   pb_base,
  input  logic [39:5]   frame_addr,
  input  logic          pb_base_written,

  // triangle buffers
  input  logic [1:0]    tb_ready,
  input  logic [5:0]    tb_slot,
  input  logic [7:0]    tb_beats,
  output logic          tb_rd_buf,
  output logic [3:0]    tb_rd_beat,
  input  logic [255:0]  tb_rd_data,
  output logic [1:0]    tb_release,
  output logic [7:0]    triangles_done,

  // gather stream
  input  logic          gv_valid,
  input  logic [255:0]  gv_data,
  input  logic          gv_last,
  output logic          gv_ready,

  // append queue
  input  logic          queue_valid,
  input  logic [39:2]   queue_address,
  input  logic          queue_last,
  input  logic          queue_drop,
  input  logic          queue_next_known,
  output logic          queue_pop,

  // frame write-out
  input  logic          frame_start,
  output logic          frame_beat_taken,
  input  logic          frame_lane_valid,
  input  logic [2:0]    frame_lane,
  input  logic [31:0]   frame_lane_data,
  output logic          frame_active,
  output logic          frame_done,

  // AW and W slices
  output logic          aw_in_valid,
  input  logic          aw_in_ready,
  output logic [50:0]   aw_in_data,
  output logic          w_in_valid,
  input  logic          w_in_ready,
  output logic [291:0]  w_in_data,

  // write responses
  input  logic          response_valid,
  output logic          outstanding_any,

  // progress and events
  output logic          sequence_done,
  output logic [2:0]    sequence_slot,
  output logic          record_written,
  output logic          append_written
);

  // OUTSTANDING WRITES
  logic [6:0] outstanding;
  logic       outstanding_full;
  logic       burst_issue;

  assign outstanding_full = outstanding[6];
  assign outstanding_any = outstanding != 7'd0;

  // both neighbours of the count are ready before the issue is known
  logic [6:0] outstanding_up;
  logic [6:0] outstanding_down;

  assign outstanding_up = outstanding + 7'd1;
  assign outstanding_down = outstanding - 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      outstanding <= '0;
    end else if (burst_issue && !response_valid) begin
      outstanding <= outstanding_up;
    end else if (!burst_issue && response_valid) begin
      outstanding <= outstanding_down;
    end
  end

  // PLAN
  // Fields, length and burst split of the next record, prepared while the record before it is
  // written. The frame write-out uses the same burst split.
  typedef enum logic [2:0] {
    PLAN_IDLE,
    PLAN_FIELDS,
    PLAN_LENGTH,
    PLAN_SUM,
    PLAN_BURSTS,
    PLAN_READY
  } plan_state_t;

  plan_state_t  plan_state;
  logic [3:0]   plan_pointer;
  logic [2:0]   list_slot;
  logic         plan_record_start;
  logic         plan_taken;
  logic         plan_frame;
  logic [2:0]   plan_slot;
  logic [7:0]   plan_survivors;
  logic [6:0]   plan_vertices;
  logic [3:0]   plan_triangle_beats;
  logic [6:0]   plan_beats;
  logic [39:5]  plan_base;          // start of the record or frame write-out
  logic [39:5]  plan_start;
  logic [6:0]   plan_first_length;
  logic [6:0]   plan_second_length;
  logic [39:12] plan_split_address;
  logic [31:0]  plan_entry;
  logic [3:0]   triangle_beats_next;  // ceil(3S / 32)
  logic [6:0]   burst_beats;
  logic [7:0]   boundary_sum;
  logic         split;

  assign list_slot = list_slots[3*plan_pointer[2:0] +: 3];
  assign plan_record_start = (plan_state == PLAN_IDLE) & ~frame_start & ~frame_active & (plan_pointer != list_write_pointer);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      plan_state <= PLAN_IDLE;
      plan_pointer <= '0;
      plan_frame <= 1'b0;
    end else begin
      case (plan_state)
        PLAN_IDLE: begin
          if (frame_start) begin
            plan_state <= PLAN_SUM;
            plan_frame <= 1'b1;
          end else if (plan_record_start) begin
            plan_state <= PLAN_FIELDS;
            plan_frame <= 1'b0;
            plan_pointer <= plan_pointer + 4'd1;
          end
        end
        PLAN_FIELDS: begin
          plan_state <= PLAN_LENGTH;
        end
        PLAN_LENGTH: begin
          plan_state <= PLAN_SUM;
        end
        PLAN_SUM: begin
          plan_state <= PLAN_BURSTS;
        end
        PLAN_BURSTS: begin
          plan_state <= PLAN_READY;
        end
        default: begin
          if (plan_taken) begin
            plan_state <= PLAN_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (plan_record_start) begin
      plan_slot <= list_slot;
    end
    if (plan_state == PLAN_FIELDS) begin
      plan_survivors <= slot_survivors[8*plan_slot +: 8];
      plan_vertices <= slot_vertex_survivors[7*plan_slot +: 7];
    end
    if (plan_state == PLAN_LENGTH) begin
      plan_triangle_beats <= triangle_beats_next;
    end
    if (plan_state == PLAN_SUM) begin
      plan_beats <= 7'd1 + {3'd0, plan_triangle_beats} + plan_vertices;
    end
  end

  assign triangle_beats_next = 4'(({1'b0, plan_survivors} + {plan_survivors, 1'b0} + 9'd31) >> 5);

  // RECORD START
  // The running start and its offset from PB_BASE advance in two steps, the low seven bits with
  // the plan and the rest a cycle later, well before the next plan reads them.
  logic [39:5]  record_start;       // where the next record goes
  logic [31:0]  record_offset;      // record_start - PB_BASE in beats
  logic         start_carry;
  logic         offset_carry;
  logic [39:12] start_high_sum;
  logic [31:7]  offset_high_sum;

  mow_commit_carry #(
    .WIDTH (28)
  ) u_start_carry (
    .clk   (clk),
    .value (record_start[39:12]),
    .carry (start_carry),
    .sum   (start_high_sum)
  );

  mow_commit_carry #(
    .WIDTH (25)
  ) u_offset_carry (
    .clk   (clk),
    .value (record_offset[31:7]),
    .carry (offset_carry),
    .sum   (offset_high_sum)
  );

  // loaded two cycles before the burst split, as the page increment needs a stable value
  always_ff @(posedge clk) begin
    if (frame_start) begin
      plan_base <= frame_addr;
    end else if (plan_state == PLAN_LENGTH) begin
      plan_base <= record_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      record_start <= pb_base;
      record_offset <= '0;
      start_carry <= 1'b0;
      offset_carry <= 1'b0;
    end else if (pb_base_written || frame_done) begin
      record_start <= pb_base;
      record_offset <= '0;
      start_carry <= 1'b0;
      offset_carry <= 1'b0;
    end else if (plan_state == PLAN_BURSTS && !plan_frame) begin
      {start_carry, record_start[11:5]} <= {1'b0, record_start[11:5]} + {1'b0, plan_beats};
      {offset_carry, record_offset[6:0]} <= {1'b0, record_offset[6:0]} + {1'b0, plan_beats};
    end else begin
      record_start[39:12] <= start_high_sum;
      record_offset[31:7] <= offset_high_sum;
      start_carry <= 1'b0;
      offset_carry <= 1'b0;
    end
  end

  // BURST SPLIT
  // A burst ends at the 4 KB boundary (128 beats) when start plus length passes it.
  logic [39:12] next_page;

  mow_commit_carry #(
    .WIDTH (28)
  ) u_page_carry (
    .clk   (clk),
    .value (plan_base[39:12]),
    .carry (1'b1),
    .sum   (next_page)
  );

  assign burst_beats = plan_frame ? 7'd32 : plan_beats;
  assign boundary_sum = {1'b0, burst_beats} + {1'b0, plan_base[11:5]};
  assign split = boundary_sum > 8'd128;

  always_ff @(posedge clk) begin
    if (plan_state == PLAN_BURSTS) begin
      plan_start <= plan_base;
      plan_first_length <= split ? ~plan_base[11:5] : burst_beats - 7'd1;
      plan_second_length <= boundary_sum[6:0] - 7'd1;
      plan_split_address <= next_page;
      plan_entry <= record_offset;
    end
  end

  // STAGED BEAT
  // Holds the next record's header, or assembles a frame beat from eight tails.
  logic [255:0] staged;
  logic         staged_frame_full;

  always_ff @(posedge clk) begin
    if (plan_state == PLAN_FIELDS) begin
      staged[31:0] <= slot_meshlet_id[32*plan_slot +: 32];
      staged[38:32] <= slot_vertex_survivors[7*plan_slot +: 7];
      staged[39] <= 1'b0;
      staged[47:40] <= slot_survivors[8*plan_slot +: 8];
      staged[48] <= slot_eof[plan_slot];
      staged[63:49] <= '0;
      staged[191:64] <= slot_box[128*plan_slot +: 128];
      staged[207:192] <= slot_rect[16*plan_slot +: 16];
      staged[255:208] <= '0;
    end else if (frame_lane_valid) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (frame_lane == 3'(lane)) begin
          staged[32*lane +: 32] <= frame_lane_data;
        end
      end
    end
  end

  // SEQUENCER
  typedef enum logic [2:0] {
    SEQUENCE_IDLE,
    SEQUENCE_HEADER,
    SEQUENCE_TRIANGLE,
    SEQUENCE_VERTEX,
    SEQUENCE_APPEND,
    SEQUENCE_FRAME,
    SEQUENCE_FRAME_WAIT
  } sequence_state_t;

  sequence_state_t sequence_state;
  logic [2:0]   current_slot;
  logic [31:0]  current_entry;
  logic [3:0]   triangle_left;
  logic         triangle_final;     // one triangle beat left
  logic [6:0]   vertex_left;
  logic         vertex_final;       // one vertex beat left
  logic [6:0]   burst_left;         // beats left in the current burst
  logic         burst_zero;
  logic [6:0]   second_length;
  logic         second_zero;
  logic [39:12] split_address;
  logic [4:0]   frame_beat;
  logic         triangle_available;
  logic         plan_record_ready;
  logic         plan_frame_ready;

  assign plan_record_ready = (plan_state == PLAN_READY) & ~plan_frame;
  assign plan_frame_ready = (plan_state == PLAN_READY) & plan_frame;

  // BEAT
  logic         beat_valid;
  logic         beat_first;         // first beat of a record or frame write-out
  logic         beat_new_burst;
  logic         beat_small;         // a 4-byte append
  logic         beat_last;
  logic [39:0]  beat_address;
  logic [6:0]   beat_length;
  logic [255:0] beat_data;
  logic [31:0]  beat_strobe;
  logic         middle_last;
  logic         issue_ready;
  logic         issue;
  logic [255:0] append_data;
  logic [31:0]  append_strobe;
  logic [255:0] triangle_data;

  // A beat that can be the slot's last goes out only once it is known whether it is, and once every
  // slot before it has retired, so that the credit follows its handshake within the bound even when
  // the appends after it are all dropped or slots that write nothing retire ahead of it. The flag
  // compares with the slot of the record a cycle after its header, before its last triangle beat.
  logic ahead_retired;
  logic vertex_allowed;
  logic append_allowed;

  always_ff @(posedge clk) begin
    ahead_retired <= retire_pointer == current_slot;
  end

  assign vertex_allowed = ~vertex_final | (queue_valid & ahead_retired);
  assign append_allowed = (queue_last | queue_next_known) & ahead_retired;

  assign middle_last = burst_zero ? second_zero : (burst_left == 7'd1);

  for (genvar j = 0; j < 8; j++) begin : g_lane
    logic lane_here;

    assign lane_here = queue_address[4:2] == 3'(j);
    assign append_data[32*j +: 32] = current_entry & {32{lane_here}};
    assign append_strobe[4*j +: 4] = {4{lane_here}};
  end

  always_comb begin
    beat_valid = 1'b0;
    beat_first = 1'b0;
    beat_small = 1'b0;
    beat_new_burst = burst_zero;
    beat_last = middle_last;
    beat_address = {split_address, 12'd0};
    beat_length = second_length;
    beat_data = staged;
    beat_strobe = '1;
    case (sequence_state)
      SEQUENCE_HEADER: begin
        beat_valid = 1'b1;
        beat_first = 1'b1;
      end
      SEQUENCE_TRIANGLE: begin
        beat_valid = triangle_available;
        beat_data = triangle_data;
      end
      SEQUENCE_VERTEX: begin
        beat_valid = gv_valid & vertex_allowed;
        beat_data = gv_data;
      end
      SEQUENCE_APPEND: begin
        beat_valid = queue_valid & ~queue_drop & append_allowed;
        beat_small = 1'b1;
        beat_new_burst = 1'b1;
        beat_last = 1'b1;
        beat_address = {queue_address, 2'b00};
        beat_length = '0;
        beat_data = append_data;
        beat_strobe = append_strobe;
      end
      SEQUENCE_FRAME: begin
        beat_valid = staged_frame_full;
        beat_first = frame_beat == 5'd0;
      end
      default: begin
      end
    endcase
    if (beat_first) begin
      beat_new_burst = 1'b1;
      beat_last = plan_first_length == 7'd0;
      beat_address = {plan_start, 5'd0};
      beat_length = plan_first_length;
    end
  end

  // The slices' ready and the outstanding limit come from flip-flops.
  assign issue_ready = w_in_ready & (~beat_new_burst | (aw_in_ready & ~outstanding_full));
  assign issue = beat_valid & issue_ready;
  assign burst_issue = issue & beat_new_burst;
  assign plan_taken = issue & beat_first;

  assign gv_ready = (sequence_state == SEQUENCE_VERTEX) & issue_ready & vertex_allowed;
  assign queue_pop = (sequence_state == SEQUENCE_APPEND) & queue_valid & (queue_drop | (issue_ready & append_allowed));

  assign aw_in_valid = burst_issue;
  assign aw_in_data = {(beat_small ? 3'd2 : 3'd5), {1'b0, beat_length}, beat_address};
  assign w_in_valid = issue;
  assign w_in_data = {(beat_first ? plan_slot : current_slot), beat_last, beat_strobe, beat_data};

  // SEQUENCE STATE
  logic record_end;
  logic triangle_end;
  logic vertex_end;
  logic frame_end;

  assign triangle_end = (sequence_state == SEQUENCE_TRIANGLE) & issue & triangle_final;
  assign vertex_end = (sequence_state == SEQUENCE_VERTEX) & issue & vertex_final;
  assign record_end = queue_pop & queue_last;
  assign frame_end = (sequence_state == SEQUENCE_FRAME) & issue & (frame_beat == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      sequence_state <= SEQUENCE_IDLE;
      frame_done <= 1'b0;
    end else begin
      frame_done <= 1'b0;
      case (sequence_state)
        SEQUENCE_IDLE: begin
          if (plan_frame_ready) begin
            sequence_state <= SEQUENCE_FRAME;
          end else if (plan_record_ready) begin
            sequence_state <= SEQUENCE_HEADER;
          end
        end
        SEQUENCE_HEADER: begin
          if (issue) begin
            sequence_state <= SEQUENCE_TRIANGLE;
          end
        end
        SEQUENCE_TRIANGLE: begin
          if (triangle_end) begin
            sequence_state <= SEQUENCE_VERTEX;
          end
        end
        SEQUENCE_VERTEX: begin
          if (vertex_end) begin
            sequence_state <= SEQUENCE_APPEND;
          end
        end
        SEQUENCE_APPEND: begin
          if (record_end) begin
            sequence_state <= plan_record_ready ? SEQUENCE_HEADER : SEQUENCE_IDLE;
          end
        end
        SEQUENCE_FRAME: begin
          if (frame_end) begin
            sequence_state <= SEQUENCE_FRAME_WAIT;
          end
        end
        default: begin
          if (!outstanding_any) begin
            sequence_state <= SEQUENCE_IDLE;
            frame_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (plan_taken) begin
      current_slot <= plan_frame ? 3'd0 : plan_slot;
      current_entry <= plan_entry;
      triangle_left <= plan_triangle_beats;
      triangle_final <= plan_triangle_beats == 4'd1;
      vertex_left <= plan_vertices;
      vertex_final <= plan_vertices == 7'd1;
      burst_left <= plan_first_length;
      burst_zero <= plan_first_length == 7'd0;
      second_length <= plan_second_length;
      second_zero <= plan_second_length == 7'd0;
      split_address <= plan_split_address;
    end else if (issue) begin
      if (!beat_small) begin
        burst_left <= burst_zero ? second_length : burst_left - 7'd1;
        burst_zero <= burst_zero ? second_zero : (burst_left == 7'd1);
      end
      if (sequence_state == SEQUENCE_TRIANGLE) begin
        triangle_left <= triangle_left - 4'd1;
        triangle_final <= triangle_left == 4'd2;
      end
      if (sequence_state == SEQUENCE_VERTEX) begin
        vertex_left <= vertex_left - 7'd1;
        vertex_final <= vertex_left == 7'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      frame_beat <= '0;
    end else if (sequence_state == SEQUENCE_FRAME && issue) begin
      frame_beat <= frame_beat + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      staged_frame_full <= 1'b0;
    end else if (frame_lane_valid && frame_lane == 3'd7) begin
      staged_frame_full <= 1'b1;
    end else if (sequence_state == SEQUENCE_FRAME && issue) begin
      staged_frame_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      frame_active <= 1'b0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
    end else if (frame_done) begin
      frame_active <= 1'b0;
    end
  end

  assign frame_beat_taken = (sequence_state == SEQUENCE_FRAME) & issue;
  assign sequence_done = record_end;
  assign sequence_slot = current_slot;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      record_written <= 1'b0;
      append_written <= 1'b0;
    end else begin
      record_written <= (sequence_state == SEQUENCE_HEADER) & issue;
      append_written <= (sequence_state == SEQUENCE_APPEND) & issue;
    end
  end

  // TRIANGLE BUFFERS
  // Buffers are taken in retire order, one per slot. A slot that writes no record has its buffer
  // released as soon as it is ready, and a record's buffer after its last triangle beat. The release
  // is registered, so after it the buffer's ready is ignored until it has been seen low.
  logic [2:0] buffer_slot;
  logic       buffer;
  logic [1:0] ready_seen;           // tb_ready of the cycle before
  logic [1:0] wait_low;
  logic [1:0] buffer_usable;
  logic       empty_release;
  logic       release_buffer;

  assign buffer_usable = ready_seen & ~wait_low;
  assign empty_release = decided[buffer_slot] & ~writes[buffer_slot] & ~triangles_done[buffer_slot] & buffer_usable[buffer];
  assign release_buffer = empty_release | triangle_end;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      buffer_slot <= '0;
      buffer <= 1'b0;
      ready_seen <= '0;
      wait_low <= '0;
      tb_release <= '0;
    end else begin
      ready_seen <= tb_ready;
      tb_release <= '0;
      for (int b = 0; b < 2; b++) begin
        if (release_buffer && buffer == 1'(b)) begin
          wait_low[b] <= 1'b1;
          tb_release[b] <= 1'b1;
        end else if (!ready_seen[b]) begin
          wait_low[b] <= 1'b0;
        end
      end
      if (release_buffer) begin
        buffer_slot <= buffer_slot + 3'd1;
        buffer <= ~buffer;
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_triangles_done
    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        triangles_done[s] <= 1'b0;
      end else if (release_buffer && buffer_slot == 3'(s)) begin
        triangles_done[s] <= 1'b1;
      end else if (clear_valid && clear_slot == 3'(s)) begin
        triangles_done[s] <= 1'b0;
      end
    end
  end

  // TRIANGLE READS
  // The read address is a flip-flop, so the reads run ahead of the beats: the read data register
  // in the compaction unit and a held beat here form a two-beat window. The address is always the
  // beat after the window; it advances when that beat can be kept.
  logic       read_ok;              // the read of this cycle returns a beat of this record
  logic       read_valid;           // tb_rd_data holds the beat after the held one
  logic       held_valid;
  logic [255:0] held_data;
  logic       window_any;
  logic       consume;

  assign read_ok = decided[buffer_slot] & writes[buffer_slot] & ~triangles_done[buffer_slot] & buffer_usable[buffer] & (tb_rd_beat < tb_beats[4*buffer +: 4]);
  assign window_any = held_valid | read_valid;
  assign consume = (sequence_state == SEQUENCE_TRIANGLE) & issue;
  assign triangle_available = window_any & (buffer_slot == current_slot);
  assign triangle_data = held_valid ? held_data : tb_rd_data;

  always_ff @(posedge clk) begin
    if (!rst_core_n || release_buffer) begin
      tb_rd_beat <= '0;
      read_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      read_valid <= read_ok;
      held_valid <= window_any & ~consume;
      if (read_ok && (consume || !window_any)) begin
        tb_rd_beat <= tb_rd_beat + 4'd1;
      end
    end
  end

  // a free held register follows the read data
  always_ff @(posedge clk) begin
    if (!held_valid) begin
      held_data <= tb_rd_data;
    end
  end

  assign tb_rd_buf = buffer;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      assert (outstanding <= 7'd64);
      assert (!frame_start || (plan_state == PLAN_IDLE && sequence_state == SEQUENCE_IDLE));
      assert (!release_buffer || tb_slot[3*buffer +: 3] == buffer_slot);
      assert (!triangle_end || tb_beats[4*buffer +: 4] == tb_rd_beat);
      assert (!vertex_end || gv_last);
      assert (!((sequence_state == SEQUENCE_VERTEX) && issue && !vertex_final) || !gv_last);
    end
  end

endmodule
