// Ring node testbench
module ring_node_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 10.0;
  localparam int IDLE = 0;
  localparam int HEADER = 1;
  localparam int DATA = 2;
  localparam int TAIL_EDGES = 4;
  localparam int MESSAGE_LIMIT = 20;
  localparam int MIN_COVER = 5;

  // Failure kinds
  localparam int ODD_RUN = 0;
  localparam int DATA_AS_HEADER = 1;
  localparam int ACCESS_CUT = 2;
  localparam int WORD_MISMATCH = 3;
  localparam int ACCESS_MISMATCH = 4;
  localparam int UNKNOWN = 5;
  localparam int FAILURE_KINDS = 6;

  // Reset phases
  localparam int START_GAP = 0;
  localparam int START_HEADER = 1;
  localparam int START_DATA = 2;
  localparam int START_AFTER_DATA = 3;
  localparam int START_BETWEEN = 4;
  localparam int END_GAP = 5;
  localparam int END_HEADER = 6;
  localparam int END_DATA = 7;
  localparam int END_BETWEEN = 8;
  localparam int SINGLE_GAP = 9;
  localparam int SINGLE_HEADER = 10;
  localparam int SINGLE_DATA = 11;
  localparam int SINGLE_AFTER_DATA = 12;
  localparam int SINGLE_BETWEEN = 13;
  localparam int PHASES = 14;

  logic ring_clk = 1'b0;

  always #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // Start the reset unknown, as from a synchronizer
  logic rst_n = 1'bx;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 'x;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic reg_access;
  logic reg_write;
  logic [7:0] reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data = 'x;

  ring_node dut (
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data)
  );

  int cycles = 200000;
  int last_edge;
  int unknown_edges;
  int power_on_edges;
  int first_check;
  int progress_every;

  // Inputs at each edge
  bit reset_at[];
  int kind_at[];
  int packet_at[];
  logic [15:0] read_data_at[];

  // Expected outputs after each edge
  bit expect_valid_at[];
  logic [15:0] expect_word_at[];
  bit expect_read_at[];
  bit expect_access_at[];

  // Packets
  int packets = 0;
  logic [15:0] packet_header[];
  logic [15:0] packet_data[];
  bit packet_leaves[];
  bit packet_hit[];
  bit packet_accessed[];
  bit packet_header_out[];
  bit packet_data_out[];

  // Tallies
  int failures[FAILURE_KINDS];
  string failure_names[FAILURE_KINDS];
  int messages = 0;
  int phase_count[PHASES];
  string phase_names[PHASES];
  int resets = 0;
  int leaving = 0;
  int dropped = 0;
  int reads = 0;
  int writes = 0;
  int passing = 0;
  int done_packets = 0;
  int run_length = 0;

  initial begin
    failure_names[ODD_RUN] = "odd runs of ring_out_valid";
    failure_names[DATA_AS_HEADER] = "data words forwarded as headers";
    failure_names[ACCESS_CUT] = "accesses for packets that did not leave whole";
    failure_names[WORD_MISMATCH] = "word mismatches";
    failure_names[ACCESS_MISMATCH] = "access mismatches";
    failure_names[UNKNOWN] = "unknown outputs";
    phase_names[START_GAP] = "reset starts in a gap";
    phase_names[START_HEADER] = "reset starts at a header";
    phase_names[START_DATA] = "reset starts at a data word";
    phase_names[START_AFTER_DATA] = "reset starts after a data word";
    phase_names[START_BETWEEN] = "reset starts between packets";
    phase_names[END_GAP] = "reset ends in a gap";
    phase_names[END_HEADER] = "reset ends at a header";
    phase_names[END_DATA] = "reset ends at a data word";
    phase_names[END_BETWEEN] = "reset ends between packets";
    phase_names[SINGLE_GAP] = "one-cycle reset in a gap";
    phase_names[SINGLE_HEADER] = "one-cycle reset at a header";
    phase_names[SINGLE_DATA] = "one-cycle reset at a data word";
    phase_names[SINGLE_AFTER_DATA] = "one-cycle reset after a data word";
    phase_names[SINGLE_BETWEEN] = "one-cycle reset between packets";
  end

  // Report one failure
  function automatic void fail(int kind, int at, string message);
    failures[kind]++;
    if (messages < MESSAGE_LIMIT) begin
      $display("[edge %0d] FAIL %s", at, message);
    end else if (messages == MESSAGE_LIMIT) begin
      $display("[edge %0d] further failures are counted only", at);
    end
    messages++;
  endfunction

  // Forward a header as the node should
  function automatic logic [15:0] forward(logic [15:0] header);
    logic [15:0] word;
    word = header;
    if (!header[15] && (header[13:8] != 6'd0)) begin
      word[13:8] = header[13:8] - 6'd1;
    end else if (!header[15]) begin
      word[15] = 1'b1;
    end
    return word;
  endfunction

  function automatic string describe(int at);
    if (kind_at[at] == HEADER) begin
      return $sformatf("header of packet %0d", packet_at[at]);
    end else if (kind_at[at] == DATA) begin
      return $sformatf("data word of packet %0d", packet_at[at]);
    end
    return "no word";
  endfunction

  // Draw lengths
  function automatic int gap_length();
    int choice;
    choice = $urandom_range(99);
    if (choice < 50) begin
      return $urandom_range(3, 1);
    end else if (choice < 85) begin
      return $urandom_range(12, 4);
    end
    return $urandom_range(60, 13);
  endfunction

  function automatic int reset_length();
    int choice;
    choice = $urandom_range(99);
    if (choice < 40) begin
      return 1;
    end else if (choice < 70) begin
      return $urandom_range(3, 2);
    end else if (choice < 90) begin
      return $urandom_range(10, 4);
    end
    return $urandom_range(40, 11);
  endfunction

  function automatic int working_length();
    int choice;
    choice = $urandom_range(99);
    if (choice < 30) begin
      return $urandom_range(4, 1);
    end else if (choice < 80) begin
      return $urandom_range(30, 5);
    end
    return $urandom_range(150, 31);
  endfunction

  // Draw a header
  function automatic logic [15:0] draw_header();
    logic [15:0] header;
    int choice;
    header = 16'($urandom());
    choice = $urandom_range(99);
    if (choice < 40) begin
      header[13:8] = 6'd0;
    end else if (choice < 80) begin
      header[13:8] = 6'($urandom_range(3, 1));
    end
    header[15] = ($urandom_range(99) < 25);
    return header;
  endfunction

  // Generator state
  int gap_left;
  int run_packets = 0;
  bit data_next = 1'b0;
  int reset_left;
  int working_left = 0;
  int reset_start;

  // Tally the phase of a reset's start or end
  task automatic tally_reset(int at);
    bit starts;
    bit ends;
    int previous;
    starts = reset_at[at] && !reset_at[at - 1] && (at > unknown_edges + 1);
    ends = !reset_at[at] && reset_at[at - 1];
    previous = kind_at[at - 1];
    if (starts) begin
      resets++;
      reset_start = at;
      if (kind_at[at] == HEADER) begin
        phase_count[START_HEADER]++;
      end else if (kind_at[at] == DATA) begin
        phase_count[START_DATA]++;
      end else if (previous == DATA) begin
        phase_count[START_AFTER_DATA]++;
      end else begin
        phase_count[START_GAP]++;
      end
      if ((kind_at[at] == HEADER) && (previous == DATA)) begin
        phase_count[START_BETWEEN]++;
      end
    end
    if (ends) begin
      if (kind_at[at] == HEADER) begin
        phase_count[END_HEADER]++;
      end else if (kind_at[at] == DATA) begin
        phase_count[END_DATA]++;
      end else begin
        phase_count[END_GAP]++;
      end
      if ((kind_at[at] == HEADER) && (previous == DATA)) begin
        phase_count[END_BETWEEN]++;
      end
    end
    if (ends && (reset_start == at - 1)) begin
      previous = kind_at[at - 2];
      if (kind_at[at - 1] == HEADER) begin
        phase_count[SINGLE_HEADER]++;
      end else if (kind_at[at - 1] == DATA) begin
        phase_count[SINGLE_DATA]++;
      end else if (previous == DATA) begin
        phase_count[SINGLE_AFTER_DATA]++;
      end else begin
        phase_count[SINGLE_GAP]++;
      end
      if ((kind_at[at - 1] == HEADER) && (previous == DATA)) begin
        phase_count[SINGLE_BETWEEN]++;
      end
    end
  endtask

  // Choose the inputs for one edge and predict the node
  task automatic drive(int at);
    int packet;

    // Choose the reset
    if (at <= unknown_edges) begin
      rst_n = 1'bx;
      reset_at[at] = 1'b1;
    end else if (at <= unknown_edges + power_on_edges) begin
      rst_n = 1'b0;
      reset_at[at] = 1'b1;
    end else begin
      if ((reset_left == 0) && (working_left == 0)) begin
        if (at > cycles) begin
          working_left = last_edge;
        end else if (rst_n === 1'b0) begin
          working_left = working_length();
        end else begin
          reset_left = reset_length();
        end
      end
      if (reset_left > 0) begin
        rst_n = 1'b0;
        reset_left--;
      end else begin
        rst_n = 1'b1;
        working_left--;
      end
      reset_at[at] = !rst_n;
    end

    // Choose the word
    if (data_next) begin
      packet = packets - 1;
      kind_at[at] = DATA;
      packet_at[at] = packet;
      packet_data[packet] = 16'($urandom());
      ring_in_valid = 1'b1;
      ring_in_data = packet_data[packet];
      data_next = 1'b0;
      if (run_packets == 0) begin
        gap_left = gap_length();
      end
    end else if ((gap_left > 0) || (at >= cycles)) begin
      kind_at[at] = IDLE;
      packet_at[at] = -1;
      ring_in_valid = 1'b0;
      ring_in_data = 'x;
      if (gap_left > 0) begin
        gap_left--;
      end
      if (gap_left == 0) begin
        run_packets = $urandom_range(6, 1);
      end
    end else begin
      packet = packets;
      packets++;
      kind_at[at] = HEADER;
      packet_at[at] = packet;
      packet_header[packet] = draw_header();
      ring_in_valid = 1'b1;
      ring_in_data = packet_header[packet];
      data_next = 1'b1;
      run_packets--;
    end

    // Drive read data that changes every cycle
    reg_read_data = 16'($urandom());
    read_data_at[at] = reg_read_data;

    // Tally the reset phases
    if (at > 1) begin
      tally_reset(at);
    end

    // Predict the packet at its data word
    // A packet leaves whole when both its words are taken, and not at all otherwise.
    if (kind_at[at] == DATA) begin
      packet = packet_at[at];
      packet_leaves[packet] = !reset_at[at - 1] && !reset_at[at];
      packet_hit[packet] = !packet_header[packet][15] && (packet_header[packet][13:8] == 6'd0);
      if (packet_leaves[packet]) begin
        leaving++;
        expect_valid_at[at] = 1'b1;
        expect_word_at[at] = forward(packet_header[packet]);
        expect_valid_at[at + 1] = 1'b1;
        expect_word_at[at + 1] = packet_data[packet];
        expect_read_at[at + 1] = packet_hit[packet] && !packet_header[packet][14];
        expect_access_at[at] = packet_hit[packet];
        if (packet_hit[packet] && packet_header[packet][14]) begin
          writes++;
        end else if (packet_hit[packet]) begin
          reads++;
        end else if (packet_header[packet][15]) begin
          done_packets++;
        end else begin
          passing++;
        end
      end else begin
        dropped++;
      end
    end
  endtask

  // Check the ring output after one edge
  task automatic check_ring(int at);
    logic [15:0] expected;
    int packet;

    expected = expect_read_at[at] ? read_data_at[at] : expect_word_at[at];
    packet = packet_at[at - 1];
    if ($isunknown(ring_out_valid)) begin
      fail(UNKNOWN, at, $sformatf("ring_out_valid is %b", ring_out_valid));
      return;
    end

    // Follow the runs of valid words
    if (ring_out_valid) begin
      if ($isunknown(ring_out_data)) begin
        fail(UNKNOWN, at, $sformatf("ring_out_data is %h while ring_out_valid is high", ring_out_data));
      end
      if ((run_length % 2 == 0) && !reset_at[at - 1] && (kind_at[at - 1] == DATA)) begin
        fail(DATA_AS_HEADER, at, $sformatf("data word %h of packet %0d left as a header", ring_out_data, packet));
      end
      run_length++;
    end else begin
      if (run_length % 2 == 1) begin
        fail(ODD_RUN, at, $sformatf("ring_out_valid was high for %0d %s", run_length,
                                     (run_length == 1) ? "cycle" : "cycles"));
      end
      run_length = 0;
    end

    // Compare with the model
    if (ring_out_valid != expect_valid_at[at]) begin
      if (ring_out_valid) begin
        fail(WORD_MISMATCH, at, $sformatf("word %h left, none expected (taken at the edge before: %s)",
                                          ring_out_data, describe(at - 1)));
      end else begin
        fail(WORD_MISMATCH, at, $sformatf("expected %h, the %s, and none left", expected, describe(at - 1)));
      end
    end else if (ring_out_valid && (ring_out_data !== expected)) begin
      fail(WORD_MISMATCH, at, $sformatf("%h left, expected %h, the %s", ring_out_data, expected, describe(at - 1)));
    end else if (ring_out_valid && (kind_at[at - 1] == HEADER)) begin
      packet_header_out[packet] = 1'b1;
    end else if (ring_out_valid && (kind_at[at - 1] == DATA)) begin
      packet_data_out[packet] = 1'b1;
    end

    // Hold each access to a whole packet
    if ((kind_at[at - 1] == DATA) && packet_accessed[packet]
        && !(packet_header_out[packet] && packet_data_out[packet])) begin
      fail(ACCESS_CUT, at, $sformatf("packet %0d was accessed and did not leave whole", packet));
    end
  endtask

  // Check the register access in the cycle after one edge
  task automatic check_access(int at);
    int packet;
    logic [15:0] header;

    packet = packet_at[at];
    if ($isunknown(reg_access)) begin
      fail(UNKNOWN, at, $sformatf("reg_access is %b", reg_access));
      return;
    end
    if (!reg_access) begin
      if (expect_access_at[at]) begin
        fail(ACCESS_MISMATCH, at, $sformatf("no access for packet %0d", packet));
      end
      return;
    end
    if ($isunknown({reg_write, reg_address, reg_write_data})) begin
      fail(UNKNOWN, at, $sformatf("access with reg_write %b, reg_address %h, reg_write_data %h", reg_write,
                                  reg_address, reg_write_data));
    end
    if (!expect_access_at[at]) begin
      if ((kind_at[at] == DATA) && !reset_at[at] && packet_leaves[packet]) begin
        fail(ACCESS_MISMATCH, at, $sformatf("access for packet %0d, which is not addressed here", packet));
      end else begin
        fail(ACCESS_CUT, at, $sformatf("access with the %s in the node, which does not leave whole",
                                       describe(at)));
      end
      return;
    end
    header = packet_header[packet];
    packet_accessed[packet] = 1'b1;
    if ((reg_write !== header[14]) || (reg_address !== header[7:0]) || (reg_write_data !== packet_data[packet]))
    begin
      fail(ACCESS_MISMATCH, at, $sformatf("packet %0d: reg_write %b, reg_address %h, reg_write_data %h, expected %b, %h, %h",
                                          packet, reg_write, reg_address, reg_write_data, header[14], header[7:0],
                                          packet_data[packet]));
    end
  endtask

  // Run the traffic
  initial begin
    int failed;
    bit covered;

    void'($value$plusargs("cycles=%d", cycles));
    last_edge = cycles + TAIL_EDGES;
    progress_every = (cycles >= 10) ? cycles / 10 : 1;
    reset_at = new[last_edge + 2];
    kind_at = new[last_edge + 2];
    packet_at = new[last_edge + 2];
    read_data_at = new[last_edge + 2];
    expect_valid_at = new[last_edge + 2];
    expect_word_at = new[last_edge + 2];
    expect_read_at = new[last_edge + 2];
    expect_access_at = new[last_edge + 2];
    packet_header = new[last_edge / 2 + 2];
    packet_data = new[last_edge / 2 + 2];
    packet_leaves = new[last_edge / 2 + 2];
    packet_hit = new[last_edge / 2 + 2];
    packet_accessed = new[last_edge / 2 + 2];
    packet_header_out = new[last_edge / 2 + 2];
    packet_data_out = new[last_edge / 2 + 2];
    reset_at[0] = 1'b1;
    kind_at[0] = IDLE;
    packet_at[0] = -1;

    // Start with a gap, so that the node sees an idle cycle first
    unknown_edges = $urandom_range(2, 0);
    power_on_edges = $urandom_range(8, 2);
    gap_left = $urandom_range(8, 1);
    reset_left = 0;

    // Check from the power-on reset's second edge
    // At its first edge ring_out_valid takes the input stage's power-on state, which the node
    // does not clear until the next edge.
    first_check = unknown_edges + 2;
    $display("ring node: %0d cycles of random traffic and resets, rst_n unknown for %0d edges, then low for %0d",
             cycles, unknown_edges, power_on_edges);
    $display("checks from edge %0d", first_check);

    drive(1);
    for (int at = 1; at <= last_edge; at++) begin
      @(negedge ring_clk);
      if (at >= first_check) begin
        check_ring(at);
        check_access(at);
      end
      if (at < last_edge) begin
        drive(at + 1);
      end
      if (at % progress_every == 0) begin
        $display("[edge %0d] %0d packets, %0d left whole, %0d dropped, %0d resets, %0d failures", at, packets,
                 leaving, dropped, resets, messages);
      end
    end

    // Report
    failed = 0;
    $display("packets: %0d sent, %0d left whole, %0d dropped by resets", packets, leaving, dropped);
    $display("packets left: %0d reads, %0d writes, %0d passing with hops, %0d done", reads, writes, passing,
             done_packets);
    $display("resets: %0d after power-on", resets);
    covered = 1'b1;
    for (int phase = 0; phase < PHASES; phase++) begin
      $display("  %s: %0d", phase_names[phase], phase_count[phase]);
      if (phase_count[phase] < MIN_COVER) begin
        covered = 1'b0;
      end
    end
    if (!covered || (reads < MIN_COVER) || (writes < MIN_COVER) || (passing < MIN_COVER)
        || (done_packets < MIN_COVER)) begin
      $display("coverage: FAIL fewer than %0d cases of a kind", MIN_COVER);
      failed++;
    end
    for (int kind = 0; kind < FAILURE_KINDS; kind++) begin
      $display("%s: %0d", failure_names[kind], failures[kind]);
      failed += failures[kind];
    end
    if (failed == 0) begin
      $display("RING_NODE PASS");
    end else begin
      $display("RING_NODE FAIL");
      $error("%0d ring node failures", failed);
    end
    $finish;
  end

endmodule
