`timescale 1ns / 1ps

module bodhran_mow_tb;

  // TABLE SIZES
  localparam int MAX_COMMANDS = 2048;
  localparam int MAX_HEADERS = 512;
  localparam int MAX_TRIANGLES = 2048;
  localparam int MAX_VERTICES = 4096;
  localparam int MAX_WRITES = 4096;
  localparam int MAX_W_LINES = 4096;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_CREDITS = 512;

  // COMMAND CODES
  localparam int OP_END = 0;
  localparam int OP_PACKET = 1;
  localparam int OP_QUIET = 2;
  localparam int OP_RING = 3;
  localparam int OP_FORWARD = 4;
  localparam int OP_WAIT_RING = 5;
  localparam int OP_CORE_RESET = 6;
  localparam int OP_RING_RESET = 7;
  localparam int OP_SET_LATENCY = 8;
  localparam int OP_WAIT_CYCLES = 9;
  localparam int OP_WAIT_CREDITS = 10;
  localparam int OP_SET_STALLS = 11;

  // RING EXPECTATIONS
  localparam int RING_FOREIGN = 0;
  localparam int RING_NORMAL = 1;
  localparam int RING_IMMEDIATE = 2;
  localparam int RING_EITHER = 3;
  localparam int RING_MAY_BE_LOST = 4;
  localparam int RING_VALUE_OR_ERROR = 5;
  localparam int RING_ONE_OF = 6;

  // Forwarded words and at-once answers leave the node one ring cycle after it takes them.
  localparam int RING_LATENCY = 1;
  localparam int RING_TIMEOUT = 100;
  localparam int CREDIT_LIMIT = 4;
  localparam int OUTSTANDING_LIMIT = 64;
  localparam int QUIET_TIMEOUT = 60000;
  localparam realtime RESET_HOLD_NS = 40.0;
  localparam realtime RING_PERIOD_NS = 10.0;

  // RESET SWEEPS
  localparam int OP_RING_RESET_SWEEP = 14;
  localparam int OP_CORE_RESET_SWEEP = 15;

  // The ring reset reaches the node at the second ring_clk edge after ring_rst_n falls, and the
  // output register is clear from the third, so a word can still leave in the first three cycles.
  localparam int RING_RESET_EDGES = 3;

  // Ingress inputs change this long after a clock edge: Verilator applies a resumed initial process's
  // non-blocking writes before the clocked logic of the same edge, so they are not written at the edge.
  localparam realtime DRIVE_DELAY_NS = 0.1;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [3:0]   ring_id;
  logic         ing_valid;
  logic         ing_ready;
  logic [255:0] ing_data;
  logic [2:0]   ing_slot;
  logic         ing_last;
  logic         crd_valid;
  logic [2:0]   crd_slot;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         ring_in_valid;
  logic [49:0]  ring_in_data;
  logic         ring_out_valid;
  logic [49:0]  ring_out_data;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  bodhran_mow dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_id        (ring_id),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_data       (ing_data),
    .ing_slot       (ing_slot),
    .ing_last       (ing_last),
    .crd_valid      (crd_valid),
    .crd_slot       (crd_slot),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CASE TABLES
  logic [127:0] commands [MAX_COMMANDS];
  logic [255:0] headers [MAX_HEADERS];
  logic [255:0] triangles [MAX_TRIANGLES];
  logic [63:0]  vertices [MAX_VERTICES];
  logic [55:0]  aw_expected [MAX_WRITES];
  logic [271:0] w_lines [MAX_W_LINES];
  logic [35:0]  credit_expected [MAX_CREDITS];
  logic [31:0]  counts [32];

  // expanded W beats
  logic [255:0] w_data [MAX_BEATS];
  logic [31:0]  w_strb [MAX_BEATS];
  logic         w_last [MAX_BEATS];

  int command_count;
  int write_count;
  int beat_count;
  int credit_total;
  int figure_kind;
  int measure_from;
  int measure_to;
  longint watchdog_cycles;
  int guard_from;
  string test_name;

  // RUN STATE
  realtime period_ns;
  realtime last_clk_rise;
  realtime last_ring_rise;
  longint  cycle;
  longint  ring_cycle;
  bit      failed;
  bit      started;
  int      program_counter;

  // stall settings
  int latency_min;
  int latency_max;
  int aw_stall;
  int w_stall;
  int ingress_gap;
  logic [31:0] random_state [6];

  // AXI slave
  int     aw_position;
  int     w_position;
  int     w_burst;
  int     w_burst_beat;
  int     b_scheduled;
  int     b_position;
  int     outstanding;
  longint b_due [MAX_WRITES];
  longint w_cycle [MAX_BEATS];
  bit     w_seen [MAX_BEATS];

  // tiler view: record of each append, and the words written since the last frame was acknowledged
  logic [39:0] entry_base;
  logic [39:0] record_address;
  bit          guard_on;
  bit          guard_words [longint];

  // dispatcher
  logic [7:0] credit_held;
  int         credit_position;
  longint     credit_cycle [MAX_CREDITS];
  bit         abort_segment;
  bit         first_after_reset;
  int         reset_done_command;
  bit         reset_armed;
  int         reset_trigger;
  int         reset_command;

  // ring master
  typedef struct {
    logic [49:0] word;
    int          kind;
    bit          check_data;
    bit          error;
    logic [31:0] data;
    logic [31:0] other_data;
    int          tag;
    longint      due;
  } ring_item_t;

  ring_item_t ring_transmit [$];
  ring_item_t ring_exact [$];
  ring_item_t ring_pending [$];
  int         ring_next_tag;
  bit         ring_lost [int];
  bit         ring_done [int];
  int         ring_reset_edges;
  int         sweep_outcomes [2];

  // FAILURE

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (test %s, time %0t ps, cycle %0d, command %0d)", message, test_name, $time,
               cycle, program_counter);
      $finish;
    end
  endtask

  // RANDOM STALLS

  function automatic logic [31:0] random_next(input int channel);
    logic [31:0] value;
    value = random_state[channel];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[channel] = value;
    return value;
  endfunction

  function automatic bit random_percent(input int channel, input int percent);
    return (random_next(channel) % 100) < percent;
  endfunction

  // VERTEX BEATS

  function automatic logic [31:0] vertex_word(input int unsigned index, input int unsigned word);
    logic [31:0] value;
    value = (index + 1) * 32'h9E3779B1 + word * 32'h7F4A7C15;
    return value ^ (value >> 15);
  endfunction

  function automatic logic [255:0] vertex_beat(input int unsigned index);
    logic [255:0] beat;
    beat[63:0] = vertices[index];
    for (int word = 2; word < 8; word++) begin
      beat[32*word +: 32] = vertex_word(index, word);
    end
    return beat;
  endfunction

  // CLOCKS

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    forever begin
      realtime high;
      high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
      #(high);
      clk = 1'b1;
      last_clk_rise = $realtime;
      #(period_ns - high);
      clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.234;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b1;
      last_ring_rise = $realtime;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
    end
  end

  // A reset edge or a first-cycle access is placed at least 0.1 ns from any rising clock edge.
  task automatic move_clear_of_edges();
    for (int step = 0; step < 40; step++) begin
      realtime now;
      realtime clk_next;
      realtime ring_next;
      now = $realtime;
      clk_next = last_clk_rise + period_ns;
      ring_next = last_ring_rise + RING_PERIOD_NS;
      if (now - last_clk_rise < 0.1 || clk_next - now < 0.1 || now - last_ring_rise < 0.1 || ring_next - now < 0.1) begin
        #0.05;
      end else begin
        break;
      end
    end
  endtask

  // CASE LOADING

  task automatic load_case();
    string directory;
    int beat;
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases/";
    end
    directory = {directory, test_name, "/"};
    for (int index = 0; index < 32; index++) begin
      counts[index] = 0;
    end
    $readmemh({directory, "counts.hex"}, counts);
    if (counts[0] == 0) begin
      fail({"no case found in ", directory});
    end
    $readmemh({directory, "commands.hex"}, commands);
    if (counts[1] != 0) $readmemh({directory, "header.hex"}, headers);
    if (counts[2] != 0) $readmemh({directory, "triangle.hex"}, triangles);
    if (counts[3] != 0) $readmemh({directory, "vertex.hex"}, vertices);
    if (counts[4] != 0) $readmemh({directory, "aw.hex"}, aw_expected);
    if (counts[5] != 0) $readmemh({directory, "w.hex"}, w_lines);
    if (counts[6] != 0) $readmemh({directory, "credit.hex"}, credit_expected);
    command_count = counts[0];
    write_count = counts[4];
    credit_total = counts[6];
    latency_min = counts[8];
    latency_max = counts[9];
    aw_stall = counts[10];
    w_stall = counts[11];
    ingress_gap = counts[12];
    figure_kind = counts[13];
    measure_from = counts[14];
    measure_to = counts[15];
    watchdog_cycles = counts[16];
    guard_from = counts[18];
    if (command_count > MAX_COMMANDS || counts[1] > MAX_HEADERS || counts[2] > MAX_TRIANGLES
        || counts[3] > MAX_VERTICES || write_count > MAX_WRITES || counts[5] > MAX_W_LINES
        || credit_total > MAX_CREDITS || counts[17] > MAX_BEATS) begin
      fail("case larger than the bench tables");
    end

    // expand W lines into beats
    beat = 0;
    for (int line = 0; line < counts[5]; line++) begin
      logic [1:0]   kind;
      logic         last;
      logic         single;
      logic [2:0]   lane;
      int           length;
      logic [255:0] payload;
      kind = w_lines[line][1:0];
      last = w_lines[line][2];
      single = w_lines[line][3];
      lane = w_lines[line][6:4];
      length = (kind == 2'd1) ? int'(w_lines[line][15:8]) + 1 : 1;
      payload = w_lines[line][271:16];
      for (int step = 0; step < length; step++) begin
        case (kind)
          2'd0: w_data[beat] = payload;
          2'd1: w_data[beat] = vertex_beat(int'(payload[31:0]) + step);
          2'd2: w_data[beat] = w_data[payload[31:0]];
          default: w_data[beat] = {224'b0, payload[31:0]} << (32 * lane);
        endcase
        w_strb[beat] = single ? (32'hF << (4 * lane)) : 32'hFFFF_FFFF;
        w_last[beat] = last && (step == length - 1);
        beat++;
      end
    end
    beat_count = beat;
    if (beat_count != counts[17]) begin
      fail("W table does not expand to its beat count");
    end
  endtask

  // CORE DOMAIN MONITOR AND AXI SLAVE

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (started && !failed) begin
      if (cycle > watchdog_cycles) begin
        fail("watchdog: the run did not finish");
      end
      if (scan_out !== 16'b0) begin
        fail("scan_out not low in functional mode");
      end

      // no handshake while the core reset is asserted
      if (!rst_n) begin
        if (ing_ready || crd_valid || axi_awvalid || axi_wvalid || axi_bready) begin
          fail($sformatf("ready or valid high during core reset: ing_ready %b crd_valid %b awvalid %b wvalid %b bready %b",
                         ing_ready, crd_valid, axi_awvalid, axi_wvalid, axi_bready));
        end
      end else begin
        axi_slave_edge();
        credit_edge();
      end
    end
  end

  task automatic axi_slave_edge();
    // AW
    if (axi_awvalid && axi_awready) begin
      logic [53:0] expected;
      if (int'(axi_awaddr[11:0]) + ((int'(axi_awlen) + 1) << axi_awsize) > 4096) begin
        fail($sformatf("AW burst at %h, len %0d, size %0d crosses a 4 KB boundary", axi_awaddr, axi_awlen, axi_awsize));
      end
      if (aw_position >= write_count) begin
        fail($sformatf("AW beyond the expected writes: address %h len %0d", axi_awaddr, axi_awlen));
      end
      expected = aw_expected[aw_position];
      if (axi_awaddr != expected[39:0] || axi_awlen != expected[47:40] || axi_awsize != expected[50:48]) begin
        fail($sformatf("AW %0d: address %h len %0d size %0d, expected address %h len %0d size %0d", aw_position,
                       axi_awaddr, axi_awlen, axi_awsize, expected[39:0], expected[47:40], expected[50:48]));
      end
      if (axi_awid != 4'd0 || axi_awburst != 2'b01 || axi_awcache != 4'b0011 || axi_awprot != 3'b000) begin
        fail($sformatf("AW %0d: id %h burst %b cache %b prot %b", aw_position, axi_awid, axi_awburst, axi_awcache,
                       axi_awprot));
      end
      aw_position++;
      outstanding++;
      if (outstanding > OUTSTANDING_LIMIT) begin
        fail($sformatf("%0d writes outstanding", outstanding));
      end
    end

    // W, in the order of the AW bursts
    if (axi_wvalid && axi_wready) begin
      if (w_position >= beat_count) begin
        fail("W beat beyond the expected writes");
      end
      if (axi_wdata != w_data[w_position] || axi_wstrb != w_strb[w_position] || axi_wlast != w_last[w_position]) begin
        fail($sformatf("W beat %0d (burst %0d beat %0d): data %h strb %h last %b, expected data %h strb %h last %b",
                       w_position, w_burst, w_burst_beat, axi_wdata, axi_wstrb, axi_wlast, w_data[w_position],
                       w_strb[w_position], w_last[w_position]));
      end
      if (axi_wlast != (w_burst_beat == int'(aw_expected[w_burst][47:40]))) begin
        fail($sformatf("W beat %0d: wlast %b at beat %0d of burst %0d", w_position, axi_wlast, w_burst_beat, w_burst));
      end
      tiler_check_beat();
      w_cycle[w_position] = cycle;
      w_seen[w_position] = 1'b1;
      w_position++;
      if (axi_wlast) begin
        w_burst++;
        w_burst_beat = 0;
      end else begin
        w_burst_beat++;
      end
    end

    // B, in order, at the set latency after both the AW and the last W beat
    while (b_scheduled < aw_position && b_scheduled < w_burst) begin
      longint due;
      due = cycle + latency_min + ((latency_max > latency_min) ? (random_next(3) % (latency_max - latency_min + 1)) : 0);
      if (b_scheduled > b_position && b_due[b_scheduled - 1] > due) begin
        due = b_due[b_scheduled - 1];
      end
      b_due[b_scheduled] = due;
      b_scheduled++;
    end
    if (axi_bvalid && axi_bready) begin
      b_position++;
      outstanding--;
    end
    if (!axi_bvalid || axi_bready) begin
      if (b_position < b_scheduled && cycle >= b_due[b_position]) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= aw_expected[b_position][53:52];
        axi_bid <= 4'(random_next(4));
      end else begin
        axi_bvalid <= 1'b0;
        axi_bresp <= 2'(random_next(4));
        axi_bid <= 4'(random_next(4));
      end
    end

    axi_awready <= !random_percent(1, aw_stall);
    axi_wready <= !random_percent(2, w_stall);
  endtask

  // An append's entry, read as the tiler reads it, must give the address of its record's header
  // beat. Once armed, the guard fails a write to any word written since the last write of 1 to
  // STATUS.frame_done, by which the case acknowledges that a frame has been consumed.
  task automatic tiler_check_beat();
    logic [55:0] burst;
    logic [39:0] beat_address;
    logic [31:0] entry;
    burst = aw_expected[w_burst];
    beat_address = burst[39:0] + (40'(w_burst_beat) << burst[50:48]);
    if (burst[54] && w_burst_beat == 0) begin
      record_address = burst[39:0];
    end
    if (burst[50:48] == 3'd2) begin
      entry = axi_wdata[32*burst[4:2] +: 32];
      if (entry_base + {3'b0, entry, 5'b0} != record_address) begin
        fail($sformatf("append at %h: entry %h read from PB_BASE %h gives %h, not its record at %h", burst[39:0],
                       entry, entry_base, entry_base + {3'b0, entry, 5'b0}, record_address));
      end
    end
    if (guard_on) begin
      for (int word = 0; word < 8; word++) begin
        longint key;
        key = longint'({beat_address[39:5], 3'(word)});
        if (axi_wstrb[4*word +: 4] != 4'b0) begin
          if (guard_words.exists(key)) begin
            fail($sformatf("write at %h overwrites a word written before the last frame was acknowledged",
                           {key[37:0], 2'b0}));
          end
          guard_words[key] = 1'b1;
        end
      end
    end
  endtask

  task automatic credit_edge();
    if (crd_valid) begin
      logic [35:0] expected;
      int last_beat;
      if (credit_position >= credit_total) begin
        fail($sformatf("credit for slot %0d beyond the expected credits", crd_slot));
      end
      expected = credit_expected[credit_position];
      if (crd_slot != expected[2:0]) begin
        fail($sformatf("credit %0d for slot %0d, expected slot %0d", credit_position, crd_slot, expected[2:0]));
      end
      if (credit_held[crd_slot]) begin
        fail($sformatf("credit for slot %0d, whose credit the dispatcher holds", crd_slot));
      end
      last_beat = int'(expected[35:4]) - 1;
      if (last_beat >= 0 && !w_seen[last_beat]) begin
        fail($sformatf("credit %0d (slot %0d) captured before the W handshake of its last beat %0d", credit_position,
                       crd_slot, last_beat));
      end
      if (last_beat >= 0 && w_seen[last_beat] && cycle - w_cycle[last_beat] > CREDIT_LIMIT) begin
        fail($sformatf("credit %0d (slot %0d) captured %0d cycles after its last W beat %0d", credit_position, crd_slot,
                       cycle - w_cycle[last_beat], last_beat));
      end
      credit_held[crd_slot] = 1'b1;
      credit_cycle[credit_position] = cycle;
      credit_position++;
    end
  endtask

  // RING MONITOR AND DRIVER

  function automatic logic [49:0] ring_response(input logic write, input logic error, input logic [7:0] address,
                                                input logic [31:0] data);
    return {ring_id, 1'b1, write, error, 3'b000, address, data};
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (started && !failed) begin
      if (!ring_rst_n) begin
        ring_reset_edges++;
        if (ring_out_valid && ring_reset_edges > RING_RESET_EDGES) begin
          fail($sformatf("ring_out_valid high at ring edge %0d of the ring reset", ring_reset_edges));
        end
        ring_in_valid <= 1'b0;
        ring_in_data <= 50'({random_next(5), random_next(5)});
      end else begin
        ring_reset_edges = 0;
        ring_monitor_edge();
        ring_driver_edge();
      end
    end
  end

  // The ring outputs change only at a rising edge of ring_clk, also when ring_rst_n falls between
  // edges, because the next node samples them with that clock whether or not it is in reset.
  always @(ring_out_valid or ring_out_data) begin
    if (started && !failed && $realtime != last_ring_rise) begin
      fail($sformatf("ring output changed %0.3f ns after a ring_clk edge (valid %b)", $realtime - last_ring_rise,
                     ring_out_valid));
    end
  end

  task automatic ring_resolve(input int tag, input bit lost);
    if (tag >= 0) begin
      ring_done[tag] = 1'b1;
      ring_lost[tag] = lost;
    end
  endtask

  task automatic ring_check_response(input ring_item_t item, input logic [49:0] word);
    logic [49:0] request;
    request = item.word;

    // an access cut by a reset ends either way
    if (item.kind == RING_VALUE_OR_ERROR) begin
      if (word[43]) begin
        item.error = 1'b1;
        item.data = 32'b0;
      end
      sweep_outcomes[word[43]]++;
    end
    if (item.kind == RING_ONE_OF) begin
      if (word[31:0] == item.other_data) begin
        item.data = item.other_data;
        sweep_outcomes[1]++;
      end else begin
        sweep_outcomes[0]++;
      end
    end
    if (word[49:46] != ring_id || !word[45] || word[44] != request[44] || word[42:40] != 3'b000
        || word[39:32] != request[39:32] || word[43] != item.error
        || (item.check_data && word[31:0] != item.data) || (request[44] && word[31:0] != 32'b0)) begin
      fail($sformatf("ring response %h to %s of %h: expected error %b data %h%s", word, request[44] ? "write" : "read",
                     request[39:32], item.error, item.data, item.check_data ? "" : " (data not checked)"));
    end
    ring_resolve(item.tag, 1'b0);
  endtask

  task automatic ring_monitor_edge();
    bit handled;
    handled = 1'b0;
    if (ring_exact.size() != 0 && ring_exact[0].due < ring_cycle) begin
      fail("ring expectation passed unseen");
    end
    if (ring_exact.size() != 0 && ring_exact[0].due == ring_cycle) begin
      ring_item_t item;
      logic [49:0] answer;
      item = ring_exact.pop_front();
      if (item.kind == RING_FOREIGN) begin
        if (!ring_out_valid || ring_out_data != item.word) begin
          fail($sformatf("ring word %h not forwarded unchanged one cycle later (seen valid %b word %h)", item.word,
                         ring_out_valid, ring_out_data));
        end
        handled = 1'b1;
      end else begin
        answer = ring_response(item.word[44], 1'b1, item.word[39:32], 32'b0);
        if (ring_out_valid && ring_out_data == answer) begin
          handled = 1'b1;
          ring_resolve(item.tag, 1'b0);
        end else if (item.kind == RING_IMMEDIATE) begin
          fail($sformatf("request %h not answered at once with an error (seen valid %b word %h)", item.word,
                         ring_out_valid, ring_out_data));
        end else begin
          item.kind = RING_NORMAL;
          item.due = ring_cycle + RING_TIMEOUT;
          ring_pending.push_back(item);
        end
      end
    end
    if (ring_out_valid && !handled) begin
      if (ring_pending.size() == 0) begin
        fail($sformatf("unexpected ring word %h", ring_out_data));
      end else begin
        ring_check_response(ring_pending.pop_front(), ring_out_data);
      end
    end
    if (ring_pending.size() != 0 && ring_cycle > ring_pending[0].due) begin
      ring_item_t item;
      item = ring_pending.pop_front();
      if (item.kind == RING_MAY_BE_LOST) begin
        ring_resolve(item.tag, 1'b1);
      end else begin
        fail($sformatf("no response to ring request %h", item.word));
      end
    end
  endtask

  // expectations of a word that the node samples at ring edge present
  task automatic ring_expect(input ring_item_t item, input longint present);
    if (item.kind == RING_FOREIGN || item.kind == RING_IMMEDIATE || item.kind == RING_EITHER) begin
      item.due = present + RING_LATENCY;
      ring_exact.push_back(item);
    end else begin
      item.due = present + RING_TIMEOUT;
      ring_pending.push_back(item);
    end
  endtask

  task automatic ring_driver_edge();
    if (ring_transmit.size() != 0) begin
      ring_item_t item;
      item = ring_transmit.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= item.word;
      ring_expect(item, ring_cycle + 1);
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 50'({random_next(5), random_next(5)});
    end
  endtask

  function automatic ring_item_t ring_request(input logic write, input logic [7:0] address, input logic [31:0] data,
                                              input logic [2:0] reserved, input int kind);
    ring_item_t item;
    item.word = {ring_id, 1'b0, write, 1'b0, reserved, address, data};
    item.kind = kind;
    item.check_data = 1'b1;
    item.error = 1'b0;
    item.data = 32'b0;
    item.other_data = 32'b0;
    item.tag = ring_next_tag;
    item.due = 0;
    ring_next_tag++;
    return item;
  endfunction

  task automatic ring_wait(input int tag);
    while (!ring_done.exists(tag) && !failed) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_wait_all();
    while ((ring_transmit.size() != 0 || ring_exact.size() != 0 || ring_pending.size() != 0) && !failed) begin
      @(posedge ring_clk);
    end
  endtask

  // a request put on the ring at once, for the first ring cycle after a reset
  task automatic ring_present_now(input ring_item_t item);
    ring_in_valid <= 1'b1;
    ring_in_data <= item.word;
    ring_expect(item, ring_cycle + 1);
  endtask

  // RESETS

  task automatic apply_core_reset(input int index);
    logic [127:0] word;
    logic [11:0]  flags;
    realtime      asserted;
    word = commands[index];
    flags = word[15:4];
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    asserted = $realtime;
    if (flags[0]) begin
      abort_segment = 1'b1;
    end
    ing_valid = 1'b0;
    axi_bvalid <= 1'b0;
    axi_awready <= 1'b1;
    axi_wready <= 1'b1;

    // next segment of expectations; the writes not yet issued are dropped
    aw_position = int'(word[63:40]);
    w_position = int'(word[87:64]);
    credit_position = int'(word[111:88]);
    w_burst = aw_position;
    w_burst_beat = 0;
    b_position = aw_position;
    b_scheduled = aw_position;
    outstanding = 0;
    credit_held = 8'hFF;
    entry_base = '0;
    guard_words.delete();

    // ring requests see the core in reset; other words still pass
    if (flags[1] || flags[3]) begin
      repeat (2) @(posedge ring_clk);
      if (flags[3]) begin
        ring_item_t foreign;
        foreign.word = {4'h3, 46'(random_next(5))};
        foreign.kind = RING_FOREIGN;
        foreign.tag = -1;
        ring_transmit.push_back(foreign);
      end
      if (flags[1]) begin
        ring_transmit.push_back(ring_request(1'b0, 8'h11, 32'b0, 3'b0, RING_IMMEDIATE));
      end
    end
    #(asserted + RESET_HOLD_NS - $realtime);
    move_clear_of_edges();
    rst_n = 1'b1;
    first_after_reset = 1'b1;
    if (flags[2]) begin
      ring_item_t probe;
      probe = ring_request(1'b0, 8'h00, 32'b0, 3'b0, RING_EITHER);
      probe.data = 32'h4D4F_0001;
      ring_present_now(probe);
    end
    reset_done_command = index;
  endtask

  task automatic apply_ring_reset(input logic [127:0] word);
    logic [11:0] flags;
    realtime     asserted;
    flags = word[15:4];
    if (flags[0]) begin
      ring_item_t request;
      request = ring_request(1'b0, word[23:16], 32'b0, 3'b0, RING_NORMAL);
      request.check_data = 1'b0;
      ring_transmit.push_back(request);
      while (ring_transmit.size() != 0) begin
        @(posedge ring_clk);
      end
      repeat (int'(word[63:40])) @(posedge ring_clk);
    end
    @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b0;
    asserted = $realtime;
    ring_in_valid <= 1'b0;

    // the access in flight is abandoned and its response lost
    ring_exact.delete();
    ring_pending.delete();
    ring_transmit.delete();
    #(asserted + RESET_HOLD_NS - $realtime);
    move_clear_of_edges();
    ring_rst_n = 1'b1;
    if (flags[1]) begin
      ring_item_t probe;
      int tag;
      probe = ring_request(1'b0, 8'h00, 32'b0, 3'b0, RING_MAY_BE_LOST);
      probe.data = 32'h4D4F_0001;
      tag = probe.tag;
      ring_present_now(probe);
      ring_wait(tag);
      if (ring_lost[tag]) begin
        $display("note: the request in the first ring cycle after the ring reset was not answered; repeated");
        probe = ring_request(1'b0, 8'h00, 32'b0, 3'b0, RING_NORMAL);
        probe.data = 32'h4D4F_0001;
        tag = probe.tag;
        ring_transmit.push_back(probe);
        ring_wait(tag);
      end
    end
  endtask

  // RESET SWEEPS

  task automatic pulse_core_reset();
    rst_n = 1'b0;
    credit_held = 8'hFF;
    #(RESET_HOLD_NS);
    move_clear_of_edges();
    rst_n = 1'b1;
  endtask

  task automatic sweep_report(input string name, input string first, input string second);
    $display("%s: %0d with %s, %0d with %s", name, sweep_outcomes[0], first, sweep_outcomes[1], second);
    if (sweep_outcomes[0] == 0 || sweep_outcomes[1] == 0) begin
      fail($sformatf("%s did not reach both outcomes", name));
    end
  endtask

  // A read of one register a step, with the core reset asserted a step later each time after the
  // node takes the request; each answer is the read's own or an error.
  task automatic core_reset_sweep(input logic [127:0] word);
    int      steps;
    realtime step;
    realtime first;
    steps = int'(word[31:24]);
    step = real'(word[39:32]) / 10.0;
    first = real'(word[55:40]) / 10.0;
    sweep_outcomes[0] = 0;
    sweep_outcomes[1] = 0;
    for (int index = 0; index < steps && !failed; index++) begin
      ring_item_t request;
      ring_wait_all();
      @(posedge ring_clk);
      #(RING_PERIOD_NS / 2.0);
      request = ring_request(1'b0, word[23:16], 32'b0, 3'b0, RING_VALUE_OR_ERROR);
      request.error = word[4];
      request.data = word[119:88];
      ring_present_now(request);
      @(posedge ring_clk);
      #(first + step * index);
      move_clear_of_edges();
      pulse_core_reset();
      ring_wait(request.tag);
      repeat (4) @(posedge ring_clk);
    end
    sweep_report("core reset sweep", "the read's data", "an error");
  endtask

  // A write of a base value, then a write of another value with the ring reset asserted a step later
  // each time after the node takes it, and a read that must return one of the two values. The
  // sweep counts the steps in which the reset falls while ring_out_valid is high.
  task automatic ring_reset_sweep(input logic [127:0] word);
    int      steps;
    realtime step;
    realtime first;
    int      valid_falls;
    steps = int'(word[31:24]);
    step = real'(word[39:32]) / 10.0;
    first = real'(word[55:40]) / 10.0;
    sweep_outcomes[0] = 0;
    sweep_outcomes[1] = 0;
    valid_falls = 0;
    for (int index = 0; index < steps && !failed; index++) begin
      ring_item_t base;
      ring_item_t cut;
      ring_item_t check;
      base = ring_request(1'b1, word[23:16], word[87:56], 3'b0, RING_NORMAL);
      ring_transmit.push_back(base);
      ring_wait(base.tag);
      ring_wait_all();
      @(posedge ring_clk);
      #(RING_PERIOD_NS / 2.0);
      cut = ring_request(1'b1, word[23:16], word[119:88], 3'b0, RING_NORMAL);
      ring_present_now(cut);
      @(posedge ring_clk);

      // words for another node keep the output busy
      if (word[4]) begin
        for (int count = 0; count < 6; count++) begin
          ring_item_t foreign;
          foreign = ring_request(1'b0, 8'h00, 32'b0, 3'b0, RING_FOREIGN);
          foreign.word = {4'h3, 46'({random_next(5), random_next(5)})};
          foreign.tag = -1;
          ring_transmit.push_back(foreign);
        end
      end
      #(first + step * index);
      move_clear_of_edges();
      valid_falls += int'(ring_out_valid);
      ring_rst_n = 1'b0;
      ring_in_valid <= 1'b0;
      ring_exact.delete();
      ring_pending.delete();
      ring_transmit.delete();
      #(RESET_HOLD_NS);
      move_clear_of_edges();
      ring_rst_n = 1'b1;
      repeat (4) @(posedge ring_clk);

      check = ring_request(1'b0, word[23:16], 32'b0, 3'b0, RING_ONE_OF);
      check.data = word[87:56];
      check.other_data = word[119:88];
      ring_transmit.push_back(check);
      ring_wait(check.tag);
    end
    $display("ring reset sweep: %0d with the write not applied, %0d with the write applied, %0d falls with ring_out_valid high",
             sweep_outcomes[0], sweep_outcomes[1], valid_falls);
    if (valid_falls == 0) begin
      fail("ring reset sweep never fell while ring_out_valid was high");
    end
  endtask

  // mid-traffic core reset, when the W beat count reaches the trigger
  initial begin
    forever begin
      @(posedge clk);
      if (reset_armed && w_position >= reset_trigger && !failed) begin
        reset_armed = 1'b0;
        apply_core_reset(reset_command);
      end
    end
  end

  task automatic arm_next_reset(input int from);
    reset_armed = 1'b0;
    for (int index = from; index < command_count; index++) begin
      if (int'(commands[index][3:0]) == OP_CORE_RESET) begin
        if (commands[index][4]) begin
          reset_command = index;
          reset_trigger = int'(commands[index][39:16]);
          reset_armed = 1'b1;
        end
        break;
      end
    end
  endtask

  // INGRESS

  task automatic step_off_edge();
    if ($realtime - last_clk_rise < DRIVE_DELAY_NS / 2.0) begin
      #(DRIVE_DELAY_NS);
    end
  endtask

  task automatic idle_ingress();
    step_off_edge();
    ing_valid = 1'b0;
    ing_data = {8{random_next(0)}};
    ing_slot = 3'(random_next(0));
    ing_last = 1'(random_next(0));
  endtask

  task automatic send_packet(input logic [127:0] word);
    logic [2:0] slot;
    bit drop;
    bit back_to_back;
    int header;
    int triangle_start;
    int vertex_start;
    int triangle_beats;
    int vertex_beats;
    int total;
    bit accepted;
    slot = word[114:112];
    drop = word[4];
    back_to_back = word[5];
    header = int'(word[39:16]);
    triangle_start = int'(word[63:40]);
    vertex_start = int'(word[87:64]);
    triangle_beats = int'(word[95:88]);
    vertex_beats = int'(word[103:96]);
    total = 1 + triangle_beats + vertex_beats;

    // a workgroup goes only to a slot whose credit the dispatcher holds
    if (!drop) begin
      while (!credit_held[slot]) begin
        idle_ingress();
        @(posedge clk);
        if (abort_segment || failed) return;
      end
      credit_held[slot] = 1'b0;
    end else if (credit_held[slot]) begin
      fail("case sends a dropped packet to a slot whose credit is held");
    end

    for (int beat = 0; beat < total; beat++) begin
      logic [255:0] data;
      if (!back_to_back && !first_after_reset) begin
        while (random_percent(0, ingress_gap)) begin
          idle_ingress();
          @(posedge clk);
          if (abort_segment || failed) return;
        end
      end
      first_after_reset = 1'b0;
      if (beat == 0) begin
        data = headers[header];
      end else if (beat <= triangle_beats) begin
        data = triangles[triangle_start + beat - 1];
      end else begin
        data = vertex_beat(vertex_start + beat - 1 - triangle_beats);
      end
      step_off_edge();
      ing_valid = 1'b1;
      ing_data = data;
      ing_slot = slot;
      ing_last = (beat == total - 1);
      do begin
        @(posedge clk);
        accepted = ing_ready;
        if (abort_segment || failed) return;
      end while (!accepted);
    end
    idle_ingress();
  endtask

  // COMMANDS

  task automatic quiet(input logic [127:0] word);
    int aw_target;
    int w_target;
    int credit_target;
    longint limit;
    aw_target = int'(word[39:16]);
    w_target = int'(word[63:40]);
    credit_target = int'(word[87:64]);
    limit = cycle + QUIET_TIMEOUT;
    while (!(aw_position == aw_target && w_position == w_target && b_position == aw_target
             && credit_position == credit_target)) begin
      if (aw_position > aw_target || w_position > w_target || credit_position > credit_target) begin
        fail($sformatf("more writes or credits than expected: AW %0d/%0d W %0d/%0d credits %0d/%0d", aw_position,
                       aw_target, w_position, w_target, credit_position, credit_target));
      end
      if (cycle > limit) begin
        fail($sformatf("time-out waiting for AW %0d/%0d W %0d/%0d B %0d/%0d credits %0d/%0d", aw_position, aw_target,
                       w_position, w_target, b_position, aw_target, credit_position, credit_target));
      end
      @(posedge clk);
      if (failed) return;
    end
    repeat (int'(word[111:88])) @(posedge clk);
    if (aw_position != aw_target || w_position != w_target || credit_position != credit_target) begin
      fail("writes or credits after the expected ones had finished");
    end
  endtask

  task automatic ring_command(input logic [127:0] word);
    logic [11:0] flags;
    ring_item_t item;
    int kind;
    flags = word[15:4];
    if (flags[3]) begin
      kind = RING_IMMEDIATE;
    end else if (flags[2]) begin
      kind = RING_EITHER;
    end else begin
      kind = RING_NORMAL;
    end
    item = ring_request(flags[0], word[23:16], word[71:40], word[26:24], kind);
    item.check_data = flags[1];
    item.data = word[103:72];
    item.error = word[104];
    ring_track_write(flags[0] && !word[104], word[23:16], word[71:40]);
    ring_transmit.push_back(item);
    if (!flags[4]) begin
      ring_wait(item.tag);
    end
  endtask

  // the writes that the case expects to be applied, for the tiler view
  task automatic ring_track_write(input bit applied, input logic [7:0] address, input logic [31:0] data);
    if (applied) begin
      case (address)
        8'h01: if (data[16]) guard_words.delete();
        8'h02: entry_base[31:5] = data[31:5];
        8'h03: entry_base[39:32] = data[7:0];
        default: ;
      endcase
    end
  endtask

  task automatic forward_command(input logic [127:0] word);
    ring_item_t item;
    item.word = word[65:16];
    item.kind = RING_FOREIGN;
    item.check_data = 1'b0;
    item.error = 1'b0;
    item.data = 32'b0;
    item.tag = -1;
    item.due = 0;
    ring_transmit.push_back(item);
  endtask

  task automatic finish_run();
    int meshlets;
    longint span;
    ring_wait_all();
    if (aw_position != write_count || w_position != beat_count || b_position != write_count
        || credit_position != credit_total) begin
      fail($sformatf("run ended with AW %0d/%0d W %0d/%0d B %0d credits %0d/%0d", aw_position, write_count, w_position,
                     beat_count, b_position, credit_position, credit_total));
    end
    repeat (200) @(posedge clk);
    if (aw_position != write_count || w_position != beat_count || credit_position != credit_total) begin
      fail("writes or credits after the end of the run");
    end
    if (failed) return;
    $display("checked %0d writes, %0d W beats, %0d credits, %0d commands", write_count, beat_count, credit_total,
             command_count);
    if (figure_kind != 0) begin
      meshlets = measure_to - measure_from;
      span = credit_cycle[measure_to] - credit_cycle[measure_from];
      case (figure_kind)
        1: $display("FIGURE cycles_per_meshlet %0d", (span + meshlets - 1) / meshlets);
        2: $display("FIGURE mixed_cycles_per_meshlet %0d", (span + meshlets - 1) / meshlets);
        default: $display("FIGURE slots_full_cycles_per_meshlet %0d", (span + meshlets - 1) / meshlets);
      endcase
      $display("rate over %0d meshlets: %0d cycles", meshlets, span);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic run_commands();
    program_counter = 0;
    arm_next_reset(0);
    while (!failed) begin
      logic [127:0] word;
      if (abort_segment) begin
        // a mid-traffic reset cut this segment: skip to its reset command
        wait (reset_done_command == reset_command);
        program_counter = reset_command + 1;
        abort_segment = 1'b0;
        arm_next_reset(program_counter);
        continue;
      end
      if (guard_from != 0 && program_counter == guard_from - 1) begin
        guard_on = 1'b1;
      end
      word = commands[program_counter];
      case (int'(word[3:0]))
        OP_END: begin
          finish_run();
          return;
        end
        OP_PACKET: send_packet(word);
        OP_QUIET: quiet(word);
        OP_RING: ring_command(word);
        OP_FORWARD: forward_command(word);
        OP_WAIT_RING: ring_wait_all();
        OP_CORE_RESET: begin
          if (word[4]) begin
            wait (reset_done_command == program_counter || failed);
          end else begin
            apply_core_reset(program_counter);
          end
          abort_segment = 1'b0;
          arm_next_reset(program_counter + 1);
        end
        OP_RING_RESET: apply_ring_reset(word);
        OP_SET_LATENCY: begin
          latency_min = int'(word[39:16]);
          latency_max = int'(word[63:40]);
        end
        OP_WAIT_CYCLES: repeat (int'(word[39:16])) @(posedge clk);
        OP_WAIT_CREDITS: begin
          while (credit_position < int'(word[39:16]) && !failed) begin
            @(posedge clk);
          end
        end
        OP_CORE_RESET_SWEEP: core_reset_sweep(word);
        OP_RING_RESET_SWEEP: ring_reset_sweep(word);
        OP_SET_STALLS: begin
          aw_stall = int'(word[39:16]);
          w_stall = int'(word[63:40]);
          ingress_gap = int'(word[87:64]);
        end
        default: fail($sformatf("unknown command %h", word));
      endcase
      if (!abort_segment) begin
        program_counter++;
      end
    end
  endtask

  // MAIN

  initial begin
    int seed;
    failed = 1'b0;
    started = 1'b0;
    cycle = 0;
    ring_cycle = 0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'b0;
    ing_valid = 1'b0;
    ing_data = 256'b0;
    ing_slot = 3'b0;
    ing_last = 1'b0;
    axi_awready <= 1'b1;
    axi_wready <= 1'b1;
    axi_bvalid <= 1'b0;
    axi_bid <= 4'b0;
    axi_bresp <= 2'b0;
    ring_in_valid <= 1'b0;
    ring_in_data <= 50'b0;
    aw_position = 0;
    w_position = 0;
    w_burst = 0;
    w_burst_beat = 0;
    b_scheduled = 0;
    b_position = 0;
    outstanding = 0;
    credit_held = 8'hFF;
    credit_position = 0;
    entry_base = '0;
    record_address = '0;
    guard_on = 1'b0;
    abort_segment = 1'b0;
    first_after_reset = 1'b0;
    reset_done_command = -1;
    reset_armed = 1'b0;
    ring_next_tag = 0;
    ring_reset_edges = 0;
    program_counter = 0;
    for (int index = 0; index < MAX_BEATS; index++) begin
      w_seen[index] = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int channel = 0; channel < 6; channel++) begin
      random_state[channel] = 32'h9E37_79B9 * (seed + 1) + 32'h85EB_CA6B * (channel + 1);
      if (random_state[channel] == 0) begin
        random_state[channel] = 32'h1;
      end
    end
    load_case();
    ring_id = counts[7][3:0];
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // power-on reset of both domains, minimum width
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    started = 1'b1;
    #(RESET_HOLD_NS);
    move_clear_of_edges();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // both synchronizers release before the first access; first-cycle accesses follow the reset commands
    repeat (4) @(posedge ring_clk);
    run_commands();
  end

endmodule
