// Configuration and status registers, event counters and the core side of the ring crossing.
module mow_regs (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        core_in_reset,
  input  logic        scan_en,

  // ring crossing
  input  logic        req,
  input  logic [7:0]  req_address,
  input  logic        req_write,
  input  logic [31:0] req_write_data,
  output logic        ack,
  output logic [31:0] ack_read_data,
  output logic        ack_error,

  // events
  input  logic        meshlet_retired,
  input  logic        record_written,
  input  logic        append_written,
  input  logic        record_dropped,
  input  logic        append_dropped,
  input  logic        frame_done,
  input  logic        axi_error,
  input  logic [2:0]  tri_dropped_count,
  input  logic        malformed,
  input  logic        packet_dropped,
  input  logic        nan_vertex,

  // status
  input  logic [7:0]  slot_occupied,
  input  logic        commit_busy,
  input  logic [39:0] rec_ptr,

  // configuration
  output logic [39:5] pb_base,
  output logic [39:5] pb_limit,
  output logic [39:2] bin_base,
  output logic [4:0]  stride_log2,
  output logic [3:0]  bin_wl,
  output logic [3:0]  bin_hl,
  output logic [39:5] frame_addr,
  output logic        pb_base_written
);

  // configuration register words, in address order from 0x02
  localparam int PB_BASE_LOW = 0;
  localparam int PB_BASE_HIGH = 1;
  localparam int PB_LIMIT_LOW = 2;
  localparam int PB_LIMIT_HIGH = 3;
  localparam int BIN_BASE_LOW = 4;
  localparam int BIN_BASE_HIGH = 5;
  localparam int BIN_STRIDE = 6;
  localparam int BIN_SIZE = 7;
  localparam int FRAME_ADDR_LOW = 8;
  localparam int FRAME_ADDR_HIGH = 9;
  localparam int CONFIG_WORDS = 10;

  // counters, in address order from 0x10
  localparam int FRAME_COUNT = 0;
  localparam int MESHLET_COUNT = 1;
  localparam int RECORD_COUNT = 2;
  localparam int APPEND_COUNT = 3;
  localparam int RECORD_DROP_COUNT = 4;
  localparam int APPEND_DROP_COUNT = 5;
  localparam int TRIANGLE_DROP_COUNT = 6;
  localparam int NAN_COUNT = 7;
  localparam int MALFORMED_COUNT = 8;
  localparam int PACKET_DROP_COUNT = 9;
  localparam int AXI_ERROR_COUNT = 10;
  localparam int COUNTERS = 11;

  // INPUT REGISTERS
  logic [7:0]  status_occupied;
  logic        status_busy;
  logic [39:0] status_pointer;
  logic        event_meshlet_retired;
  logic        event_record_written;
  logic        event_append_written;
  logic        event_record_dropped;
  logic        event_append_dropped;
  logic        event_frame_done;
  logic        event_axi_error;
  logic [2:0]  event_triangle_drops;
  logic        event_malformed;
  logic        event_packet_dropped;
  logic        event_nan_vertex;

  // These registers have no reset: they copy registered signals of other units, which hold their
  // reset values while the core is in reset. With a reset they would equal flip-flops in those
  // units, and synthesis would merge them there, away from the counters.
  always_ff @(posedge clk) begin
    status_occupied <= slot_occupied;
    status_busy <= commit_busy;
    event_meshlet_retired <= meshlet_retired;
    event_record_written <= record_written;
    event_append_written <= append_written;
    event_record_dropped <= record_dropped;
    event_append_dropped <= append_dropped;
    event_frame_done <= frame_done;
    event_axi_error <= axi_error;
    event_triangle_drops <= tri_dropped_count;
    event_malformed <= malformed;
    event_packet_dropped <= packet_dropped;
    event_nan_vertex <= nan_vertex;
  end

  logic idle;

  assign idle = ~|status_occupied & ~status_busy;

  // REQUEST SYNCHRONIZER
  logic req_sync;

  mow_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (req),
    .q     (req_sync)
  );

  // ACCESS SEQUENCE
  // capture, decode and apply, then ack until req is seen low
  logic start;
  logic decode_valid;
  logic apply_valid;

  assign start = req_sync & ~decode_valid & ~apply_valid & ~ack;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      decode_valid <= 1'b0;
      apply_valid <= 1'b0;
      ack <= 1'b0;
    end else begin
      decode_valid <= start;
      apply_valid <= decode_valid;
      if (apply_valid) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // Request fields are stable from before req rises until ack is seen, so they are taken here without synchronizers.
  logic [7:0]  access_address;
  logic        access_write;
  logic [31:0] access_data;

  always_ff @(posedge clk) begin
    if (start) begin
      access_address <= req_address;
      access_write <= req_write;
      access_data <= req_write_data;
    end
  end

  // ADDRESS DECODE
  logic [CONFIG_WORDS-1:0] config_hit;
  logic status_hit;
  logic read_only_hit;
  logic stride_legal;
  logic [CONFIG_WORDS-1:0] config_write;
  logic access_error;

  always_comb begin
    for (int k = 0; k < CONFIG_WORDS; k++) begin
      config_hit[k] = access_address == 8'(k + 2);
    end
  end

  assign status_hit = access_address == 8'h01;
  assign read_only_hit = (access_address == 8'h00)
                       | (access_address == 8'h0C)
                       | (access_address == 8'h0D)
                       | ((access_address >= 8'h10) & (access_address <= 8'h1A));
  assign stride_legal = (access_data[31:5] == '0) & (access_data[4:0] >= 5'd2) & (access_data[4:0] <= 5'd24);

  always_comb begin
    config_write = config_hit & {CONFIG_WORDS{access_write}};
    config_write[BIN_STRIDE] = config_hit[BIN_STRIDE] & access_write & stride_legal;
  end

  assign access_error = ~(|config_hit | status_hit | read_only_hit)
                      | (access_write & read_only_hit)
                      | (access_write & config_hit[BIN_STRIDE] & ~stride_legal);

  // read sources, in address order: 0x00 to 0x0D, then the counters from 0x10
  localparam int POINTER_LOW = 12;
  localparam int POINTER_HIGH = 13;
  localparam int FIRST_COUNTER = 14;
  localparam int READ_SOURCES = FIRST_COUNTER + COUNTERS;

  logic [READ_SOURCES-1:0] read_hit;

  always_comb begin
    for (int r = 0; r < FIRST_COUNTER; r++) begin
      read_hit[r] = access_address == 8'(r);
    end
    for (int k = 0; k < COUNTERS; k++) begin
      read_hit[FIRST_COUNTER+k] = access_address == 8'(k + 16);
    end
  end

  // DECODE STAGE
  // The decode is registered here; the read data is selected from it in the apply stage.
  logic [CONFIG_WORDS-1:0] decode_config_write;
  logic decode_config_access;
  logic decode_status_clear;
  logic decode_error;
  logic [READ_SOURCES-1:0] read_select;

  always_ff @(posedge clk) begin
    if (decode_valid) begin
      read_select <= read_hit & {READ_SOURCES{~access_write}};
      decode_config_write <= config_write;
      decode_config_access <= access_write & |config_hit;
      decode_status_clear <= access_write & status_hit;
      decode_error <= access_error;
    end
  end

  // READ DATA
  logic [31:5] pb_base_low;
  logic [7:0]  pb_base_high;
  logic [31:5] pb_limit_low;
  logic [7:0]  pb_limit_high;
  logic [31:2] bin_base_low;
  logic [7:0]  bin_base_high;
  logic [31:5] frame_addr_low;
  logic [7:0]  frame_addr_high;
  logic [7:0]  flags;
  logic [31:0] counter [COUNTERS];
  logic [31:0] read_source [READ_SOURCES];
  logic [31:0] read_value;

  // pointer sampled for a read only
  always_ff @(posedge clk) begin
    if (decode_valid) begin
      status_pointer <= rec_ptr;
    end
  end

  assign read_source[0] = 32'h4D4F_0001;
  assign read_source[1] = {8'd0, flags, status_occupied, 7'd0, idle};
  assign read_source[PB_BASE_LOW + 2] = {pb_base_low, 5'd0};
  assign read_source[PB_BASE_HIGH + 2] = {24'd0, pb_base_high};
  assign read_source[PB_LIMIT_LOW + 2] = {pb_limit_low, 5'd0};
  assign read_source[PB_LIMIT_HIGH + 2] = {24'd0, pb_limit_high};
  assign read_source[BIN_BASE_LOW + 2] = {bin_base_low, 2'd0};
  assign read_source[BIN_BASE_HIGH + 2] = {24'd0, bin_base_high};
  assign read_source[BIN_STRIDE + 2] = {27'd0, stride_log2};
  assign read_source[BIN_SIZE + 2] = {24'd0, bin_hl, bin_wl};
  assign read_source[FRAME_ADDR_LOW + 2] = {frame_addr_low, 5'd0};
  assign read_source[FRAME_ADDR_HIGH + 2] = {24'd0, frame_addr_high};
  assign read_source[POINTER_LOW] = status_pointer[31:0];
  assign read_source[POINTER_HIGH] = {24'd0, status_pointer[39:32]};

  for (genvar k = 0; k < COUNTERS; k++) begin : read_counters
    assign read_source[FIRST_COUNTER + k] = counter[k];
  end

  // one-hot AND-OR select; no source selected for a write or an unmapped address
  always_comb begin
    read_value = '0;
    for (int r = 0; r < READ_SOURCES; r++) begin
      read_value = read_value | (read_source[r] & {32{read_select[r]}});
    end
  end

  // APPLY STAGE
  // Read data is held until the next request, which keeps it stable while ack is high.
  logic [CONFIG_WORDS-1:0] config_apply;
  logic [7:0] flag_clear;

  assign config_apply = decode_config_write & {CONFIG_WORDS{apply_valid & idle}};
  assign flag_clear = access_data[23:16] & {8{apply_valid & decode_status_clear}};

  always_ff @(posedge clk) begin
    if (apply_valid) begin
      ack_read_data <= read_value;
      ack_error <= decode_error | (decode_config_access & ~idle);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pb_base_written <= 1'b0;
    end else begin
      pb_base_written <= config_apply[PB_BASE_LOW] | config_apply[PB_BASE_HIGH];
    end
  end

  // CONFIGURATION CLOCK GATES
  logic [CONFIG_WORDS-1:0] config_clock;

  for (genvar k = 0; k < CONFIG_WORDS; k++) begin : config_gates
    mow_clock_gate u_gate (
      .clk         (clk),
      .enable      (config_apply[k] | core_in_reset),
      .test_enable (scan_en),
      .gated_clk   (config_clock[k])
    );
  end

  // CONFIGURATION REGISTERS
  // Each word loads at every edge of its gated clock, with the reset value while the core is in reset.
  always_ff @(posedge config_clock[PB_BASE_LOW]) begin
    if (!rst_core_n) begin
      pb_base_low <= '0;
    end else begin
      pb_base_low <= access_data[31:5];
    end
  end

  always_ff @(posedge config_clock[PB_BASE_HIGH]) begin
    if (!rst_core_n) begin
      pb_base_high <= '0;
    end else begin
      pb_base_high <= access_data[7:0];
    end
  end

  always_ff @(posedge config_clock[PB_LIMIT_LOW]) begin
    if (!rst_core_n) begin
      pb_limit_low <= '1;
    end else begin
      pb_limit_low <= access_data[31:5];
    end
  end

  always_ff @(posedge config_clock[PB_LIMIT_HIGH]) begin
    if (!rst_core_n) begin
      pb_limit_high <= 8'hFF;
    end else begin
      pb_limit_high <= access_data[7:0];
    end
  end

  always_ff @(posedge config_clock[BIN_BASE_LOW]) begin
    if (!rst_core_n) begin
      bin_base_low <= '0;
    end else begin
      bin_base_low <= access_data[31:2];
    end
  end

  always_ff @(posedge config_clock[BIN_BASE_HIGH]) begin
    if (!rst_core_n) begin
      bin_base_high <= '0;
    end else begin
      bin_base_high <= access_data[7:0];
    end
  end

  always_ff @(posedge config_clock[BIN_STRIDE]) begin
    if (!rst_core_n) begin
      stride_log2 <= 5'd12;
    end else begin
      stride_log2 <= access_data[4:0];
    end
  end

  always_ff @(posedge config_clock[BIN_SIZE]) begin
    if (!rst_core_n) begin
      bin_wl <= 4'd5;
      bin_hl <= 4'd5;
    end else begin
      bin_wl <= access_data[3:0];
      bin_hl <= access_data[7:4];
    end
  end

  always_ff @(posedge config_clock[FRAME_ADDR_LOW]) begin
    if (!rst_core_n) begin
      frame_addr_low <= '0;
    end else begin
      frame_addr_low <= access_data[31:5];
    end
  end

  always_ff @(posedge config_clock[FRAME_ADDR_HIGH]) begin
    if (!rst_core_n) begin
      frame_addr_high <= '0;
    end else begin
      frame_addr_high <= access_data[7:0];
    end
  end

  assign pb_base = {pb_base_high, pb_base_low};
  assign pb_limit = {pb_limit_high, pb_limit_low};
  assign bin_base = {bin_base_high, bin_base_low};
  assign frame_addr = {frame_addr_high, frame_addr_low};

  // STATUS FLAGS
  logic [7:0] flag_set;

  assign flag_set[0] = event_frame_done;
  assign flag_set[1] = event_record_dropped;
  assign flag_set[2] = event_append_dropped;
  assign flag_set[3] = |event_triangle_drops;
  assign flag_set[4] = event_nan_vertex;
  assign flag_set[5] = event_malformed;
  assign flag_set[6] = event_packet_dropped;
  assign flag_set[7] = event_axi_error;

  // An event in the cycle of a clear sets the flag again, so no event is lost.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
    end
  end

  // COUNTERS
  // Each counter adds in its low byte; the carry into each upper byte is the low byte's carry
  // and the registered all-ones flags of the bytes between, so no carry runs through 32 bits.
  logic [2:0] count_amount [COUNTERS];

  assign count_amount[FRAME_COUNT] = {2'b00, event_frame_done};
  assign count_amount[MESHLET_COUNT] = {2'b00, event_meshlet_retired};
  assign count_amount[RECORD_COUNT] = {2'b00, event_record_written};
  assign count_amount[APPEND_COUNT] = {2'b00, event_append_written};
  assign count_amount[RECORD_DROP_COUNT] = {2'b00, event_record_dropped};
  assign count_amount[APPEND_DROP_COUNT] = {2'b00, event_append_dropped};
  assign count_amount[TRIANGLE_DROP_COUNT] = event_triangle_drops;
  assign count_amount[NAN_COUNT] = {2'b00, event_nan_vertex};
  assign count_amount[MALFORMED_COUNT] = {2'b00, event_malformed};
  assign count_amount[PACKET_DROP_COUNT] = {2'b00, event_packet_dropped};
  assign count_amount[AXI_ERROR_COUNT] = {2'b00, event_axi_error};

  for (genvar k = 0; k < COUNTERS; k++) begin : counters
    logic [8:0]  low_sum;
    logic [3:1]  byte_carry;
    logic [2:1]  byte_full;
    logic [31:0] count_next;

    assign low_sum = {1'b0, counter[k][7:0]} + 9'(count_amount[k]);
    assign byte_carry[1] = low_sum[8];
    assign byte_carry[2] = low_sum[8] & byte_full[1];
    assign byte_carry[3] = low_sum[8] & byte_full[1] & byte_full[2];

    always_comb begin
      count_next[7:0] = low_sum[7:0];
      for (int b = 1; b < 4; b++) begin
        count_next[8*b +: 8] = counter[k][8*b +: 8] + 8'(byte_carry[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        counter[k] <= '0;
        byte_full <= '0;
      end else begin
        counter[k] <= count_next;
        byte_full[1] <= &count_next[15:8];
        byte_full[2] <= &count_next[23:16];
      end
    end
  end

endmodule
