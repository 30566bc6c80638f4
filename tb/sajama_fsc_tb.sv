// Sajama-FSC top testbench
module sajama_fsc_tb;

  import fsc_blend_model::*;
  import fsc_frame_model::*;

  localparam int TAKE_MARGIN = 4;
  localparam int STATUS_SETTLE = 16;
  localparam int STALL_LIMIT = 12000;
  localparam int STYLE_RANDOM = 0;
  localparam int STYLE_FULL_BIN = 1;
  localparam int STYLE_FLAT_ROWS = 2;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_QUARTER = 2;
  localparam int READY_HOLD = 3;

  // Ports
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic splat_in_valid;
  logic splat_in_ready;
  logic [127:0] splat_in_data;
  logic pix_out_valid;
  logic pix_out_ready;
  logic [63:0] pix_out_data;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  sajama_fsc dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .splat_in_valid(splat_in_valid),
    .splat_in_ready(splat_in_ready),
    .splat_in_data(splat_in_data),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(pix_out_ready),
    .pix_out_data(pix_out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.7407;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint watchdog_limit = 200000;
  longint last_progress = 0;
  int unsigned random_state = 32'h1234_5678;

  // Stream controls
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int valid_gap_percent = 0;
  int ring_gap_percent = 30;

  // Holds of a block's last beat at the port
  int hold_next = 400;
  int hold_low = 24;
  int hold_high = 120;
  int hold_left = 0;
  int hold_cycles = 0;
  bit hold_active = 1'b0;
  bit hold_release = 1'b0;
  int holds_done = 0;

  // Sweep lengths, held in variables so that each loop body is compiled once
  int commit_offsets = 10;
  int transfer_ring_offsets = 6;
  int transfer_core_offsets = 6;
  int register_count = 11;
  int reset_edges = 3;

  // Reset bookkeeping
  bit core_checks = 1'b0;
  bit ring_checks = 1'b0;
  int core_low_age = 0;
  int core_high_age = 0;
  int ring_low_age = 0;
  int ring_high_age = 0;
  bit ring_low = 1'b0;
  longint ring_fall_edge = -1;
  longint ring_rise_edge = -1;
  bit ring_manual = 1'b0;
  int ring_out_run = 0;

  // Helpers
  function automatic void fail(input string message);
    $display("[cycle %0d] BENCH FAIL %s: %s", cycle, test_name, message);
    $finish;
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic rgb10_t random_colour();
    return {10'(random_range(0, 1023)), 10'(random_range(0, 1023)), 10'(random_range(0, 1023))};
  endfunction

  function automatic string pixel_text(input rgb10_t pixel);
    return $sformatf("(%0d,%0d,%0d)", pixel[9:0], pixel[19:10], pixel[29:20]);
  endfunction

  function automatic frame_config_t make_config(input int blocks_x, input int blocks_y, input int gaze_x, input int gaze_y,
                                                input int r_full, input int r_half, input int r_quarter,
                                                input rgb10_t background, input int edge_threshold);
    frame_config_t settings;
    settings.blocks_x = 7'(blocks_x);
    settings.blocks_y = 8'(blocks_y);
    settings.gaze_x = 12'(gaze_x);
    settings.gaze_y = 12'(gaze_y);
    settings.r_full = 12'(r_full);
    settings.r_half = 12'(r_half);
    settings.r_quarter = 12'(r_quarter);
    settings.background = background;
    settings.edge_threshold = 12'(edge_threshold);
    return settings;
  endfunction

  function automatic string config_text(input frame_config_t settings);
    bin_t schedule[$];
    frame_bins(settings, schedule);
    return $sformatf("%0dx%0d blocks, gaze (%0d,%0d), radii %0d/%0d/%0d, %0d bins, %0d passes",
                     settings.blocks_x, settings.blocks_y, settings.gaze_x, settings.gaze_y,
                     settings.r_full, settings.r_half, settings.r_quarter, schedule.size(), pass_count(schedule));
  endfunction

  // Clocks and counters
  initial begin
    real edge_time;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + period_ns / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

  // Start the ring clock at an unrelated phase
  initial begin
    ring_clk = 1'b0;
    #3.1831;
    forever begin
      ring_clk = ~ring_clk;
      #5.0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_low_age <= core_low_age + 1;
      core_high_age <= 0;
    end else begin
      core_low_age <= 0;
      core_high_age <= core_high_age + 1;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n) begin
      ring_low_age <= ring_low_age + 1;
      ring_high_age <= 0;
    end else begin
      ring_low_age <= 0;
      ring_high_age <= ring_high_age + 1;
    end
  end

  // Configuration tracker: what the ring side and the core hold
  frame_config_t staging;
  frame_config_t committed_settings;
  bit committed_valid = 1'b0;
  logic [7:0] newest_number = '0;
  int held_count = 0;
  frame_config_t number_settings [256];
  bit pending_commit = 1'b0;
  frame_config_t pending_settings;
  longint pending_edge = 0;
  bit orphan_commit = 1'b0;
  frame_config_t orphan_settings;
  bit core_waiting = 1'b0;
  int commits_made = 0;
  longint last_take_edge = -1000;
  int held_before_take = 0;

  function automatic void tracker_take(input frame_config_t settings);
    last_take_edge = ring_cycle;
    held_before_take = held_count;
    newest_number = newest_number + 8'd1;
    number_settings[newest_number] = settings;
    held_count = (held_count < 2) ? held_count + 1 : 2;
    pending_commit = 1'b0;
    orphan_commit = 1'b0;
    $display("[cycle %0d] configuration %0d taken: %s", cycle, newest_number, config_text(settings));
  endfunction

  function automatic void tracker_commit(input longint edge_index);
    commits_made++;
    committed_settings = staging;
    committed_valid = 1'b1;
    pending_commit = 1'b1;
    pending_settings = staging;
    pending_edge = edge_index;
    if (core_waiting && rst_n) begin
      core_waiting = 1'b0;
      last_progress = cycle;
      tracker_take(staging);
    end
  endfunction

  // The core takes the committed copy again after its reset.
  function automatic void tracker_core_release();
    newest_number = '0;
    held_count = 0;
    pending_commit = 1'b0;
    orphan_commit = 1'b0;
    core_waiting = !committed_valid;
    if (committed_valid) begin
      tracker_take(committed_settings);
    end
  endfunction

  // A pending commit survives a ring reset only if a transfer already froze it,
  // and a take assumed at a recent frame start may have been cut.
  function automatic void tracker_ring_reset();
    staging = reset_config();
    committed_valid = 1'b0;
    if (pending_commit) begin
      orphan_commit = 1'b1;
      orphan_settings = pending_settings;
    end else if (ring_cycle - last_take_edge < 40 && held_count > 0) begin
      orphan_commit = 1'b1;
      orphan_settings = number_settings[newest_number];
      newest_number = newest_number - 8'd1;
      held_count = held_before_take;
      $display("[cycle %0d] configuration %0d may have been cut by the ring reset", cycle, newest_number + 8'd1);
    end
    pending_commit = 1'b0;
  endfunction

  function automatic void tracker_frame_start();
    if (pending_commit && ring_cycle - pending_edge >= TAKE_MARGIN) begin
      tracker_take(pending_settings);
    end
  endfunction

  function automatic void tracker_status(input logic [7:0] number);
    if (pending_commit && number == newest_number + 8'd1) begin
      tracker_take(pending_settings);
    end else if (orphan_commit && number == newest_number + 8'd1) begin
      tracker_take(orphan_settings);
    end else if (number != newest_number && number != newest_number - 8'd1) begin
      fail($sformatf("status names configuration %0d, the bench expects %0d", number, newest_number));
    end
  endfunction

  // Select as the core does; only the newest number is safe while a commit is in flight
  function automatic bit tracker_select(input logic [7:0] number, output frame_config_t settings);
    held_config_t newest;
    held_config_t older;
    if (held_count == 0) begin
      fail("a frame start was accepted while the core holds no configuration");
    end
    if (pending_commit && number != newest_number) begin
      fail($sformatf("bench named configuration %0d while a commit may be in flight", number));
    end
    newest.valid = 1'b1;
    newest.number = newest_number;
    newest.settings = number_settings[newest_number];
    older.valid = held_count == 2;
    older.number = newest_number - 8'd1;
    older.settings = number_settings[newest_number - 8'd1];
    return select_config(newest, older, number, settings);
  endfunction

  function automatic bit older_available();
    return held_count == 2 && !pending_commit;
  endfunction

  // Register ring: driver, monitor and register model
  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    int id;
  } ring_request_t;

  typedef struct {
    longint due;
    logic [15:0] word;
    logic [15:0] mask;
    int id;
  } ring_expect_t;

  ring_request_t ring_requests[$];
  ring_expect_t ring_expected[$];
  logic [15:0] ring_replies[int];
  int ring_next_id = 0;
  bit ring_sending = 1'b0;
  bit ring_send_in_reset = 1'b0;
  ring_request_t ring_current;
  bit ring_current_dropped = 1'b0;
  longint ring_header_edge = 0;
  int ring_packets = 0;

  function automatic logic [15:0] make_header(input bit done, input bit write, input int hops, input int address);
    return {done, write, 6'(hops), 8'(address)};
  endfunction

  // Classify a ring word by the reset state at its sampling edge
  function automatic int ring_word_state(input longint edge_index);
    if (ring_low) begin
      return (edge_index >= ring_fall_edge + 2) ? 1 : 2;
    end
    if (ring_rise_edge >= 0 && edge_index <= ring_rise_edge + 1) begin
      return 1;
    end
    return 0;
  endfunction

  function automatic void ring_expect(input longint due, input logic [15:0] word, input logic [15:0] mask, input int id);
    ring_expect_t entry;
    entry.due = due;
    entry.word = word;
    entry.mask = mask;
    entry.id = id;
    ring_expected.push_back(entry);
  endfunction

  // Model the node for one packet, given its data word's edge
  function automatic void ring_packet(input ring_request_t request, input longint header_edge);
    logic [15:0] header_out;
    logic [15:0] data_out;
    logic [15:0] mask;
    bit addressed;
    int address;
    header_out = request.header;
    data_out = request.data;
    mask = 16'hFFFF;
    addressed = !request.header[15] && request.header[13:8] == 0;
    address = int'(request.header[7:0]);
    if (request.header[15]) begin
      header_out = request.header;
    end else if (request.header[13:8] != 0) begin
      header_out[13:8] = request.header[13:8] - 6'd1;
    end else begin
      header_out[15] = 1'b1;
    end
    if (addressed && request.header[14]) begin
      if (address <= REG_EDGE_THRESHOLD) begin
        write_register(staging, address, request.data);
      end else if (address == REG_COMMIT) begin
        tracker_commit(header_edge + 1);
      end
    end else if (addressed) begin
      if (address <= REG_EDGE_THRESHOLD) begin
        data_out = read_register(staging, address);
      end else if (address == REG_COMMIT) begin
        data_out = {15'd0, committed_valid};
        mask = 16'hFFFD;
      end else if (address == REG_STATUS) begin
        data_out = '0;
        mask = 16'h00F8;
      end else begin
        data_out = '0;
      end
    end
    ring_expect(header_edge + 2, header_out, 16'hFFFF, -1);
    ring_expect(header_edge + 3, data_out, mask, request.id);
    ring_packets++;
  endfunction

  always @(negedge ring_clk) begin
    longint edge_index;
    ring_expect_t entry;
    edge_index = ring_cycle + 1;

    // Words driven by hand go unchecked here
    if (!ring_manual) begin
      // Check the words leaving the node
      if (ring_expected.size() > 0 && ring_expected[0].due == edge_index) begin
        entry = ring_expected.pop_front();
        if (ring_out_valid !== 1'b1) begin
          fail($sformatf("ring word %h due at ring edge %0d is missing", entry.word, edge_index));
        end
        if ((ring_out_data & entry.mask) !== (entry.word & entry.mask)) begin
          fail($sformatf("ring word %h, expected %h (mask %h) at ring edge %0d", ring_out_data, entry.word, entry.mask, edge_index));
        end
        if (entry.id >= 0) begin
          ring_replies[entry.id] = ring_out_data;
        end
      end else if (ring_checks && ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid is %b with no packet due at ring edge %0d", ring_out_valid, edge_index));
      end
      if (ring_low_age >= 4 && ring_checks && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high during the ring reset");
      end

      // Drive the next word
      if (ring_sending) begin
        ring_in_valid = 1'b1;
        ring_in_data = ring_current.data;
        ring_sending = 1'b0;
        if (ring_word_state(edge_index) == 2) begin
          fail("bench sent a ring word while the ring reset takes effect");
        end
        if (ring_current_dropped || ring_word_state(edge_index) != 0) begin
          ring_replies[ring_current.id] = 16'hxxxx;
        end else begin
          ring_packet(ring_current, ring_header_edge);
        end
      end else if (ring_requests.size() > 0 && !chance(ring_gap_percent)
                   && (ring_word_state(edge_index) == 0 || ring_send_in_reset)) begin
        ring_current = ring_requests.pop_front();
        ring_in_valid = 1'b1;
        ring_in_data = ring_current.header;
        ring_sending = 1'b1;
        ring_header_edge = edge_index;
        if (ring_word_state(edge_index) == 2) begin
          fail("bench sent a ring word while the ring reset takes effect");
        end
        ring_current_dropped = ring_word_state(edge_index) != 0;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = 16'(random_word());
      end
    end
  end

  // Check that every run of ring_out_valid holds whole packets
  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_out_run <= ring_out_run + 1;
    end else begin
      if (ring_checks && ring_out_run % 2 != 0) begin
        fail($sformatf("ring_out_valid was high for %0d cycles before ring edge %0d: a packet left without its data word",
                       ring_out_run, ring_cycle + 1));
      end
      ring_out_run <= 0;
    end
  end

  task automatic ring_transfer(input logic [15:0] header, input logic [15:0] data, output logic [15:0] reply);
    ring_request_t request;
    request.header = header;
    request.data = data;
    request.id = ring_next_id;
    ring_next_id++;
    ring_requests.push_back(request);
    while (!ring_replies.exists(request.id)) begin
      @(negedge ring_clk);
    end
    reply = ring_replies[request.id];
    ring_replies.delete(request.id);
  endtask

  task automatic ring_write(input int address, input logic [15:0] data);
    logic [15:0] reply;
    ring_transfer(make_header(1'b0, 1'b1, 0, address), data, reply);
  endtask

  task automatic ring_read(input int address, output logic [15:0] data);
    ring_transfer(make_header(1'b0, 1'b0, 0, address), 16'(random_word()), data);
  endtask

  task automatic wait_ring_idle();
    while (ring_requests.size() > 0 || ring_sending || ring_expected.size() > 0) begin
      @(negedge ring_clk);
    end
  endtask

  // Write the registers that differ, in random order, then commit
  task automatic configure(input frame_config_t settings);
    int order[$];
    int address;
    logic [15:0] value;
    order = {};
    address = 0;
    while (address < register_count) begin
      order.insert(random_range(0, order.size()), address);
      address++;
    end
    while (order.size() > 0) begin
      address = order.pop_front();
      value = read_register(settings, address);
      if (value != read_register(staging, address) || chance(10)) begin
        // Set unused upper bits where they cannot change the stored value
        if (address >= REG_GAZE_X && chance(30)) begin
          value[15:12] = 4'(random_word());
          if (address >= REG_BG_RED && address <= REG_BG_BLUE) begin
            value[11:10] = 2'(random_word());
          end
        end
        ring_write(address, value);
      end
    end
    ring_write(REG_COMMIT, 16'(random_word()));
  endtask

  task automatic read_status(output logic [15:0] status);
    ring_read(REG_STATUS, status);
    if (status[7:3] != 0) begin
      fail($sformatf("status %h has bits 7:3 set", status));
    end
    if (rst_n && core_high_age > 400 && ring_high_age > 12) begin
      tracker_status(status[15:8]);
    end
  endtask

  // Splat port: driver and sort-unit scoreboard
  word_t splat_queue[$];
  bit splat_pending = 1'b0;
  longint words_accepted = 0;

  // Frame being accepted
  bit frame_open = 1'b0;
  frame_config_t open_settings;
  word_t open_stream[$];
  int open_passes_done = 0;
  int open_pass_total = 0;
  int open_frame = -1;
  int frames_opened = 0;
  longint frame_start_cycle = 0;
  bit expect_sequence_error = 1'b0;
  bit expect_config_error = 1'b0;

  // Figures
  int splat_log_frame[$];
  int splat_log_pass[$];
  longint splat_log_cycle[$];
  longint frame_end_cycle [int];

  // Expected and received pixel beats
  beat_t expected_beats[$];
  int expected_frame[$];
  int expected_index[$];
  int expected_step[$];
  beat_t received_beats[$];
  longint received_cycles[$];
  int received_holds[$];
  int frames_checked = 0;
  longint beats_checked = 0;
  longint block_ends [5];
  int received_frame = -1;
  int block_log_frame[$];
  longint block_log_cycle[$];
  longint received_frame_end [int];

  function automatic string beat_position(input int frame, input int index);
    return $sformatf("frame %0d block %0d line %0d beat %0d", frame, index / 256, (index % 256) / 16, index % 16);
  endfunction

  function automatic string rate_name(input int step);
    case (step)
      1: return "full";
      2: return "half";
      4: return "quarter";
      default: return "culled";
    endcase
  endfunction

  // Rates of a frame's blocks, one letter a block and rows apart
  function automatic string rate_text(input frame_config_t settings);
    string text;
    text = "";
    for (int block_y = 0; block_y < int'(settings.blocks_y); block_y++) begin
      if (block_y > 0) begin
        text = {text, " "};
      end
      for (int block_x = 0; block_x < int'(settings.blocks_x); block_x++) begin
        case (block_step(settings, block_x, block_y))
          1: text = {text, "F"};
          2: text = {text, "H"};
          4: text = {text, "Q"};
          default: text = {text, "C"};
        endcase
      end
    end
    return text;
  endfunction

  function automatic void check_beats();
    while (received_beats.size() > 0 && expected_beats.size() > 0) begin
      beat_t got;
      beat_t want;
      int frame;
      int index;
      int step;
      int held;
      longint when;
      got = received_beats.pop_front();
      when = received_cycles.pop_front();
      held = received_holds.pop_front();
      want = expected_beats.pop_front();
      frame = expected_frame.pop_front();
      index = expected_index.pop_front();
      step = expected_step.pop_front();
      if (got[63] !== want[63]) begin
        fail($sformatf("bit 63 (block last) is %b at %s (cycle %0d), expected %b: got flags %b, expected flags %b",
                       got[63], beat_position(frame, index), when, want[63], got[63:60], want[63:60]));
      end
      if (got !== want) begin
        fail($sformatf("pixel mismatch at %s (cycle %0d): got flags %b left %s right %s, expected flags %b left %s right %s",
                       beat_position(frame, index), when, got[63:60], pixel_text(got[29:0]), pixel_text(got[59:30]),
                       want[63:60], pixel_text(want[29:0]), pixel_text(want[59:30])));
      end
      beats_checked++;
      if (want[63]) begin
        block_ends[step]++;
      end
      if (held > 0) begin
        $display("[cycle %0d] last beat of %s block %0d of frame %0d held %0d cycles with pix_out_ready low, then taken: flags %b",
                 when, rate_name(step), index / 256, frame, held, got[63:60]);
      end
      if (want[62]) begin
        frames_checked++;
        $display("[cycle %0d] frame %0d checked, %0d beats in all, flags %b on the last beat of a %s block",
                 cycle, frame, beats_checked, got[63:60], rate_name(step));
      end
    end
  endfunction

  // Closed frames wait here for the model, which runs in one process.
  int closing_frames[$];
  frame_config_t closing_settings[$];
  int closing_counts[$];
  word_t closing_words[$];

  function automatic void close_frame();
    closing_frames.push_back(open_frame);
    closing_settings.push_back(open_settings);
    closing_counts.push_back(open_stream.size());
    foreach (open_stream[index]) begin
      closing_words.push_back(open_stream[index]);
    end
    frame_open = 1'b0;
  endfunction

  initial begin
    int frame;
    int count;
    int step;
    frame_config_t settings;
    word_t stream[$];
    beat_t beats[$];
    forever begin
      @(negedge clk);
      while (closing_frames.size() > 0) begin
        frame = closing_frames.pop_front();
        settings = closing_settings.pop_front();
        count = closing_counts.pop_front();
        stream = {};
        while (count > 0) begin
          stream.push_back(closing_words.pop_front());
          count--;
        end
        frame_beats(settings, stream, beats);
        foreach (beats[index]) begin
          if (index % 256 == 0) begin
            step = block_step(settings, (index / 256) % int'(settings.blocks_x), (index / 256) / int'(settings.blocks_x));
          end
          expected_beats.push_back(beats[index]);
          expected_frame.push_back(frame);
          expected_index.push_back(index);
          expected_step.push_back(step);
        end
        check_beats();
      end
    end
  end

  function automatic void open_new_frame(input logic [7:0] number);
    frame_config_t settings;
    bin_t schedule[$];
    if (tracker_select(number, settings)) begin
      expect_config_error = 1'b1;
      $display("[cycle %0d] frame start names configuration %0d, which the core does not hold", cycle, number);
    end
    tracker_frame_start();
    frame_bins(settings, schedule);
    open_settings = settings;
    open_stream = {};
    open_passes_done = 0;
    open_pass_total = pass_count(schedule);
    open_frame = frames_opened;
    frames_opened++;
    frame_open = 1'b1;
    frame_start_cycle = cycle;
    $display("[cycle %0d] frame %0d opened with configuration %0d: %s", cycle, open_frame, number, config_text(settings));
  endfunction

  // Apply the sequence rules to one accepted word
  function automatic void accept_word(input word_t word);
    words_accepted++;
    last_progress = cycle;
    if (!rst_n) begin
      return;
    end
    if (frame_open && (word[127:126] == KIND_FRAME_START || word[127:126] == KIND_FRAME_END)) begin
      if (word[127:126] == KIND_FRAME_START || open_passes_done < open_pass_total) begin
        expect_sequence_error = 1'b1;
      end
      frame_end_cycle[open_frame] = cycle;
      close_frame();
    end
    case (word[127:126])
      KIND_FRAME_START: begin
        open_new_frame(word[7:0]);
      end
      KIND_FRAME_END: begin
      end
      default: begin
        if (frame_open) begin
          if (open_passes_done >= open_pass_total) begin
            expect_sequence_error = 1'b1;
          end else begin
            open_stream.push_back(word);
            if (word[127:126] == KIND_PASS_END) begin
              open_passes_done++;
            end else begin
              splat_log_frame.push_back(open_frame);
              splat_log_pass.push_back(open_passes_done);
              splat_log_cycle.push_back(cycle);
            end
          end
        end
      end
    endcase
  endfunction

  // Place of the next beat in its block, as the port has counted it
  int block_beat = 0;
  bit frame_due = 1'b1;
  bit reset_watch = 1'b0;
  longint beats_taken = 0;

  // Check the flags against the beat's place, apart from the model
  function automatic void check_block_flags(input beat_t beat);
    if (beat[63] !== (block_beat == 255)) begin
      fail($sformatf("bit 63 (block last) is %b on beat %0d of its block: flags %b", beat[63], block_beat + 1, beat[63:60]));
    end
    if (beat[61] !== (block_beat == 0)) begin
      fail($sformatf("bit 61 (block first) is %b on beat %0d of its block: flags %b", beat[61], block_beat + 1, beat[63:60]));
    end
    if (beat[62] && !beat[63]) begin
      fail($sformatf("bit 62 (frame last) without bit 63 (block last): flags %b", beat[63:60]));
    end
    if (block_beat == 0 && beat[60] !== frame_due) begin
      fail($sformatf("bit 60 (frame first) is %b on the first beat of a block, expected %b: flags %b",
                     beat[60], frame_due, beat[63:60]));
    end

    // Report the first block after a reset
    if (reset_watch && block_beat == 0) begin
      $display("[cycle %0d] first beat after the reset: flags %b", cycle, beat[63:60]);
    end
    if (reset_watch && block_beat == 255) begin
      $display("[cycle %0d] bit 63 on beat 256 of the first block after the reset: flags %b", cycle, beat[63:60]);
      reset_watch = 1'b0;
    end

    if (beat[60] && block_beat == 0) begin
      frame_due = 1'b0;
    end
    if (beat[62]) begin
      frame_due = 1'b1;
    end
    block_beat = (block_beat == 255) ? 0 : block_beat + 1;
    beats_taken++;
  endfunction

  // A core reset cuts every frame that has not left completely.
  function automatic void core_reset_release_scoreboard();
    check_beats();
    if (received_beats.size() > 0) begin
      fail($sformatf("%0d pixel beats left before the reset with no frame to hold them", received_beats.size()));
    end
    if (expected_beats.size() > 0) begin
      $display("[cycle %0d] core reset cut %0d beats of frame %0d", cycle, expected_beats.size(), expected_frame[0]);
    end
    expected_beats = {};
    expected_frame = {};
    expected_index = {};
    expected_step = {};
    block_beat = 0;
    frame_due = 1'b1;
    reset_watch = 1'b1;
    hold_active = 1'b0;
    hold_release = 1'b0;
    hold_left = 0;
    expect_sequence_error = 1'b0;
    expect_config_error = 1'b0;
    tracker_core_release();
  endfunction

  always @(posedge clk) begin
    if (splat_pending) begin
      accept_word(splat_in_data);
    end
  end

  always @(negedge clk) begin
    if (splat_pending) begin
      splat_in_valid = 1'b0;
      splat_pending = 1'b0;
    end
    if (!splat_in_valid && splat_queue.size() > 0 && !chance(valid_gap_percent)) begin
      splat_in_valid = 1'b1;
      splat_in_data = splat_queue.pop_front();
    end
    splat_pending = splat_in_valid && splat_in_ready === 1'b1;

    // Check the ready rules around the core reset
    if (core_checks) begin
      if (splat_in_ready !== 1'b0 && splat_in_ready !== 1'b1) begin
        fail("splat_in_ready is unknown");
      end
      if (core_low_age >= 4 && splat_in_ready) begin
        fail("splat_in_ready high during the core reset");
      end
      if (rst_n && core_high_age <= 3 && splat_in_ready) begin
        fail($sformatf("splat_in_ready high in cycle %0d after the core reset", core_high_age - 2));
      end
      if (rst_n && core_waiting && splat_in_ready) begin
        fail("splat_in_ready high while the core holds no configuration");
      end
    end
  end

  // Pixel port: ready, monitor and checker
  bit pix_pending = 1'b0;
  bit pix_stalled = 1'b0;
  beat_t pix_stalled_data;

  // Keep pix_out_ready low while a block's last beat waits at the port
  function automatic bit hold_ready();
    if (hold_active && hold_left > 0) begin
      hold_left--;
      hold_cycles++;
      return 1'b0;
    end
    if (hold_active) begin
      hold_active = 1'b0;
      hold_release = 1'b1;
      return 1'b1;
    end
    if (rst_n && pix_out_valid === 1'b1 && pix_out_data[63] === 1'b1) begin
      hold_active = 1'b1;
      hold_left = hold_next - 1;
      hold_cycles = 1;
      hold_next = random_range(hold_low, hold_high);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (pix_pending) begin
      beat_t beat;
      beat = pix_out_data;
      last_progress = cycle;
      if (beat[60]) begin
        received_frame++;
      end
      if (beat[61]) begin
        block_log_frame.push_back(received_frame);
        block_log_cycle.push_back(cycle);
      end
      if (beat[62]) begin
        received_frame_end[received_frame] = cycle;
      end
      received_beats.push_back(beat);
      received_cycles.push_back(cycle);
      received_holds.push_back((hold_release && beat[63]) ? hold_cycles : 0);
      if (hold_release && beat[63]) begin
        hold_release = 1'b0;
        holds_done++;
      end
      check_beats();
      check_block_flags(beat);
    end
  end

  always @(negedge clk) begin
    if (core_checks) begin
      if (pix_out_valid !== 1'b0 && pix_out_valid !== 1'b1) begin
        fail("pix_out_valid is unknown");
      end
      if (core_low_age >= 4 && pix_out_valid) begin
        fail("pix_out_valid high during the core reset");
      end
      // Hold a beat that was not taken
      if (pix_stalled && rst_n && core_high_age > 4) begin
        if (!pix_out_valid) begin
          fail($sformatf("pix_out_valid dropped before its beat was taken: flags %b", pix_stalled_data[63:60]));
        end else if (pix_out_data[63] !== pix_stalled_data[63]) begin
          fail($sformatf("bit 63 (block last) changed from %b to %b before its beat was taken",
                         pix_stalled_data[63], pix_out_data[63]));
        end else if (pix_out_data !== pix_stalled_data) begin
          fail("pix_out_data changed before its beat was taken");
        end
      end
    end
    case (ready_mode)
      READY_RANDOM: pix_out_ready = chance(ready_percent);
      READY_QUARTER: pix_out_ready = (cycle % 4) == 0;
      READY_HOLD: pix_out_ready = hold_ready();
      default: pix_out_ready = 1'b1;
    endcase
    // Take no beat before the power-on reset has acted, since the start state drives the port
    // until the synchronized reset reaches it.
    pix_pending = core_checks && pix_out_valid === 1'b1 && pix_out_ready;
    pix_stalled = pix_out_valid === 1'b1 && !pix_out_ready;
    pix_stalled_data = pix_out_data;
  end

  // Resets
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    if (frame_open) begin
      close_frame();
    end
    $display("[cycle %0d] core reset for %0d cycles", cycle, cycles);
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_reset_release_scoreboard();
    core_checks = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_low = 1'b1;
    ring_fall_edge = ring_cycle + 1;
    tracker_ring_reset();
    $display("[cycle %0d] ring reset for %0d ring cycles", cycle, cycles);
    repeat (cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_low = 1'b0;
    ring_rise_edge = ring_cycle + 1;
    ring_checks = 1'b1;
  endtask

  // Queue a request so that its header is taken in cycle N after the last ring reset
  task automatic wait_ring_cycle_after_reset(input int offset);
    longint target;
    target = ring_rise_edge + 1 + offset;
    do begin
      @(posedge ring_clk);
      #1;
    end while (ring_cycle + 1 < target);
    if (ring_cycle + 1 != target || ring_sending || ring_requests.size() > 0) begin
      fail("bench missed the ring cycle after the reset");
    end
  endtask

  // Assert both resets together and release each after its own length
  task automatic both_resets(input int core_cycles, input int ring_cycles);
    @(negedge ring_clk);
    rst_n = 1'b0;
    if (frame_open) begin
      close_frame();
    end
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_reset_release_scoreboard();
      end
      begin
        ring_rst_n = 1'b0;
        ring_low = 1'b1;
        ring_fall_edge = ring_cycle + 1;
        tracker_ring_reset();
        $display("[cycle %0d] both resets for %0d and %0d cycles", cycle, core_cycles, ring_cycles);
        repeat (ring_cycles) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_low = 1'b0;
        ring_rise_edge = ring_cycle + 1;
      end
    join
  endtask

  // Both resets from power-on, released independently
  task automatic power_on(input int core_cycles, input int ring_cycles);
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_reset_release_scoreboard();
      end
      begin
        ring_low = 1'b1;
        ring_fall_edge = 1;
        repeat (ring_cycles) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_low = 1'b0;
        ring_rise_edge = ring_cycle + 1;
      end
      begin
        repeat (4) @(posedge clk);
        core_checks = 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        ring_checks = 1'b1;
      end
    join
  endtask

  // Sort unit: splats and frames
  function automatic word_t random_bits();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic word_t control_word(input logic [1:0] kind, input logic [7:0] number);
    word_t word;
    word = random_bits();
    word[127:126] = kind;
    word[7:0] = number;
    return word;
  endfunction

  function automatic word_t make_splat(input int centre_x, input int centre_y, input int a, input int b, input int c,
                                       input int opacity, input rgb10_t colour, input int radius);
    word_t word;
    word = '0;
    word[15:0] = 16'(centre_x);
    word[31:16] = 16'(centre_y);
    word[47:32] = 16'(a);
    word[63:48] = 16'(b);
    word[79:64] = 16'(c);
    word[87:80] = 8'(opacity);
    word[117:88] = colour;
    word[125:118] = 8'(radius);
    word[127:126] = KIND_SPLAT;
    return word;
  endfunction

  // Draws per splat, a variable so that the loop is not unrolled
  int splat_attempts = 30;

  function automatic int conic_term(input int sigma16);
    int value;
    value = (4096 * 256) / (sigma16 * sigma16);
    return (value > 32767) ? 32767 : value;
  endfunction

  // Draw a splat near one bin of the pass that overlaps the pass
  function automatic word_t random_splat(input bin_t schedule[$], input int pass);
    int last;
    last = (8 * pass + 7 < schedule.size()) ? 8 * pass + 7 : schedule.size() - 1;
    for (int attempt = 0; attempt < splat_attempts; attempt++) begin
      bin_t bin;
      int step;
      int centre_x;
      int centre_y;
      int radius;
      int a;
      int b;
      int c;
      int limit;
      word_t splat;
      bin = schedule[random_range(8 * pass, last)];
      step = bin.step;
      centre_x = int'(bin.x0) + random_range(-160 - 32 * step, 16 * step * 7 + 160 + 32 * step);
      centre_y = int'(bin.y0) + random_range(-160 - 32 * step, 16 * step * 3 + 160 + 32 * step);
      case (random_range(0, 9))
        0, 1, 2, 3, 4, 5: radius = random_range(0, 6 * step);
        6, 7, 8: radius = random_range(4, 24 * step);
        default: radius = random_range(30, 255);
      endcase
      a = conic_term(random_range(8, 200) * step);
      c = conic_term(random_range(8, 200) * step);
      limit = int'($sqrt(real'(a) * real'(c))) / 2;
      b = random_range(-limit, limit);
      if (chance(5)) begin
        a = int'($signed(16'(random_word())));
        b = int'($signed(16'(random_word())));
        c = int'($signed(16'(random_word())));
      end
      splat = make_splat(centre_x, centre_y, a, b, c, random_range(0, 255), random_colour(), radius);
      if (pass_overlaps(schedule, pass, splat)) begin
        return splat;
      end
    end
    return make_splat(int'(schedule[8 * pass].x0), int'(schedule[8 * pass].y0), 256, 0, 256, 128, random_colour(), 4);
  endfunction

  // Cover every entry of every bin of the pass
  function automatic word_t full_bin_splat(input bin_t schedule[$], input int pass);
    int low_x;
    int high_x;
    int low_y;
    int high_y;
    int last;
    int half;
    last = (8 * pass + 7 < schedule.size()) ? 8 * pass + 7 : schedule.size() - 1;
    low_x = 32767;
    high_x = -32768;
    low_y = 32767;
    high_y = -32768;
    for (int index = 8 * pass; index <= last; index++) begin
      int step;
      step = schedule[index].step;
      low_x = (int'(schedule[index].x0) < low_x) ? int'(schedule[index].x0) : low_x;
      low_y = (int'(schedule[index].y0) < low_y) ? int'(schedule[index].y0) : low_y;
      high_x = (int'(schedule[index].x0) + 112 * step > high_x) ? int'(schedule[index].x0) + 112 * step : high_x;
      high_y = (int'(schedule[index].y0) + 48 * step > high_y) ? int'(schedule[index].y0) + 48 * step : high_y;
    end
    half = ((high_x - low_x > high_y - low_y) ? high_x - low_x : high_y - low_y) / 2;
    return make_splat((low_x + high_x) / 2 + random_range(-8, 8), (low_y + high_y) / 2 + random_range(-8, 8),
                      conic_term(random_range(120, 400)), random_range(-8, 8), conic_term(random_range(120, 400)),
                      random_range(24, 72), random_colour(), half / 16 + 2);
  endfunction

  // Tiny splat on the sample point of one entry, mostly the first few of a bin
  function automatic word_t point_splat(input bin_t schedule[$], input int pass);
    bin_t bin;
    int last;
    int entry;
    last = (8 * pass + 7 < schedule.size()) ? 8 * pass + 7 : schedule.size() - 1;
    bin = schedule[random_range(8 * pass, last)];
    entry = chance(60) ? random_range(0, 3) : random_range(0, 31);
    return make_splat(int'(bin.x0) + 16 * bin.step * (entry % 8), int'(bin.y0) + 16 * bin.step * (entry / 8),
                      conic_term(random_range(16, 64)), 0, conic_term(random_range(16, 64)),
                      random_range(100, 255), random_colour(), random_range(0, 1));
  endfunction

  // Flat splat over a bin, its colour set by the block row
  function automatic word_t flat_row_splat(input bin_t schedule[$], input int pass);
    bin_t bin;
    int last;
    rgb10_t colour;
    last = (8 * pass + 7 < schedule.size()) ? 8 * pass + 7 : schedule.size() - 1;
    bin = schedule[random_range(8 * pass, last)];
    case (bin.block_y % 3)
      0: colour = {10'd40, 10'd60, 10'd1000};
      1: colour = {10'd980, 10'd900, 10'd30};
      default: colour = {10'd500, 10'd10, 10'd700};
    endcase
    return make_splat(int'(bin.x0) + 56 * bin.step, int'(bin.y0) + 24 * bin.step, 0, 0, 0,
                      random_range(200, 255), colour, 5 * bin.step);
  endfunction

  function automatic void build_frame(input logic [7:0] number, input frame_config_t settings, input int style,
                                      input int splats_low, input int splats_high, output word_t words[$]);
    bin_t schedule[$];
    frame_bins(settings, schedule);
    words = {};
    words.push_back(control_word(KIND_FRAME_START, number));
    for (int pass = 0; pass < pass_count(schedule); pass++) begin
      int count;
      count = random_range(splats_low, splats_high);
      for (int splat = 0; splat < count; splat++) begin
        case (style)
          STYLE_FULL_BIN: words.push_back(full_bin_splat(schedule, pass));
          STYLE_FLAT_ROWS: words.push_back((splat % 3 == 2) ? random_splat(schedule, pass) : flat_row_splat(schedule, pass));
          default: words.push_back(chance(25) ? point_splat(schedule, pass) : random_splat(schedule, pass));
        endcase
      end
      words.push_back(control_word(KIND_PASS_END, 8'(random_word())));
    end
    words.push_back(control_word(KIND_FRAME_END, 8'(random_word())));
  endfunction

  // Frames are built by one process, so that the splat generators are compiled once.
  typedef struct {
    logic [7:0] number;
    frame_config_t settings;
    int style;
    int low;
    int high;
  } frame_request_t;

  frame_request_t frame_requests[$];
  word_t built_words[$];
  bit built_ready = 1'b0;

  initial begin
    frame_request_t request;
    forever begin
      @(negedge clk);
      if (frame_requests.size() > 0 && !built_ready) begin
        request = frame_requests.pop_front();
        build_frame(request.number, request.settings, request.style, request.low, request.high, built_words);
        built_ready = 1'b1;
      end
    end
  end

  task automatic make_frame(input logic [7:0] number, input frame_config_t settings, input int style,
                            input int splats_low, input int splats_high, output word_t words[$]);
    frame_request_t request;
    request.number = number;
    request.settings = settings;
    request.style = style;
    request.low = splats_low;
    request.high = splats_high;
    frame_requests.push_back(request);
    while (!built_ready) begin
      @(negedge clk);
    end
    words = built_words;
    built_ready = 1'b0;
  endtask

  task automatic queue_words(input word_t words[$]);
    foreach (words[index]) begin
      splat_queue.push_back(words[index]);
    end
  endtask

  task automatic send_frame(input logic [7:0] number, input int style, input int splats_low, input int splats_high);
    word_t words[$];
    make_frame(number, number_settings[number], style, splats_low, splats_high, words);
    queue_words(words);
  endtask

  task automatic wait_words_sent();
    while (splat_queue.size() > 0 || splat_in_valid) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_frame_opened(input int frame);
    while (frames_opened <= frame) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_output_done();
    wait_words_sent();
    while (expected_beats.size() > 0 || frame_open || closing_frames.size() > 0) begin
      @(negedge clk);
    end
  endtask

  // Poll the status register until the core holds a configuration
  task automatic wait_core_holds();
    logic [15:0] status;
    repeat (200) begin
      read_status(status);
      if (status[2]) begin
        return;
      end
    end
    fail("the core never took a configuration");
  endtask

  // Check the status register at a quiet point
  task automatic check_status();
    logic [15:0] status;
    while (core_high_age < 500) begin
      @(posedge clk);
    end
    repeat (STATUS_SETTLE) @(posedge ring_clk);
    read_status(status);
    if (status[0] !== expect_sequence_error || status[1] !== expect_config_error
        || status[2] !== (held_count > 0) || status[15:8] !== newest_number) begin
      fail($sformatf("status %h: sequence error %b, configuration error %b, holds %b, number %0d; expected %b, %b, %b, %0d",
                     status, status[0], status[1], status[2], status[15:8],
                     expect_sequence_error, expect_config_error, held_count > 0, newest_number));
    end
    $display("[cycle %0d] status %h as expected", cycle, status);
    check_commit_register();
  endtask

  // Check the committed copy's valid and untaken bits while no frame starts
  task automatic check_commit_register();
    logic [15:0] value;
    ring_read(REG_COMMIT, value);
    if (value !== {14'd0, pending_commit, committed_valid}) begin
      fail($sformatf("commit register reads %h, expected valid %b and untaken %b", value, committed_valid, pending_commit));
    end
  endtask

  task automatic bring_up(input frame_config_t settings);
    power_on(20, 10);
    configure(settings);
    wait_core_holds();
  endtask

  // Tests
  function automatic frame_config_t random_config();
    int blocks_x;
    int blocks_y;
    int width;
    int height;
    blocks_x = random_range(1, 3);
    blocks_y = random_range(1, 2);
    width = 32 * blocks_x;
    height = 16 * blocks_y;
    return make_config(blocks_x, blocks_y,
                       random_range(-width / 2 - 48, width / 2 + 48), random_range(-height / 2 - 32, height / 2 + 32),
                       chance(15) ? 0 : random_range(0, 80), random_range(0, 160), chance(10) ? 0 : random_range(16, 300),
                       random_colour(), chance(50) ? 4095 : random_range(0, 1500));
  endfunction

  task automatic test_workload();
    frame_config_t full;
    frame_config_t mixed;
    longint sum;
    longint gap_sum;
    int count;
    int first_block;
    longint window_start;
    longint window_end;
    int blocks;
    watchdog_limit = 30000;
    full = make_config(4, 2, 0, 0, 4095, 4095, 4095, random_colour(), 4095);
    mixed = make_config(8, 3, 10, -6, 40, 90, 150, random_colour(), 600);
    bring_up(full);
    configure(mixed);
    repeat (TAKE_MARGIN + 1) @(posedge ring_clk);

    // Full-rate frame with long passes of full-bin splats
    send_frame(newest_number, STYLE_FULL_BIN, 40, 40);
    wait_frame_opened(0);
    send_frame(newest_number, STYLE_RANDOM, 0, 3);
    wait_output_done();

    // Cycles between full-bin splats within a pass. The port runs about twelve words
    // ahead of the tiles, so the previous pass's end shows up among the first splats
    // of a pass; the window starts at the sixteenth.
    sum = 0;
    count = 0;
    gap_sum = 0;
    for (int pass = 1; pass < 16; pass++) begin
      longint cycles[$];
      longint gap;
      foreach (splat_log_frame[index]) begin
        if (splat_log_frame[index] == 0 && splat_log_pass[index] == pass) begin
          cycles.push_back(splat_log_cycle[index]);
        end
      end
      if (cycles.size() != 40) begin
        fail($sformatf("pass %0d logged %0d full-bin splats", pass, cycles.size()));
      end
      gap = 0;
      for (int index = 1; index < 16; index++) begin
        gap = (cycles[index] - cycles[index - 1] > gap) ? cycles[index] - cycles[index - 1] : gap;
      end
      gap_sum += gap;
      sum += cycles[39] - cycles[15];
      count += 24;
      $display("pass %0d: %0.2f cycles between full-bin splats, longest gap %0d cycles at its start",
               pass, real'(cycles[39] - cycles[15]) / 24.0, gap);
    end
    $display("pass end seen at the splat port: %0.1f cycles on average", real'(gap_sum) / 15.0);
    $display("FIGURE full_bin_splat_cycles %0.2f", real'(sum) / real'(count));

    // Pixel rate over whole blocks that start after the second frame is fed
    first_block = -1;
    blocks = 0;
    foreach (block_log_frame[index]) begin
      if (block_log_frame[index] == 1 && block_log_cycle[index] >= frame_end_cycle[1] + 300) begin
        if (first_block < 0) begin
          first_block = index;
        end
        blocks++;
      end
    end
    if (first_block < 0 || blocks < 2) begin
      fail("too few blocks of the second frame for the pixel rate");
    end
    window_start = block_log_cycle[first_block];
    window_end = received_frame_end[1];
    $display("pixel window: %0d blocks from cycle %0d to %0d", blocks, window_start, window_end);
    $display("FIGURE pixels_per_cycle %0.2f", real'(512 * blocks) / real'(window_end - window_start + 1));
  endtask

  task automatic test_random();
    int frames;
    watchdog_limit = 40000;
    bring_up(random_config());
    frames = 3;
    for (int frame = 0; frame < frames; frame++) begin
      logic [7:0] number;
      ready_mode = chance(30) ? READY_ALWAYS : READY_RANDOM;
      ready_percent = random_range(55, 100);
      valid_gap_percent = chance(50) ? 0 : random_range(5, 60);
      if (!pending_commit && chance(60)) begin
        configure(random_config());
      end
      number = newest_number;
      if (older_available() && chance(25)) begin
        number = newest_number - 8'd1;
      end
      $display("[cycle %0d] sending frame %0d with configuration %0d", cycle, frame, number);
      send_frame(number, STYLE_RANDOM, 0, random_range(4, 24));
      if (chance(50)) begin
        wait_words_sent();
      end
    end
    wait_output_done();
    check_status();
  endtask

  // Commit a new gaze at every offset around the sort unit's frame boundary
  task automatic test_config();
    frame_config_t gaze_a;
    frame_config_t gaze_b;
    frame_config_t gaze_c;
    frame_config_t gaze_d;
    frame_config_t gaze_e;
    logic [15:0] status;
    int iteration;
    watchdog_limit = 40000;
    gaze_a = make_config(1, 1, 0, 0, 20, 40, 80, {10'd100, 10'd200, 10'd300}, 4095);
    gaze_b = make_config(1, 1, 60, 30, 20, 40, 80, {10'd700, 10'd20, 10'd900}, 2000);
    bring_up(gaze_a);
    ready_mode = READY_ALWAYS;
    iteration = 0;
    for (int sweep = 0; sweep < commit_offsets; sweep++) begin
      frame_config_t next;
      word_t words[$];
      logic [7:0] number;
      int offset;
      offset = -48 + 12 * sweep;
      next = (iteration % 2 == 0) ? gaze_b : gaze_a;
      iteration++;

      // Stage the gaze and let the sort unit switch at its own frame end
      ring_write(REG_GAZE_X, read_register(next, REG_GAZE_X));
      ring_write(REG_GAZE_Y, read_register(next, REG_GAZE_Y));
      ring_write(REG_BG_RED, read_register(next, REG_BG_RED));
      ring_write(REG_EDGE_THRESHOLD, read_register(next, REG_EDGE_THRESHOLD));
      wait_output_done();
      read_status(status);
      number = newest_number;
      make_frame(number, number_settings[number], STYLE_RANDOM, 1, 3, words);
      $display("[cycle %0d] commit offset %0d cycles around the frame start", cycle, offset);
      fork
        begin
          repeat ((offset > 0) ? offset : 0) @(negedge clk);
          ring_write(REG_COMMIT, 16'(random_word()));
        end
        begin
          repeat ((offset < 0) ? -offset : 0) @(negedge clk);
          queue_words(words);
        end
      join

      // Flush frame, which takes the commit if the first did not
      wait_words_sent();
      read_status(status);
      send_frame(newest_number, STYLE_RANDOM, 0, 2);
      wait_words_sent();
      repeat (TAKE_MARGIN + 8) @(posedge ring_clk);
      read_status(status);
    end
    wait_output_done();
    check_status();

    // Two gaze commits during one frame
    gaze_c = make_config(2, 2, -20, -8, 24, 48, 70, {10'd10, 10'd500, 10'd40}, 4095);
    gaze_d = make_config(2, 2, 20, 6, 30, 50, 90, {10'd300, 10'd300, 10'd600}, 300);
    gaze_e = make_config(2, 2, 0, 20, 10, 60, 100, {10'd800, 10'd700, 10'd100}, 1000);
    configure(gaze_c);
    repeat (TAKE_MARGIN + 1) @(posedge ring_clk);
    begin
      word_t words[$];
      int opened;
      opened = frames_opened;
      valid_gap_percent = 40;
      make_frame(newest_number, number_settings[newest_number], STYLE_RANDOM, 4, 8, words);
      void'(words.pop_back());
      queue_words(words);
      wait_frame_opened(opened);
      wait_words_sent();
      repeat (30) @(posedge ring_clk);
      $display("[cycle %0d] two commits during frame %0d", cycle, opened);
      configure(gaze_d);
      configure(gaze_e);
      splat_queue.push_back(control_word(KIND_FRAME_END, 8'd0));
      valid_gap_percent = 0;
      send_frame(newest_number, STYLE_RANDOM, 1, 5);
      wait_frame_opened(opened + 1);
      wait_words_sent();
      repeat (TAKE_MARGIN + 8) @(posedge ring_clk);
      read_status(status);
      send_frame(newest_number, STYLE_RANDOM, 1, 5);
    end
    wait_output_done();
    check_status();
  endtask

  // Gaze moved between two frames while the filter lags, then mixed rates
  task automatic test_rates();
    frame_config_t top;
    frame_config_t bottom;
    frame_config_t mixed;
    frame_config_t edges;
    watchdog_limit = 40000;
    top = make_config(2, 2, 0, -16, 18, 30, 64, {10'd50, 10'd80, 10'd200}, 4095);
    bottom = make_config(2, 2, 0, 16, 18, 30, 64, {10'd50, 10'd80, 10'd200}, 4095);
    mixed = make_config(4, 2, -24, -2, 11, 30, 60, {10'd200, 10'd200, 10'd200}, 4095);
    edges = make_config(4, 2, -24, -2, 11, 30, 60, {10'd200, 10'd200, 10'd200}, 200);
    bring_up(top);
    configure(bottom);
    repeat (TAKE_MARGIN + 1) @(posedge ring_clk);
    ready_mode = READY_QUARTER;
    send_frame(newest_number, STYLE_RANDOM, 2, 8);
    wait_frame_opened(0);
    wait_words_sent();

    // Commit the next configuration once the first frame's transfer is over
    repeat (30) @(posedge ring_clk);
    configure(mixed);
    repeat (TAKE_MARGIN + 1) @(posedge ring_clk);
    send_frame(newest_number, STYLE_RANDOM, 2, 8);
    wait_frame_opened(1);
    wait_words_sent();
    repeat (30) @(posedge ring_clk);
    configure(edges);
    repeat (TAKE_MARGIN + 1) @(posedge ring_clk);
    wait_output_done();

    // Half rate beside quarter rate and culled blocks, colour step between rows
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    send_frame(newest_number, STYLE_FLAT_ROWS, 3, 6);
    wait_frame_opened(2);
    send_frame(newest_number, STYLE_FLAT_ROWS, 3, 6);
    wait_output_done();
    check_status();
  endtask

  // Wide screen: a short last pass, a long culled tail and splats past the right edge
  task automatic test_edges();
    frame_config_t wide;
    word_t words[$];
    word_t edge_splats[$];
    bin_t schedule[$];
    int pass;
    watchdog_limit = 50000;
    wide = make_config(64, 2, 724, -2048, 2042, 2050, 2056, {10'd90, 10'd400, 10'd250}, 4095);
    frame_bins(wide, schedule);
    if (schedule.size() % 8 != 3) begin
      fail("the wide screen should end with a pass of three schedule");
    end
    bring_up(wide);
    edge_splats.push_back(make_splat(1030 * 16, -8 * 16 + 5, 80, 3, 90, 200, {10'd1000, 10'd10, 10'd10}, 60));
    edge_splats.push_back(make_splat(1100 * 16 + 7, -12 * 16, 40, -2, 60, 180, {10'd10, 10'd1000, 10'd10}, 120));
    edge_splats.push_back(make_splat(2047 * 16 + 15, -8 * 16, 16, 0, 16, 255, {10'd10, 10'd10, 10'd1000}, 255));

    // Insert the splats past the edge into every pass that they overlap
    make_frame(newest_number, wide, STYLE_RANDOM, 2, 6, words);
    pass = 0;
    for (int index = 1; index < words.size(); index++) begin
      if (words[index][127:126] == KIND_PASS_END) begin
        foreach (edge_splats[splat]) begin
          if (pass_overlaps(schedule, pass, edge_splats[splat])) begin
            words.insert(index, edge_splats[splat]);
            index++;
          end
        end
        pass++;
      end
    end
    queue_words(words);
    wait_output_done();
    check_status();
  endtask

  // Both resets at minimum length, no ring traffic, then a commit and a frame
  task automatic power_on_quiet(input frame_config_t settings);
    logic [15:0] value;
    word_t words[$];
    fork
      power_on(16, 8);
      begin
        make_frame(8'd1, settings, STYLE_RANDOM, 1, 6, words);
        wait (rst_n === 1'b1);
        @(negedge clk);
        queue_words(words);
      end
    join
    $display("[cycle %0d] resets released, waiting with no ring traffic", cycle);
    repeat (60) @(posedge ring_clk);
    if (words_accepted != 0) begin
      fail("a splat word was accepted before any commit");
    end

    // Registers read their reset values
    for (int address = 0; address < register_count; address++) begin
      ring_read(address, value);
    end
    ring_read(REG_COMMIT, value);
    if (value !== 16'd0) begin
      fail($sformatf("commit register reads %h after the reset", value));
    end
    ring_read(REG_STATUS, value);
    if (value !== 16'd0) begin
      fail($sformatf("status reads %h before any commit", value));
    end
    ring_read(8'h0D, value);
    ring_read(8'hFF, value);

    // Packets for other nodes, done packets and writes to read-only addresses
    ring_transfer(make_header(1'b0, 1'b1, 3, REG_GAZE_X), 16'h0555, value);
    ring_transfer(make_header(1'b0, 1'b0, 63, REG_BLOCKS_X), 16'hBEEF, value);
    ring_transfer(make_header(1'b1, 1'b1, 0, REG_GAZE_Y), 16'h0666, value);
    ring_transfer(make_header(1'b1, 1'b0, 5, REG_R_FULL), 16'h1234, value);
    ring_write(REG_STATUS, 16'hFFFF);
    ring_write(8'h40, 16'hFFFF);
    ring_write(REG_BLOCKS_X, 16'd0);
    ring_write(REG_BLOCKS_Y, 16'd200);
    ring_write(REG_BLOCKS_X, 16'd65);
    ring_write(REG_BLOCKS_Y, 16'd0);
    for (int address = 0; address < register_count + 3; address++) begin
      ring_read(address, value);
    end

    configure(settings);
    wait_output_done();
    check_status();
  endtask

  // Resets of each domain alone and together, around traffic and transfers
  // Drive one ring word by hand, taken at the next rising edge
  task automatic ring_drive(input bit valid, input logic [15:0] word);
    ring_in_valid = valid;
    ring_in_data = valid ? word : 16'(random_word());
    @(negedge ring_clk);
  endtask

  // Ring reset alone amid back-to-back packets
  // The pin falls right before the edge that takes a header or a data word, and rises so that
  // a header falls in cycle 0 and its data word in cycle 1. Every packet must leave whole or not
  // at all, and the straddling packet, whose data word looks like a write header, writes nothing.
  task automatic check_ring_reset_framing();
    logic [15:0] passing;
    logic [15:0] value;
    logic [15:0] threshold;
    logic [15:0] red;
    passing = make_header(1'b0, 1'b0, 5, REG_STATUS);
    for (int phase = 0; phase < 4; phase++) begin
      wait_ring_idle();
      repeat (4) @(negedge ring_clk);
      ring_manual = 1'b1;

      // Packets for other nodes; the pin falls before a header or a data word
      for (int word_index = 0; word_index < 8 + phase % 2; word_index++) begin
        ring_drive(1'b1, (word_index % 2 == 0) ? passing : 16'(random_word()));
      end
      ring_rst_n = 1'b0;
      ring_low = 1'b1;
      ring_fall_edge = ring_cycle + 1;
      tracker_ring_reset();
      for (int word_index = phase % 2; word_index < 6; word_index++) begin
        ring_drive(1'b1, (word_index % 2 == 0) ? passing : 16'(random_word()));
      end
      ring_drive(1'b0, '0);
      repeat (8 + phase) @(negedge ring_clk);

      // Release; the first header falls in cycle 0
      ring_rst_n = 1'b1;
      ring_low = 1'b0;
      ring_rise_edge = ring_cycle + 1;
      threshold = 16'(random_range(0, 4095));
      red = 16'(random_range(0, 1023));
      ring_drive(1'b0, '0);
      ring_drive(1'b1, make_header(1'b0, 1'b1, 0, REG_R_HALF));
      ring_drive(1'b1, make_header(1'b0, 1'b1, 0, REG_GAZE_X));
      ring_drive(1'b1, make_header(1'b0, 1'b1, 0, REG_EDGE_THRESHOLD));
      ring_drive(1'b1, threshold);
      ring_drive(1'b1, make_header(1'b0, 1'b1, 0, REG_BG_RED));
      ring_drive(1'b1, red);
      ring_drive(1'b0, '0);
      repeat (6) @(negedge ring_clk);
      ring_manual = 1'b0;
      write_register(staging, REG_EDGE_THRESHOLD, threshold);
      write_register(staging, REG_BG_RED, red);

      // Read back what the packets after the straddling one wrote, and what it must not have
      for (int address = REG_BLOCKS_X; address <= REG_EDGE_THRESHOLD; address++) begin
        ring_read(address, value);
        if (value !== read_register(staging, address)) begin
          fail($sformatf("register %0d reads %h after a ring reset amid packets, expected %h",
                         address, value, read_register(staging, address)));
        end
      end
      $display("[cycle %0d] ring reset amid packets, phase %0d: packets whole, registers as written", cycle, phase);
    end
  endtask

  task automatic test_resets();
    frame_config_t base;
    logic [15:0] value;
    logic [7:0] number;
    int opened;
    frame_config_t small_a;
    frame_config_t small_b;
    watchdog_limit = 60000;
    base = make_config(2, 2, 10, -4, 20, 45, 80, {10'd120, 10'd340, 10'd560}, 4095);
    small_a = make_config(1, 1, 0, 0, 256, 512, 1024, {10'd0, 10'd0, 10'd0}, 4095);
    small_b = make_config(1, 1, 300, 0, 256, 512, 1024, {10'd0, 10'd0, 10'd700}, 4095);
    power_on_quiet(base);

    // Core reset alone in the middle of a frame
    valid_gap_percent = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    opened = frames_opened;
    send_frame(newest_number, STYLE_RANDOM, 4, 8);
    send_frame(newest_number, STYLE_RANDOM, 4, 8);
    wait_frame_opened(opened + 1);
    repeat (random_range(50, 400)) @(negedge clk);
    core_reset(20);
    send_frame(1, STYLE_RANDOM, 2, 6);
    wait_output_done();
    check_status();

    // Core reset alone at minimum length, at a random point
    opened = frames_opened;
    send_frame(newest_number, STYLE_RANDOM, 4, 8);
    wait_frame_opened(opened);
    repeat (random_range(10, 600)) @(negedge clk);
    core_reset(16);
    send_frame(1, STYLE_RANDOM, 2, 6);
    wait_output_done();
    check_status();

    // Ring reset alone in mid-traffic: nothing forwarded, the core keeps its configuration
    number = newest_number;
    send_frame(number, STYLE_RANDOM, 4, 10);
    send_frame(number, STYLE_RANDOM, 4, 10);
    repeat (200) @(negedge clk);
    wait_ring_idle();
    ring_gap_percent = 0;
    fork
      ring_reset(12);
      begin
        repeat (3) @(posedge ring_clk);
        ring_send_in_reset = 1'b1;
        ring_write(REG_GAZE_X, 16'h0123);
        ring_send_in_reset = 1'b0;
      end
    join
    for (int offset = 1; offset <= reset_edges; offset++) begin
      wait_ring_cycle_after_reset(offset);
      ring_write(REG_EDGE_THRESHOLD, 16'(100 * offset));
      ring_read(REG_EDGE_THRESHOLD, value);
      if (value !== 16'(100 * offset)) begin
        fail($sformatf("write in ring cycle %0d after the ring reset was lost", offset));
      end
      ring_read(REG_COMMIT, value);
      if (value[0] !== 1'b0) begin
        fail("the committed copy is still valid after the ring reset");
      end
      ring_read(REG_GAZE_X, value);
      if (offset < reset_edges) begin
        wait_ring_idle();
        ring_reset(8);
      end
    end
    send_frame(number, STYLE_RANDOM, 2, 6);
    wait_output_done();
    check_status();
    if (newest_number != number) begin
      fail("the ring reset changed the core's configuration");
    end

    // Both resets together at minimum length
    ring_gap_percent = 30;
    wait_ring_idle();
    both_resets(16, 8);
    repeat (30) @(posedge ring_clk);
    configure(base);
    send_frame(1, STYLE_RANDOM, 2, 6);
    wait_output_done();
    check_status();

    // Ring reset from before a frame start's transfer to after its end, in steps
    // of eight cycles; the next frame names the number that the status reports
    ready_mode = READY_ALWAYS;
    valid_gap_percent = 0;
    for (int sweep = 0; sweep < transfer_ring_offsets; sweep++) begin
      word_t words[$];
      int offset;
      offset = -20 + 8 * sweep;
      wait_output_done();
      configure((sweep % 2 == 0) ? small_b : small_a);
      repeat (TAKE_MARGIN + 1) @(posedge ring_clk);
      make_frame(newest_number, number_settings[newest_number], STYLE_RANDOM, 0, 2, words);
      fork
        begin
          repeat ((offset < 0) ? -offset : 0) @(negedge clk);
          queue_words(words);
        end
        begin
          repeat ((offset > 0) ? offset : 0) @(negedge clk);
          ring_reset(8);
        end
      join
      repeat (STATUS_SETTLE) @(posedge ring_clk);
      read_status(value);
      $display("[cycle %0d] ring reset %0d cycles after a frame start: configuration %0d", cycle, offset, value[15:8]);
    end
    send_frame(newest_number, STYLE_RANDOM, 0, 2);
    wait_output_done();
    check_status();

    // Core reset in steps of eight cycles through a configuration transfer
    for (int sweep = 0; sweep < transfer_core_offsets; sweep++) begin
      int offset;
      offset = 8 * sweep;
      wait_output_done();
      configure((sweep % 2 == 0) ? small_a : small_b);
      repeat (TAKE_MARGIN + 1) @(posedge ring_clk);
      opened = frames_opened;
      send_frame(newest_number, STYLE_RANDOM, 0, 2);
      wait_frame_opened(opened);
      repeat (offset) @(negedge clk);
      core_reset(16);
      $display("[cycle %0d] core reset %0d cycles into a transfer", cycle, offset);
      send_frame(1, STYLE_RANDOM, 0, 2);
      wait_words_sent();
    end
    wait_output_done();
    check_status();

    // Ring reset alone amid back-to-back packets, at both of its ends
    check_ring_reset_framing();
  endtask

  // Words out of sequence and a frame start naming an unknown configuration
  task automatic test_errors();
    frame_config_t base;
    frame_config_t culled;
    word_t words[$];
    watchdog_limit = 40000;
    base = make_config(2, 1, 12, -4, 16, 30, 50, {10'd600, 10'd100, 10'd50}, 1200);
    culled = make_config(2, 1, 0, 0, 0, 0, 0, {10'd77, 10'd88, 10'd99}, 4095);
    bring_up(base);
    ready_mode = READY_ALWAYS;

    // Stray words with no frame open
    splat_queue.push_back(make_splat(0, 0, 256, 0, 256, 100, random_colour(), 10));
    splat_queue.push_back(control_word(KIND_PASS_END, 8'd0));
    splat_queue.push_back(control_word(KIND_FRAME_END, 8'd0));
    send_frame(newest_number, STYLE_RANDOM, 1, 4);
    wait_output_done();
    check_status();

    // A frame with no pass
    configure(culled);
    check_commit_register();
    repeat (TAKE_MARGIN + 1) @(posedge ring_clk);
    send_frame(newest_number, STYLE_RANDOM, 1, 4);
    wait_words_sent();
    send_frame(newest_number, STYLE_RANDOM, 1, 4);
    wait_output_done();
    check_status();

    // A splat after the end of an empty schedule; the flag outlives a ring reset
    splat_queue.push_back(control_word(KIND_FRAME_START, newest_number));
    splat_queue.push_back(make_splat(0, 0, 256, 0, 256, 100, random_colour(), 10));
    splat_queue.push_back(control_word(KIND_FRAME_END, 8'd0));
    wait_output_done();
    check_status();
    wait_ring_idle();
    ring_reset(8);
    check_status();
    core_reset(16);
    check_status();

    // An early frame end
    configure(base);
    repeat (TAKE_MARGIN + 1) @(posedge ring_clk);
    send_frame(newest_number, STYLE_RANDOM, 1, 1);
    wait_words_sent();
    repeat (TAKE_MARGIN + 8) @(posedge ring_clk);
    make_frame(newest_number, number_settings[newest_number], STYLE_RANDOM, 2, 5, words);
    begin
      int cut;
      cut = 1;
      while (words[cut][127:126] != KIND_PASS_END) begin
        cut++;
      end
      words = words[0:cut];
    end
    words.push_back(control_word(KIND_FRAME_END, 8'd0));
    queue_words(words);
    wait_output_done();
    check_status();
    core_reset(16);

    // Pass ends and splats after the schedule has ended
    make_frame(newest_number, number_settings[newest_number], STYLE_RANDOM, 1, 3, words);
    void'(words.pop_back());
    words.push_back(make_splat(0, 0, 256, 0, 256, 200, random_colour(), 40));
    words.push_back(control_word(KIND_PASS_END, 8'd0));
    words.push_back(control_word(KIND_FRAME_END, 8'd0));
    queue_words(words);
    wait_output_done();
    check_status();
    core_reset(16);

    // A frame start while a frame is open
    make_frame(newest_number, number_settings[newest_number], STYLE_RANDOM, 2, 4, words);
    void'(words.pop_back());
    void'(words.pop_back());
    void'(words.pop_back());
    queue_words(words);
    send_frame(newest_number, STYLE_RANDOM, 1, 3);
    wait_output_done();
    check_status();
    core_reset(16);

    // A frame start naming a configuration that the core does not hold
    configure(culled);
    repeat (TAKE_MARGIN + 1) @(posedge ring_clk);
    send_frame(newest_number, STYLE_RANDOM, 1, 3);
    wait_words_sent();
    repeat (TAKE_MARGIN + 8) @(posedge ring_clk);
    make_frame(newest_number + 8'd5, number_settings[newest_number], STYLE_RANDOM, 1, 3, words);
    queue_words(words);
    make_frame(newest_number - 8'd1, number_settings[newest_number - 8'd1], STYLE_RANDOM, 1, 3, words);
    queue_words(words);
    wait_output_done();
    check_status();
  endtask

  // Tile streams: entry sets, fills and forwarding in chosen tiles
  function automatic word_t entry_splat(input bin_t bin, input int entry, input int opacity);
    return make_splat(int'(bin.x0) + 16 * bin.step * (entry % 8), int'(bin.y0) + 16 * bin.step * (entry / 8), 0, 0, 0,
                      opacity, random_colour(), 0);
  endfunction

  // Cover the whole bin, and the edge rows of the bins above and below
  function automatic word_t whole_bin_splat(input bin_t bin);
    return make_splat(int'(bin.x0) + 56, int'(bin.y0) + 24, conic_term(random_range(120, 400)), random_range(-8, 8),
                      conic_term(random_range(120, 400)), random_range(8, 100), random_colour(), 4);
  endfunction

  // Cover the top two rows from above, or the bottom two from below
  function automatic word_t rows_splat(input bin_t bin, input bit top);
    return make_splat(int'(bin.x0) + 56, int'(bin.y0) + (top ? -40 : 88), conic_term(random_range(120, 400)), random_range(-8, 8),
                      conic_term(random_range(120, 400)), random_range(8, 100), random_colour(), 4);
  endfunction

  function automatic void retire_except(input bin_t bin, input logic [31:0] kept, inout word_t words[$]);
    for (int entry = 0; entry < 32; entry++) begin
      if (!kept[entry]) begin
        words.push_back(entry_splat(bin, entry, 255));
        words.push_back(entry_splat(bin, entry, 255));
      end
    end
  endfunction

  task automatic test_tiles();
    frame_config_t full;
    frame_config_t half;
    bin_t schedule[$];
    word_t words[$];
    logic [31:0] kept;
    int cases[10][2];
    int order[32];
    int first_log;
    int strays;
    int busy;
    int neighbour;
    longint span;
    watchdog_limit = 30000;
    full = make_config(5, 1, 0, 0, 4095, 4095, 4095, random_colour(), 4095);
    half = make_config(2, 1, 0, 0, 0, 4095, 4095, random_colour(), 4095);
    bring_up(full);
    configure(half);
    repeat (TAKE_MARGIN + 1) @(posedge ring_clk);
    ready_mode = READY_ALWAYS;
    valid_gap_percent = 0;

    // Full rate, ten passes
    // Tile 2 keeps entry 15 and a run from 16 up, which tests the prefix
    // counts of the lanes' first entries. Tile 5 loses its entries one by one,
    // and splats over all rows or two of them fill from one another. Tile 7
    // takes 2 x 2 splats, each followed by a one-entry splat on its last entry,
    // which lane 0 takes from lane 3 in the next cycle.
    cases = '{'{18, 2}, '{19, 3}, '{20, 3}, '{24, 1}, '{25, 1}, '{29, 1}, '{29, 2}, '{30, 1}, '{30, 3}, '{21, 2}};
    frame_bins(full, schedule);
    words = {};
    words.push_back(control_word(KIND_FRAME_START, newest_number));
    for (int pass = 0; pass < 10; pass++) begin
      bin_t bin;

      // Retire tile 2's entries outside its case
      bin = schedule[8 * pass + 2];
      kept = 32'h0000_8000;
      for (int entry = cases[pass][0] - cases[pass][1] + 1; entry <= cases[pass][0] + 1; entry++) begin
        kept[entry] = 1'b1;
      end
      retire_except(bin, kept, words);

      // Retire tile 5's entries down to sixteen, then one by one
      bin = schedule[8 * pass + 5];
      foreach (order[index]) begin
        order[index] = index;
      end
      foreach (order[index]) begin
        int other;
        int swap;
        other = random_range(index, 31);
        swap = order[index];
        order[index] = order[other];
        order[other] = swap;
      end
      for (int index = 0; index < 29; index++) begin
        words.push_back(entry_splat(bin, order[index], 255));
        words.push_back(entry_splat(bin, order[index], 255));
        if (index >= 16) begin
          words.push_back(rows_splat(bin, 1'b0));
          words.push_back(whole_bin_splat(bin));
          words.push_back(rows_splat(bin, 1'b1));
          words.push_back(whole_bin_splat(bin));
        end
      end

      // Squares and their last entries
      bin = schedule[8 * pass + 7];
      for (int group = 0; group < 3; group++) begin
        words.push_back(whole_bin_splat(bin));
        for (int pair = 0; pair < 4; pair++) begin
          int column;
          int row;
          column = random_range(0, 6);
          row = random_range(0, 2);
          words.push_back(make_splat(int'(bin.x0) + 16 * column + 8, int'(bin.y0) + 16 * row + 8,
                                     conic_term(random_range(16, 64)), 0, conic_term(random_range(16, 64)),
                                     random_range(40, 200), random_colour(), 1));
          words.push_back(entry_splat(bin, 8 * (row + 1) + column + 1, random_range(40, 200)));
        end
      end

      // Whole-bin splats over tile 2's case
      for (int index = 0; index < 4; index++) begin
        words.push_back(whole_bin_splat(schedule[8 * pass + 2]));
      end
      words.push_back(control_word(KIND_PASS_END, 8'(random_word())));
    end
    words.push_back(control_word(KIND_FRAME_END, 8'(random_word())));
    queue_words(words);
    wait_output_done();
    $display("[cycle %0d] tiles: entry sets in tiles 2 and 5, forwarding from lane 3 to lane 0 in tile 7", cycle);

    // Half rate: the feeder's overlap test
    // Eight whole-bin splats fill tile 1's FIFO. One-entry splats on the first
    // columns of the bin to its right follow, which no other tile needs, so
    // the input takes them as fast as that tile packs them.
    frame_bins(half, schedule);
    busy = 1;
    neighbour = -1;
    foreach (schedule[index]) begin
      if (schedule[index].y0 == schedule[busy].y0 && schedule[index].x0 == schedule[busy].x0 + 16'sd256) begin
        neighbour = index;
      end
    end
    if (schedule.size() != 8 || neighbour < 0) begin
      fail("tiles case: the half-rate screen has no bin beside tile 1");
    end
    words = {};
    words.push_back(control_word(KIND_FRAME_START, newest_number));
    for (int index = 0; index < 8; index++) begin
      words.push_back(make_splat(int'(schedule[busy].x0) + 112, int'(schedule[busy].y0) - 16, conic_term(random_range(200, 600)), 0,
                                 conic_term(random_range(200, 600)), random_range(20, 120), random_colour(), 7));
    end
    strays = 16;
    for (int index = 0; index < strays; index++) begin
      words.push_back(entry_splat(schedule[neighbour], 8 * (index % 4) + index / 4, random_range(20, 120)));
    end
    for (int index = 1; index < words.size(); index++) begin
      for (int bin = 0; bin < 8; bin++) begin
        int covered;
        covered = 0;
        for (int entry = 0; entry < 32; entry++) begin
          covered += int'(covers(schedule[bin].x0, schedule[bin].y0, schedule[bin].step, words[index], entry));
        end
        if (covered != ((index <= 8) ? ((bin == busy) ? 32 : 0) : ((bin == neighbour) ? 1 : 0))) begin
          fail($sformatf("tiles case: word %0d covers %0d entries of bin %0d", index, covered, bin));
        end
      end
    end
    words.push_back(control_word(KIND_PASS_END, 8'(random_word())));
    words.push_back(control_word(KIND_FRAME_END, 8'(random_word())));
    first_log = splat_log_cycle.size();
    queue_words(words);
    wait_output_done();

    // Each one-entry splat takes at most two packer cycles; allow 16 cycles of pipeline
    span = splat_log_cycle[first_log + 8 + strays - 1] - splat_log_cycle[first_log + 8];
    $display("[cycle %0d] tiles: %0d one-entry splats beside a full FIFO taken in %0d cycles", cycle, strays, span);
    if (span > 2 * strays + 16) begin
      fail($sformatf("%0d one-entry splats for one tile took %0d cycles while a tile that they miss was busy", strays, span));
    end
    check_status();
  endtask

  // Fills from sparse entry sets
  // Each tile keeps a few entries of its bin, then takes whole-bin splats, each
  // followed by a small square. A whole-bin splat that issues for two cycles or
  // more and leaves lanes free in its last cycle lets the square fill them from
  // the kept entries, so the lanes' prefix counts see sparse sets that straddle
  // their blocks. Tile 5 starts with entries 0 to 3, 14, 20, 21, 30 and 31: the
  // whole-bin splat leaves 31 alone in its last cycle, the square over columns
  // 4 to 6 and rows 1 to 3 puts 14, 20 and 21 in lanes 1 to 3, and 30 waits.
  function automatic word_t square_splat(input bin_t bin, input int entry, input int radius);
    int opacity;
    rgb10_t colour;
    opacity = random_range(120, 230);
    colour = random_colour();
    return make_splat(int'(bin.x0) + 16 * bin.step * (entry % 8), int'(bin.y0) + 16 * bin.step * (entry / 8), 0, 0, 0,
                      opacity, colour, radius);
  endfunction

  task automatic test_fills();
    frame_config_t full;
    bin_t schedule[$];
    word_t words[$];
    logic [31:0] kept[8];
    int size;
    watchdog_limit = 30000;
    full = make_config(5, 1, 0, 0, 4095, 4095, 4095, random_colour(), 4095);
    bring_up(full);
    ready_mode = READY_ALWAYS;
    valid_gap_percent = 0;
    frame_bins(full, schedule);
    words = {};
    words.push_back(control_word(KIND_FRAME_START, newest_number));
    for (int pass = 0; pass < 4; pass++) begin
      // Retire all but the kept entries, tile by tile
      for (int tile = 0; tile < 8; tile++) begin
        if (pass == 0 && tile == 5) begin
          kept[tile] = 32'hC030_400F;
        end else begin
          size = random_range(5, 11);
          kept[tile] = '0;
          while ($countones(kept[tile]) < size) begin
            kept[tile][random_range(0, 31)] = 1'b1;
          end
        end
        retire_except(schedule[8 * pass + tile], kept[tile], words);
      end

      // Pair whole-bin splats with squares
      // Tile 5's first pair leads, so that no splat of a neighbour's fills its lanes first.
      if (pass == 0) begin
        words.push_back(whole_bin_splat(schedule[5]));
        words.push_back(square_splat(schedule[5], 21, 1));
      end
      for (int tile = 0; tile < 8; tile++) begin
        bin_t bin;
        bin = schedule[8 * pass + tile];
        for (int pair = 0; pair < 6; pair++) begin
          int entry;
          int radius;
          words.push_back(whole_bin_splat(bin));
          entry = random_range(0, 31);
          radius = random_range(1, 2);
          words.push_back(square_splat(bin, entry, radius));
        end
      end
      words.push_back(control_word(KIND_PASS_END, 8'(random_word())));
    end
    for (int pass = 4; pass < 10; pass++) begin
      words.push_back(control_word(KIND_PASS_END, 8'(random_word())));
    end
    words.push_back(control_word(KIND_FRAME_END, 8'(random_word())));
    queue_words(words);
    wait_output_done();
    $display("[cycle %0d] fills: sparse entry sets in every tile for four passes", cycle);
    check_status();
  endtask

  // Block ends: held beats, culled blocks beside every rate, core resets in mid-block
  // The first screen puts single culled blocks between blocks of every rate, the
  // second puts runs of two between them, and the third closes its frame on a full block.
  task automatic test_block_last();
    frame_config_t singles;
    frame_config_t runs;
    frame_config_t pair;
    int frame;
    longint start;
    longint cut;
    watchdog_limit = 40000;
    singles = make_config(2, 6, -32, -4, 18, 24, 36, random_colour(), 4095);
    runs = make_config(3, 3, -104, 28, 76, 80, 86, random_colour(), 600);
    pair = make_config(2, 1, 16, 0, 8, 40, 60, random_colour(), 4095);
    if (rate_text(singles) != "CC QC FC HC QC CC" || rate_text(runs) != "QCC HCC FCC" || rate_text(pair) != "HF") begin
      fail($sformatf("block_last: rates %s, %s and %s are not the planned screens",
                     rate_text(singles), rate_text(runs), rate_text(pair)));
    end
    bring_up(singles);
    configure(runs);
    repeat (TAKE_MARGIN + 1) @(posedge ring_clk);

    // Hold every block's last beat, the first for 400 cycles
    $display("[cycle %0d] block_last: single culled blocks, rates %s, every block end held", cycle, rate_text(singles));
    ready_mode = READY_HOLD;
    hold_next = 400;
    frame = frames_opened;
    send_frame(newest_number, STYLE_RANDOM, 2, 6);
    wait_frame_opened(frame);
    wait_words_sent();
    repeat (30) @(posedge ring_clk);
    configure(pair);
    repeat (TAKE_MARGIN + 1) @(posedge ring_clk);

    // Culled runs, with random ready once the held frame has left
    // The next frame's first beat must open a block, which shows that the last held beat left once.
    send_frame(newest_number, STYLE_RANDOM, 2, 6);
    while (frames_checked <= frame) begin
      @(negedge clk);
    end
    start = beats_taken;
    while (beats_taken == start) begin
      @(negedge clk);
    end
    $display("[cycle %0d] block_last: %0d block ends held, each taken once", cycle, holds_done);
    if (holds_done != int'(singles.blocks_x) * int'(singles.blocks_y)) begin
      fail($sformatf("block_last: %0d block ends were held, one for each of %0d blocks", holds_done,
                     int'(singles.blocks_x) * int'(singles.blocks_y)));
    end
    $display("[cycle %0d] block_last: culled runs, rates %s, random ready", cycle, rate_text(runs));
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_output_done();

    // Core reset in the middle of the second block
    ready_mode = READY_ALWAYS;
    start = beats_taken;
    cut = random_range(20, 230);
    send_frame(newest_number, STYLE_RANDOM, 1, 4);
    while (beats_taken < start + 256 + cut) begin
      @(negedge clk);
    end
    $display("[cycle %0d] block_last: core reset after beat %0d of block 1, rates %s", cycle, block_beat, rate_text(pair));
    core_reset(16);

    // Core reset while a block's last beat waits at the port
    ready_mode = READY_HOLD;
    hold_next = 300;
    send_frame(1, STYLE_RANDOM, 1, 4);
    while (!(hold_active && hold_cycles >= 60)) begin
      @(negedge clk);
    end
    $display("[cycle %0d] block_last: core reset while a block end is held, flags %b", cycle, pix_out_data[63:60]);
    core_reset(16);
    ready_mode = READY_ALWAYS;
    send_frame(1, STYLE_RANDOM, 1, 4);
    wait_output_done();
    check_status();
  endtask

  // Watchdog and main sequence
  initial begin
    forever begin
      @(posedge clk);
      if (cycle > watchdog_limit) begin
        fail($sformatf("watchdog: the run exceeded %0d cycles", watchdog_limit));
      end
      if (cycle - last_progress > STALL_LIMIT
          && (expected_beats.size() > 0 || (rst_n && !core_waiting && (splat_queue.size() > 0 || splat_in_valid)))) begin
        fail($sformatf("no pixel beat or splat word moved for %0d cycles, %0d beats and %0d words outstanding",
                       STALL_LIMIT, expected_beats.size(), splat_queue.size()));
      end
    end
  end

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    splat_in_valid = 1'b0;
    splat_in_data = '0;
    pix_out_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    staging = reset_config();
    committed_settings = reset_config();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'd2654435761 + 32'd12345;
    if (random_state == 0) begin
      random_state = 32'd1;
    end
    $display("sajama_fsc_tb: test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "config": test_config();
      "rates": test_rates();
      "edges": test_edges();
      "resets": test_resets();
      "errors": test_errors();
      "tiles": test_tiles();
      "fills": test_fills();
      "block_last": test_block_last();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Nothing may follow the last expected beat
    repeat (300) @(negedge clk);
    if (received_beats.size() > 0) begin
      fail($sformatf("%0d pixel beats arrived beyond the expected frames", received_beats.size()));
    end
    if (expected_beats.size() > 0) begin
      fail($sformatf("%0d expected pixel beats never arrived", expected_beats.size()));
    end
    $display("%0d frames, %0d beats, %0d splat words, %0d ring packets, %0d commits checked in %0d cycles",
             frames_checked, beats_checked, words_accepted, ring_packets, commits_made, cycle);
    $display("bit 63 checked on %0d beats, high on %0d block ends: %0d full, %0d half, %0d quarter, %0d culled",
             beats_checked, block_ends[1] + block_ends[2] + block_ends[4] + block_ends[0],
             block_ends[1], block_ends[2], block_ends[4], block_ends[0]);
    $display("BENCH PASS");
    $finish;
  end

endmodule
