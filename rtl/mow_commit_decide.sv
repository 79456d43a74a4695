// Decides for each complete slot, in retire order, whether it writes a record.
module mow_commit_decide (
  input  logic         clk,
  input  logic         rst_core_n,

  // slot table
  input  logic [7:0]   slot_complete,
  input  logic [7:0]   slot_malformed,
  input  logic [7:0]   slot_eof,
  input  logic [63:0]  slot_survivors,
  input  logic [55:0]  slot_vertex_survivors,
  input  logic [7:0]   slot_covers,

  // configuration
  input  logic [39:5]  pb_base,
  input  logic [39:5]  pb_limit,
  input  logic         pb_base_written,

  // slot freed after its credit, end of a frame write-out
  input  logic         clear_valid,
  input  logic [2:0]   clear_slot,
  input  logic         frame_done,

  // decision of each slot
  output logic [7:0]   decided,
  output logic [7:0]   writes,
  output logic [7:0]   end_of_frame,

  // slots that write a record, in retire order
  output logic [23:0]  list_slots,
  output logic [3:0]   list_write_pointer,

  // gather requests
  output logic         gr_valid,
  output logic [2:0]   gr_slot,
  input  logic         gr_ready,

  output logic         record_dropped,
  output logic [39:0]  rec_ptr
);

  typedef enum logic [1:0] {
    DECIDE_IDLE,
    DECIDE_LENGTH,
    DECIDE_SUM,
    DECIDE_CHECK
  } decide_state_t;

  decide_state_t state;
  logic [2:0]    slot_pointer;
  logic          frame_hold;       // an end-of-frame slot is decided, its write-out not done
  logic          start;

  // FIELDS OF THE SLOT
  logic       field_malformed;
  logic       field_eof;
  logic       field_covers;
  logic [7:0] field_survivors;
  logic [6:0] field_vertices;

  assign start = (state == DECIDE_IDLE) & ~frame_hold & slot_complete[slot_pointer] & ~decided[slot_pointer];

  always_ff @(posedge clk) begin
    if (start) begin
      field_malformed <= slot_malformed[slot_pointer];
      field_eof <= slot_eof[slot_pointer];
      field_covers <= slot_covers[slot_pointer];
      field_survivors <= slot_survivors[slot_pointer*8 +: 8];
      field_vertices <= slot_vertex_survivors[slot_pointer*7 +: 7];
    end
  end

  // RECORD LENGTH
  logic [3:0] triangle_beats_next;      // ceil(3S / 32)
  logic [3:0] triangle_beats;
  logic [6:0] record_beats;

  assign triangle_beats_next = 4'(({1'b0, field_survivors} + {field_survivors, 1'b0} + 9'd31) >> 5);

  always_ff @(posedge clk) begin
    if (state == DECIDE_LENGTH) begin
      triangle_beats <= triangle_beats_next;
    end
    if (state == DECIDE_SUM) begin
      record_beats <= 7'd1 + {3'b0, triangle_beats} + field_vertices;
    end
  end

  // FIT RULE
  // Room below the limit in 32-byte beats. Bit 35 is set when P is already above the limit.
  logic [39:5] record_pointer;
  logic [35:0] room;
  logic        fits;
  logic        candidate;
  logic        record_writes;
  logic        frame_end;

  always_ff @(posedge clk) begin
    room <= {1'b0, pb_limit} - {1'b0, record_pointer};
  end

  assign fits = ~room[35] & ((|room[34:7]) | (room[6:0] >= record_beats));
  assign candidate = ~field_malformed & (field_survivors != 8'd0) & field_covers;
  assign record_writes = candidate & fits;
  assign frame_end = field_eof & ~field_malformed;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      state <= DECIDE_IDLE;
      slot_pointer <= '0;
    end else begin
      case (state)
        DECIDE_IDLE: begin
          if (start) begin
            state <= DECIDE_LENGTH;
          end
        end
        DECIDE_LENGTH: begin
          state <= DECIDE_SUM;
        end
        DECIDE_SUM: begin
          state <= DECIDE_CHECK;
        end
        default: begin
          state <= DECIDE_IDLE;
          slot_pointer <= slot_pointer + 3'd1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      frame_hold <= 1'b0;
    end else if (frame_done) begin
      frame_hold <= 1'b0;
    end else if (state == DECIDE_CHECK && frame_end) begin
      frame_hold <= 1'b1;
    end
  end

  // DECISION OF EACH SLOT
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic decide_here;

    assign decide_here = (state == DECIDE_CHECK) & (slot_pointer == 3'(s));

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        decided[s] <= 1'b0;
        writes[s] <= 1'b0;
        end_of_frame[s] <= 1'b0;
      end else if (decide_here) begin
        decided[s] <= 1'b1;
        writes[s] <= record_writes;
        end_of_frame[s] <= frame_end;
      end else if (clear_valid && clear_slot == 3'(s)) begin
        decided[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      record_dropped <= 1'b0;
    end else begin
      record_dropped <= (state == DECIDE_CHECK) & candidate & ~fits;
    end
  end

  // RUNNING POINTER
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      record_pointer <= pb_base;
    end else if (pb_base_written || frame_done) begin
      record_pointer <= pb_base;
    end else if (state == DECIDE_CHECK && record_writes) begin
      record_pointer <= record_pointer + 35'(record_beats);
    end
  end

  assign rec_ptr = {record_pointer, 5'b0};

  // LIST OF WRITING SLOTS
  // At most eight slots are decided and not retired, so the list never overruns a reader.
  logic [2:0] list_entry [0:7];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      list_write_pointer <= '0;
    end else if (state == DECIDE_CHECK && record_writes) begin
      list_write_pointer <= list_write_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECIDE_CHECK && record_writes) begin
      list_entry[list_write_pointer[2:0]] <= slot_pointer;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_list
    assign list_slots[3*i +: 3] = list_entry[i];
  end

  // GATHER REQUESTS
  logic [3:0] gather_pointer;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      gr_valid <= 1'b0;
      gather_pointer <= '0;
    end else if (gr_valid) begin
      if (gr_ready) begin
        gr_valid <= 1'b0;
      end
    end else if (gather_pointer != list_write_pointer) begin
      gr_valid <= 1'b1;
      gather_pointer <= gather_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!gr_valid && gather_pointer != list_write_pointer) begin
      gr_slot <= list_entry[gather_pointer[2:0]];
    end
  end

endmodule
