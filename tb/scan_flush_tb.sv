// Scan flush of the gate-level netlist: a pseudo-random sequence through all 16 chains at once.
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  // the longest chain that can be measured is MAX_CYCLES - MARGIN
  localparam int MAX_CYCLES = 4096;
  localparam int MARGIN = 256;
  // fewest compared bits that count as a measured length
  localparam int MIN_OVERLAP = 64;
  localparam int GATE_CYCLES = 4;

  // both shift clocks at 100 MHz, the ring clock a quarter period later
  localparam realtime CLK_HALF = 5ns;
  localparam realtime RING_HALF = 5ns;
  localparam realtime RING_OFFSET = 2.5ns;

  logic clk;
  logic ring_clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // DEVICE
  // Functional inputs are left open: with scan_en = 1 every scan flip-flop takes SI.
  // The netlist writer gives each bit of a bus its own port unless SCAN_FLUSH_BUS_PORTS is set.
  bodhran_mow u_dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_mode(1'b1),
`ifdef SCAN_FLUSH_BUS_PORTS
    .scan_in(scan_in),
    .scan_out(scan_out)
`else
    .\scan_in[0] (scan_in[0]),
    .\scan_in[1] (scan_in[1]),
    .\scan_in[2] (scan_in[2]),
    .\scan_in[3] (scan_in[3]),
    .\scan_in[4] (scan_in[4]),
    .\scan_in[5] (scan_in[5]),
    .\scan_in[6] (scan_in[6]),
    .\scan_in[7] (scan_in[7]),
    .\scan_in[8] (scan_in[8]),
    .\scan_in[9] (scan_in[9]),
    .\scan_in[10] (scan_in[10]),
    .\scan_in[11] (scan_in[11]),
    .\scan_in[12] (scan_in[12]),
    .\scan_in[13] (scan_in[13]),
    .\scan_in[14] (scan_in[14]),
    .\scan_in[15] (scan_in[15]),
    .\scan_out[0] (scan_out[0]),
    .\scan_out[1] (scan_out[1]),
    .\scan_out[2] (scan_out[2]),
    .\scan_out[3] (scan_out[3]),
    .\scan_out[4] (scan_out[4]),
    .\scan_out[5] (scan_out[5]),
    .\scan_out[6] (scan_out[6]),
    .\scan_out[7] (scan_out[7]),
    .\scan_out[8] (scan_out[8]),
    .\scan_out[9] (scan_out[9]),
    .\scan_out[10] (scan_out[10]),
    .\scan_out[11] (scan_out[11]),
    .\scan_out[12] (scan_out[12]),
    .\scan_out[13] (scan_out[13]),
    .\scan_out[14] (scan_out[14]),
    .\scan_out[15] (scan_out[15])
`endif
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever begin
      #CLK_HALF;
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #RING_OFFSET;
    forever begin
      #RING_HALF;
      ring_clk = ~ring_clk;
    end
  end

  // CHAIN REPORT
  int expected_length [CHAINS];
  string reported_clock [CHAINS];
  bit listed [CHAINS];
  int domain_cycles [2];

  // domain 1 is ring_clk
  function automatic int domain_of(input int chain);
    return (chain == CHAINS - 1) ? 1 : 0;
  endfunction

  function automatic string clock_of(input int chain);
    return (domain_of(chain) == 1) ? "ring_clk" : "clk";
  endfunction

  task automatic input_error(input string message);
    $display("SCAN FLUSH FAIL: %s", message);
    $fatal(1, "scan flush input error");
  endtask

  // Words of a report line, split at white space (octal 015 is the carriage return); a fifth word is
  // enough to reject the line.
  string words [5];
  int word_count;

  task automatic split_words(input string line);
    string word;
    string character;
    word_count = 0;
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      character = line.substr(i, i);
      if (character == " " || character == "\t" || character == "\n" || character == "\015") begin
        if (word.len() != 0 && word_count < 5) begin
          words[word_count] = word;
          word_count++;
        end
        word = "";
      end
      else begin
        word = {word, character};
      end
    end
    if (word.len() != 0 && word_count < 5) begin
      words[word_count] = word;
      word_count++;
    end
  endtask

  // A decimal number without sign or leading zeros reads back as itself.
  function automatic bit is_number(input string word);
    int value;
    if (word.len() == 0 || word.len() > 6) begin
      return 1'b0;
    end
    value = word.atoi();
    return $sformatf("%0d", value) == word;
  endfunction

  task automatic read_chains(input string path);
    int file;
    int line_number;
    string line;
    string number;
    int chain;
    int length;
    file = $fopen(path, "r");
    if (file == 0) begin
      input_error($sformatf("cannot open the chain report '%s'", path));
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      split_words(line);
      // a blank line carries nothing
      if (word_count == 0) begin
        continue;
      end
      if (word_count != 4 || words[0] != "chain" || !is_number(words[1]) || !is_number(words[3])) begin
        input_error($sformatf("%s line %0d is not 'chain <n> <clock port> <length>'", path, line_number));
      end
      // atoi on an array element crashes Icarus 13, so each number is copied out first
      number = words[1];
      chain = number.atoi();
      number = words[3];
      length = number.atoi();
      if (chain >= CHAINS) begin
        input_error($sformatf("%s line %0d: the design has no chain %0d", path, line_number, chain));
      end
      if (length < 1) begin
        input_error($sformatf("%s line %0d: chain %0d has length 0", path, line_number, chain));
      end
      if (listed[chain]) begin
        input_error($sformatf("%s line %0d lists chain %0d again", path, line_number, chain));
      end
      if (length > MAX_CYCLES - MARGIN) begin
        input_error($sformatf("%s line %0d: chain %0d is %0d long, more than the %0d that this test shifts",
          path, line_number, chain, length, MAX_CYCLES - MARGIN));
      end
      listed[chain] = 1'b1;
      expected_length[chain] = length;
      reported_clock[chain] = words[2];
    end
    $fclose(file);
    if (line_number == 0) begin
      input_error($sformatf("the chain report '%s' is empty", path));
    end
    for (int n = 0; n < CHAINS; n++) begin
      if (!listed[n]) begin
        input_error($sformatf("%s has no line for chain %0d", path, n));
      end
    end
  endtask

  // PATTERN
  // One 31-bit sequence (x^31 + x^28 + 1) per chain, from its own seed.
  logic [30:0] lfsr [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];

  function automatic bit next_bit(input int chain);
    bit feedback;
    feedback = lfsr[chain][30] ^ lfsr[chain][27];
    lfsr[chain] = {lfsr[chain][29:0], feedback};
    return feedback;
  endfunction

  // At each falling edge of its clock, a domain records scan_out (the state after the last rising
  // edge) and drives the next scan_in bit, which the next rising edge takes.
  task automatic flush_domain(input int domain);
    for (int k = 0; k < domain_cycles[domain]; k++) begin
      if (domain == 1) begin
        @(negedge ring_clk);
      end
      else begin
        @(negedge clk);
      end
      for (int n = 0; n < CHAINS; n++) begin
        if (domain_of(n) == domain) begin
          seen[n][k] = scan_out[n];
          sent[n][k] = next_bit(n);
          scan_in[n] = sent[n][k];
        end
      end
    end
  endtask

  // MEASUREMENT
  // The chain's length is the smallest delay at which scan_out repeats scan_in, directly or
  // inverted, over every recorded cycle from then on.
  task automatic measure(input int chain, output int length, output bit inverted);
    int total;
    bit match;
    total = domain_cycles[domain_of(chain)];
    length = 0;
    inverted = 1'b0;
    for (int delay = 1; delay <= total - MIN_OVERLAP; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        match = 1'b1;
        for (int k = delay; k < total; k++) begin
          if (seen[chain][k] != (sent[chain][k - delay] ^ polarity[0])) begin
            match = 1'b0;
            break;
          end
        end
        if (match) begin
          length = delay;
          inverted = polarity[0];
          return;
        end
      end
    end
  endtask

  function automatic string polarity_name(input bit inverted);
    return inverted ? "inverted" : "not inverted";
  endfunction

  // SCAN_EN LOW
  int gate_errors;

  task automatic check_gated(input string when);
    if (scan_out != '0) begin
      gate_errors++;
      $display("FAIL scan_out is %h with scan_en = 0 %s", scan_out, when);
    end
  endtask

  // SEQUENCE
  string chains_path;
  int failures;
  int length;
  bit inverted;
  bit expected_inverted;
  int longest [2];
  logic [CHAINS-1:0] last_shifted;

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    gate_errors = 0;
    failures = 0;
    if (!$value$plusargs("chains=%s", chains_path)) begin
      input_error("no chain report given (+chains=FILE)");
    end
    read_chains(chains_path);
    longest[0] = 0;
    longest[1] = 0;
    for (int n = 0; n < CHAINS; n++) begin
      lfsr[n] = 31'h1a2b3c4d ^ 31'(n * 32'h9e3779b1);
      if (lfsr[n] == '0) begin
        lfsr[n] = 31'h1;
      end
      if (expected_length[n] > longest[domain_of(n)]) begin
        longest[domain_of(n)] = expected_length[n];
      end
    end
    domain_cycles[0] = longest[0] + MARGIN;
    domain_cycles[1] = longest[1] + MARGIN;

    // scan_en low first: scan_out stays low whatever the chains hold
    scan_in = '1;
    for (int k = 0; k < GATE_CYCLES; k++) begin
      @(negedge clk);
      check_gated("before the flush");
    end

    @(negedge clk);
    scan_en = 1'b1;
    fork
      flush_domain(0);
      flush_domain(1);
    join

    // The chains now hold the pattern, so about half the last stages are high.
    @(negedge clk);
    last_shifted = scan_out;
    scan_en = 1'b0;
    #1ns;
    check_gated("right after scan_en falls");
    for (int k = 0; k < GATE_CYCLES; k++) begin
      @(negedge clk);
      check_gated("after the flush");
    end
    $display("scan_out was %h before scan_en fell", last_shifted);

    // REPORT
    for (int n = 0; n < CHAINS; n++) begin
      measure(n, length, inverted);
      expected_inverted = expected_length[n][0];
      if (reported_clock[n] != clock_of(n)) begin
        failures++;
        $display("FAIL chain %0d: the report gives clock %s, the design clocks it by %s", n,
          reported_clock[n], clock_of(n));
      end
      else if (length == 0) begin
        failures++;
        $display("FAIL chain %0d (%s): scan_out never follows scan_in, expected length %0d %s", n,
          clock_of(n), expected_length[n], polarity_name(expected_inverted));
      end
      else if (length != expected_length[n] || inverted != expected_inverted) begin
        failures++;
        $display("FAIL chain %0d (%s): measured %0d %s, expected %0d %s", n, clock_of(n), length,
          polarity_name(inverted), expected_length[n], polarity_name(expected_inverted));
      end
      else begin
        $display("pass chain %0d (%s): measured %0d %s, expected %0d %s", n, clock_of(n), length,
          polarity_name(inverted), expected_length[n], polarity_name(expected_inverted));
      end
    end
    if (failures != 0 || gate_errors != 0) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains failed, %0d scan_out checks with scan_en = 0 failed",
        failures, CHAINS, gate_errors);
      $fatal(1, "scan flush failed");
    end
    $display("SCAN FLUSH PASS");
    $finish;
  end

  // A stuck clock or an event loop must not hang the run.
  initial begin
    #((MAX_CYCLES + 4 * GATE_CYCLES + 16) * 2 * (CLK_HALF + RING_HALF));
    $display("SCAN FLUSH FAIL: the simulation did not finish");
    $fatal(1, "scan flush timeout");
  end

endmodule
