// Blend tile testbench
module blend_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import fsc_pkg::*;
  import fsc_blend_model::*;

  localparam int BIN_ENTRIES = 32;
  localparam int RUN_CYCLE_LIMIT = 400000;
  localparam int STALL_LIMIT = 20000;

  typedef struct {
    word_t word;
    int serial;
    string label;
  } feed_item_t;

  typedef struct {
    rgb10_t result[BIN_ENTRIES];
    entry_t state[BIN_ENTRIES];
    string label;
    int pass;
  } bin_t;

  // Generate the clock
  real period_ns = 0.7407;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Connect the tile
  logic rst_n = 1'b0;
  logic feed_valid = 1'b0;
  logic [127:0] feed_data = '0;
  logic feed_credit;
  logic drain_valid;
  logic [31:0] drain_data;
  logic drain_credit = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  blend_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .feed_valid(feed_valid),
    .feed_data(feed_data),
    .feed_credit(feed_credit),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .drain_credit(drain_credit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Track links and bins
  string test_name = "workload";
  longint cycle = 0;
  longint last_progress = 0;
  int reset_cycles_left = 10;
  feed_item_t send_queue[$];
  word_t release_words[$];
  int in_flight[$];
  longint pop_cycle[int];
  longint sent_cycle[int];
  longint bin_start_cycle[int];
  int next_serial = 0;
  int feed_credits = FEED_CREDITS;
  int tile_drain_credits = DRAIN_CREDITS;
  longint credit_due[$];
  longint credit_returned[$];
  bin_t expected[$];
  int beat_count = 0;
  int bins_checked = 0;
  int passes_sent = 0;
  int words_sent = 0;

  // Shape the traffic
  int feed_gap_percent = 0;
  int credit_delay_low = 1;
  int credit_delay_high = 1;
  bit drain_hold = 1'b0;

  // Follow the tile's pass
  bit pass_open = 1'b0;
  logic signed [15:0] pass_x0;
  logic signed [15:0] pass_y0;
  int pass_step;
  rgb10_t pass_background;
  word_t pass_splats[$];
  string label = "";
  string pass_label = "";

  // Draw random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Link timing draws from a stream of its own, so that the traffic does not depend on the tile's timing.
  longint unsigned link_state = 64'hD6E8_FEB8_6659_FD93;

  function automatic int link_pick(input int low, input int high);
    link_state ^= link_state << 13;
    link_state ^= link_state >> 7;
    link_state ^= link_state << 17;
    return low + int'(link_state[47:16] % (high - low + 1));
  endfunction

  // Favour the channel extremes
  function automatic int random_channel();
    case (pick(0, 15))
      0: return 0;
      1: return 1023;
      default: return pick(0, 1023);
    endcase
  endfunction

  function automatic rgb10_t random_colour();
    rgb10_t colour;
    colour[9:0] = 10'(random_channel());
    colour[19:10] = 10'(random_channel());
    colour[29:20] = 10'(random_channel());
    return colour;
  endfunction

  function automatic string colour_text(input rgb10_t value);
    return $sformatf("(%0d %0d %0d)", value[9:0], value[19:10], value[29:20]);
  endfunction

  // Stop on a failure
  task automatic fail(input string message);
    $display("[%0d] BENCH FAIL: %s: %s", cycle, test_name, message);
    $error("%s", message);
    $finish;
  endtask

  // Build feed words
  function automatic int step_of(input int rate);
    return (rate == 0) ? 1 : (rate == 1) ? 2 : 4;
  endfunction

  function automatic int rate_of(input int step);
    return (step == 1) ? 0 : (step == 2) ? 1 : 2;
  endfunction

  function automatic word_t pass_start_word(input int x0, input int y0, input int step, input rgb10_t background);
    word_t word;
    word = '0;
    word[15:0] = 16'(x0);
    word[31:16] = 16'(y0);
    word[33:32] = 2'(rate_of(step));
    word[63:34] = background;
    word[127:126] = 2'd3;
    return word;
  endfunction

  function automatic word_t pass_end_word();
    word_t word;
    word = '0;
    word[127:126] = 2'd1;
    return word;
  endfunction

  function automatic word_t splat_word(input int cx, input int cy, input int a, input int b, input int c, input int opacity, input rgb10_t colour, input int radius);
    word_t word;
    word = '0;
    word[15:0] = 16'(cx);
    word[31:16] = 16'(cy);
    word[47:32] = 16'(a);
    word[63:48] = 16'(b);
    word[79:64] = 16'(c);
    word[87:80] = 8'(opacity);
    word[117:88] = colour;
    word[125:118] = 8'(radius);
    return word;
  endfunction

  // Each draw is a statement of its own, so that every simulator makes the same traffic from a seed.
  function automatic word_t paint(input word_t splat, input int opacity_low, input int opacity_high);
    word_t painted;
    painted = splat;
    painted[87:80] = 8'(pick(opacity_low, opacity_high));
    painted[117:88] = random_colour();
    return painted;
  endfunction

  function automatic word_t place(input int x0, input int y0, input int step, input int entry, input int spread, input int a, input int b, input int c, input int radius);
    int cx;
    int cy;
    cx = x0 + 16 * step * (entry % 8) + pick(-spread, spread);
    cy = y0 + 16 * step * (entry / 8) + pick(-spread, spread);
    return splat_word(clamp16(cx), clamp16(cy), a, b, c, 0, '0, radius);
  endfunction

  function automatic int covered_count(input int x0, input int y0, input int step, input word_t splat);
    int count;
    count = 0;
    for (int entry = 0; entry < BIN_ENTRIES; entry++) begin
      count += int'(covers(16'(x0), 16'(y0), step, splat, entry));
    end
    return count;
  endfunction

  function automatic int clamp16(input longint value);
    return (value > 32767) ? 32767 : (value < -32768) ? -32768 : int'(value);
  endfunction

  // Place bins on the screen
  function automatic int random_origin_x(input int step);
    int pixel;
    pixel = 8 * step * pick(0, 2048 / (8 * step) - 1);
    return 16 * (pixel + step - 1 - 1024) + 8;
  endfunction

  function automatic int random_origin_y(input int step);
    int pixel;
    pixel = 4 * step * pick(0, 2048 / (4 * step) - 1);
    return 16 * (pixel + step - 1 - 1024) + 8;
  endfunction

  // Draw a Gaussian's conic
  function automatic void random_conic(input real sigma_low, input real sigma_high, output int a, output int b, output int c);
    real sigma_x;
    real sigma_y;
    real rho;
    sigma_x = sigma_low + (sigma_high - sigma_low) * pick(0, 1000) / 1000.0;
    sigma_y = sigma_low + (sigma_high - sigma_low) * pick(0, 1000) / 1000.0;
    rho = pick(-900, 900) / 1000.0;
    a = clamp16(longint'(4096.0 / (sigma_x * sigma_x)));
    c = clamp16(longint'(4096.0 / (sigma_y * sigma_y)));
    b = clamp16(longint'(rho * $sqrt(real'(a) * real'(c))));
  endfunction

  // Cover the whole bin
  function automatic word_t full_bin_splat(input int x0, input int y0, input int step, input int opacity_low, input int opacity_high);
    int a;
    int b;
    int c;
    int cx;
    int cy;
    int jitter;
    int radius;
    random_conic(1.0 * step, 6.0 * step, a, b, c);
    jitter = 16 * step;
    cx = x0 + 56 * step + pick(-jitter, jitter);
    cy = y0 + 24 * step + pick(-jitter, jitter);
    radius = (72 * step + 15) / 16 + pick(0, 3);
    return paint(splat_word(cx, cy, a, b, c, 0, '0, radius), opacity_low, opacity_high);
  endfunction

  // Cover exact samples on one axis
  function automatic bit find_centre(input int origin, input int spacing, input int count, input int reach, input int first, input int last, output int centre);
    int low;
    int high;
    for (int position = origin - 4 * spacing; position <= origin + (count + 4) * spacing; position += 4) begin
      low = -1;
      high = -1;
      for (int index = 0; index < count; index++) begin
        if (((origin + spacing * index - position) <= reach) && ((position - origin - spacing * index) <= reach)) begin
          if (low < 0) begin
            low = index;
          end
          high = index;
        end
      end
      if (low == first && high == last) begin
        centre = position;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Cover an exact rectangle of entries
  function automatic bit find_rectangle(input int x0, input int y0, input int step, input int column_low, input int column_high, input int row_low, input int row_high, output word_t splat);
    int cx;
    int cy;
    int a;
    int b;
    int c;
    for (int radius = 0; radius <= 8 * step; radius++) begin
      if (find_centre(x0, 16 * step, 8, 16 * radius, column_low, column_high, cx)
          && find_centre(y0, 16 * step, 4, 16 * radius, row_low, row_high, cy)) begin
        random_conic(0.5 * step, 4.0 * step, a, b, c);
        splat = splat_word(cx, cy, a, b, c, 0, '0, radius);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Draw an overlapping splat
  function automatic word_t random_splat(input int x0, input int y0, input int step);
    word_t splat;
    int choice;
    int a;
    int b;
    int c;
    int radius;
    int reach;
    int cx;
    int cy;
    int entry;
    forever begin
      choice = pick(0, 99);
      entry = pick(0, BIN_ENTRIES - 1);
      cx = x0 + 16 * step * (entry % 8);
      cy = y0 + 16 * step * (entry / 8);
      if (choice < 20) begin
        splat = full_bin_splat(x0, y0, step, 1, 255);
      end else if (choice < 50) begin
        radius = pick(0, 2 * step);
        random_conic(0.3 * step, 3.0 * step, a, b, c);
        splat = paint(place(x0, y0, step, entry, 16 * step, a, b, c, radius), 0, 255);
      end else if (choice < 65) begin
        radius = pick(1, 12 * step);
        random_conic(0.5 * step, 8.0 * step, a, b, c);
        splat = paint(place(x0, y0, step, entry, 16 * radius, a, b, c, radius), 0, 255);
      end else if (choice < 75) begin
        // Put an entry on the edge
        radius = pick(0, 255);
        random_conic(0.5 * step, 40.0 * step, a, b, c);
        cx += (pick(0, 1) == 0) ? 16 * radius : -16 * radius;
        cy += (pick(0, 1) == 0) ? pick(-16 * radius, 16 * radius) : ((pick(0, 1) == 0) ? 16 * radius : -16 * radius);
        splat = paint(splat_word(clamp16(cx), clamp16(cy), a, b, c, 0, '0, radius), 0, 255);
      end else if (choice < 85) begin
        radius = pick(0, 6 * step);
        a = pick(0, 3);
        c = pick(0, 3);
        splat = paint(place(x0, y0, step, entry, 8 * step, a, 0, c, radius), 250, 255);
      end else if (choice < 92) begin
        // Keep offsets large, alpha nonzero
        radius = pick(120, 255);
        reach = 16 * radius - pick(0, 16 * 8 * step);
        cx = x0 + 56 * step + ((pick(0, 1) == 0) ? reach : -reach);
        cy = y0 + 24 * step + pick(-reach, reach);
        a = pick(0, 2);
        b = pick(-1, 1);
        c = pick(0, 2);
        splat = paint(splat_word(clamp16(cx), clamp16(cy), a, b, c, 0, '0, radius), 0, 255);
      end else begin
        radius = pick(0, 255);
        reach = 16 * radius + 16 * 8 * step;
        a = pick(-32768, 32767);
        b = pick(-32768, 32767);
        c = pick(-32768, 32767);
        splat = paint(place(x0, y0, step, entry, reach, a, b, c, radius), 0, 255);
      end
      if (overlaps(16'(x0), 16'(y0), step, splat)) begin
        return splat;
      end
    end
  endfunction

  // Queue feed words
  function automatic int send(input word_t word);
    feed_item_t item;
    item.word = word;
    item.serial = next_serial;
    item.label = label;
    next_serial++;
    send_queue.push_back(item);
    return item.serial;
  endfunction

  function automatic void send_pass_start(input int x0, input int y0, input int step, input rgb10_t background);
    void'(send(pass_start_word(x0, y0, step, background)));
  endfunction

  function automatic int send_splat(input word_t splat);
    return send(splat);
  endfunction

  function automatic void send_pass_end();
    void'(send(pass_end_word()));
  endfunction

  // Expect a bin per pass
  function automatic void note_sent(input word_t word, input string word_label);
    bin_t bin;
    words_sent++;
    case (kind(word))
      3: begin
        pass_open = 1'b1;
        pass_label = word_label;
        pass_x0 = word[15:0];
        pass_y0 = word[31:16];
        pass_step = step_of(int'(word[33:32]));
        pass_background = word[63:34];
        pass_splats.delete();
      end
      0: begin
        if (pass_open) begin
          pass_splats.push_back(word);
        end
      end
      1: begin
        if (pass_open) begin
          blend_state(pass_x0, pass_y0, pass_step, pass_splats, bin.state);
          for (int entry = 0; entry < BIN_ENTRIES; entry++) begin
            bin.result[entry] = resolve(bin.state[entry], pass_background);
          end
          bin.label = $sformatf("%s, x0 %0d y0 %0d step %0d background %s, %0d splats", pass_label, pass_x0, pass_y0, pass_step, colour_text(pass_background), pass_splats.size());
          bin.pass = passes_sent;
          passes_sent++;
          expected.push_back(bin);
          pass_open = 1'b0;
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void flush_for_reset();
    send_queue.delete();
    in_flight.delete();
    credit_due.delete();
    credit_returned.delete();
    expected.delete();
    feed_credits = FEED_CREDITS;
    tile_drain_credits = DRAIN_CREDITS;
    beat_count = 0;
    pass_open = 1'b0;
    pass_splats.delete();
  endfunction

  // Check one drain beat
  function automatic string check_beat(input logic [31:0] beat);
    rgb10_t model_value;
    entry_t state;
    if ($isunknown(beat)) begin
      return $sformatf("drain beat %0d has unknown bits %h", beat_count, beat);
    end
    if (expected.size() == 0) begin
      return $sformatf("drain beat %h with no bin outstanding", beat);
    end
    if (tile_drain_credits == 0) begin
      return "drain beat sent without a drain credit";
    end
    if (beat[30] != (beat_count == 0) || beat[31] != (beat_count == BIN_ENTRIES - 1)) begin
      return $sformatf("bin %0d (%s) beat %0d: first %0d last %0d flags wrong", expected[0].pass, expected[0].label, beat_count, beat[30], beat[31]);
    end
    model_value = expected[0].result[beat_count];
    if (beat[29:0] != model_value) begin
      state = expected[0].state[beat_count];
      return $sformatf("bin %0d (%s) entry %0d (column %0d row %0d): drain %s, model %s from T %0d C (%0d %0d %0d)",
                       expected[0].pass, expected[0].label, beat_count, beat_count % 8, beat_count / 8,
                       colour_text(beat[29:0]), colour_text(model_value),
                       state.transmittance, state.colour[0], state.colour[1], state.colour[2]);
    end
    return "";
  endfunction

  // Drive and watch the links
  always @(posedge clk) begin
    string problem;
    bit credit_now;
    int index;
    cycle++;
    if (reset_cycles_left > 0) begin
      reset_cycles_left--;
      rst_n <= 1'b0;
      feed_valid <= 1'b0;
      drain_credit <= 1'b0;
      flush_for_reset();
    end else begin
      if (!rst_n) begin
        foreach (release_words[position]) begin
          void'(send(release_words[position]));
        end
        release_words.delete();
      end else begin
        // Check the idle outputs
        if ($isunknown(feed_credit) || $isunknown(drain_valid)) begin
          fail("feed_credit or drain_valid unknown after reset");
        end

        // A returned drain credit passes the port register before the tile can spend it, so a beat may use it three edges later.
        while (credit_returned.size() > 0 && credit_returned[0] <= cycle - 3) begin
          void'(credit_returned.pop_front());
          tile_drain_credits++;
        end

        // Count feed credits
        if (feed_credit) begin
          if (in_flight.size() == 0) begin
            fail("feed_credit pulse with no word in the tile");
          end
          pop_cycle[in_flight.pop_front()] = cycle;
          feed_credits++;
          last_progress = cycle;
        end

        // Collect drain beats
        if (drain_valid) begin
          problem = check_beat(drain_data);
          if (problem != "") begin
            fail(problem);
          end
          if (beat_count == 0) begin
            bin_start_cycle[expected[0].pass] = cycle;
          end
          tile_drain_credits--;
          credit_due.push_back(cycle + link_pick(credit_delay_low, credit_delay_high));
          last_progress = cycle;
          beat_count++;
          if (beat_count == BIN_ENTRIES) begin
            beat_count = 0;
            void'(expected.pop_front());
            bins_checked++;
          end
        end
      end
      rst_n <= 1'b1;

      // Return drain credits
      credit_now = 1'b0;
      index = -1;
      if (!drain_hold) begin
        foreach (credit_due[due]) begin
          if (index < 0 && credit_due[due] <= cycle) begin
            index = due;
          end
        end
      end
      if (index >= 0) begin
        credit_due.delete(index);
        credit_now = 1'b1;
        credit_returned.push_back(cycle);
      end
      drain_credit <= credit_now;

      // Send against a credit
      if (send_queue.size() > 0 && feed_credits > 0 && link_pick(0, 99) >= feed_gap_percent) begin
        feed_valid <= 1'b1;
        feed_data <= send_queue[0].word;
        note_sent(send_queue[0].word, send_queue[0].label);
        sent_cycle[send_queue[0].serial] = cycle;
        in_flight.push_back(send_queue[0].serial);
        void'(send_queue.pop_front());
        feed_credits--;
      end else begin
        feed_valid <= 1'b0;
        feed_data <= '0;
      end
    end
  end

  // Bound the run
  initial begin
    repeat (RUN_CYCLE_LIMIT) @(posedge clk);
    fail($sformatf("watchdog: %0d cycles passed", RUN_CYCLE_LIMIT));
  end

  // Wait for the tile
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle();
    while (send_queue.size() > 0 || in_flight.size() > 0 || expected.size() > 0 || beat_count > 0) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no progress for %0d cycles: %0d words to send, %0d in the tile, %0d bins expected, %0d beats of the current bin",
                       STALL_LIMIT, send_queue.size(), in_flight.size(), expected.size(), beat_count));
      end
    end
  endtask

  task automatic apply_reset(input int length);
    reset_cycles_left = length;
    while (reset_cycles_left > 0 || !rst_n) begin
      @(posedge clk);
    end
    last_progress = cycle;
  endtask

  // Queue a whole pass
  task automatic queue_pass(input int x0, input int y0, input int step, input rgb10_t background, input word_t splats[$]);
    send_pass_start(x0, y0, step, background);
    foreach (splats[index]) begin
      void'(send_splat(splats[index]));
    end
    send_pass_end();
  endtask

  // Check the model by hand
  task automatic check_model();
    entry_t state;
    word_t splats[$];
    rgb10_t result[BIN_ENTRIES];
    entry_t bin_state[BIN_ENTRIES];
    int centre_alpha[6];
    int centre_transmittance[6];
    int offset[6][2];
    int stopped;
    int previous;

    // Check rounding
    if (rne(5, 1) != 2 || rne(7, 1) != 4 || rne(-5, 1) != -2 || rne(-7, 1) != -4 || rne(6, 2) != 2
        || rne(-6, 2) != -2 || rne(9, 2) != 2 || rne(11, 2) != 3 || rne(-9, 2) != -2 || rne(13, 0) != 13) begin
      fail("model rne differs from hand values");
    end

    // Check the exponential
    if (exp_of(0) != 4096 || exp_of(-5) != 4096 || exp_of(512) != 3856 || exp_of(4096) != 2484
        || exp_of(65535) != 1 || exp_of(65536) != 0 || exp_of(1) != 4096) begin
      fail("model exp(-q) differs from hand values");
    end

    // Saturate sixteen white splats
    splats.delete();
    for (int index = 0; index < 16; index++) begin
      splats.push_back(splat_word(8, 8, 0, 0, 0, 32, 30'h3FFF_FFFF, 0));
    end
    blend_state(16'sd8, 16'sd8, 1, splats, bin_state);
    if (alpha_of(16'sd8, 16'sd8, 1, splats[0], 0) != 512 || bin_state[0].transmittance != 483 || bin_state[0].colour[0] != 3612) begin
      fail($sformatf("model white case: T %0d C %0d, hand values 483 and 3612", bin_state[0].transmittance, bin_state[0].colour[0]));
    end
    blend_bin(16'sd8, 16'sd8, 1, 30'h3FFF_FFFF, splats, result);
    if (result[0] != 30'h3FFF_FFFF || result[1] != 30'h3FFF_FFFF) begin
      fail($sformatf("model white case resolves to %s, not 0x3FF", colour_text(result[0])));
    end

    // Stall T at low alpha
    splats.delete();
    for (int index = 0; index < 100; index++) begin
      splats.push_back(splat_word(8, 8, 0, 0, 0, 26, {10'd0, 10'd512, 10'd1023}, 0));
    end
    clear_entry(state);
    stopped = 0;
    previous = state.transmittance;
    for (int index = 0; index < 100; index++) begin
      blend_entry(state, alpha_of(16'sd8, 16'sd8, 1, splats[index], 0), splats[index]);
      if (stopped == 0 && state.transmittance == previous) begin
        stopped = index + 1;
      end
      previous = state.transmittance;
    end
    blend_state(16'sd8, 16'sd8, 1, splats, bin_state);
    if (alpha_of(16'sd8, 16'sd8, 1, splats[0], 0) != 416 || state.transmittance != 4 || stopped != 63
        || bin_state[0].transmittance != 4 || bin_state[0].colour[0] != 4091 || bin_state[0].colour[1] != 2045
        || bin_state[1].transmittance != 4095) begin
      fail($sformatf("model low-alpha case: T %0d, stops at splat %0d; hand values 4 and 63", state.transmittance, stopped));
    end

    // Blend a unit Gaussian
    offset = '{'{0, 0}, '{1, 0}, '{1, 1}, '{2, 0}, '{2, 1}, '{2, 2}};
    centre_alpha = '{4080, 2474, 1501, 552, 335, 75};
    centre_transmittance = '{16, 1622, 2594, 3543, 3760, 4020};
    splats.delete();
    splats.push_back(splat_word(8 + 16 * 3, 8 + 16 * 1, 4096, 0, 4096, 255, {10'd512, 10'd0, 10'd1023}, 2));
    blend_state(16'sd8, 16'sd8, 1, splats, bin_state);
    for (int index = 0; index < 6; index++) begin
      int entry;
      entry = 8 * (1 + offset[index][1]) + 3 + offset[index][0];
      if (alpha_of(16'sd8, 16'sd8, 1, splats[0], entry) != centre_alpha[index]
          || bin_state[entry].transmittance != centre_transmittance[index]) begin
        fail($sformatf("model centre case at offset (%0d, %0d): alpha %0d T %0d, hand values %0d and %0d",
                       offset[index][0], offset[index][1], alpha_of(16'sd8, 16'sd8, 1, splats[0], entry),
                       bin_state[entry].transmittance, centre_alpha[index], centre_transmittance[index]));
      end
    end
    if (covers(16'sd8, 16'sd8, 1, splats[0], 0) || !covers(16'sd8, 16'sd8, 1, splats[0], 1) || covers(16'sd8, 16'sd8, 1, splats[0], 6)
        || bin_state[0].transmittance != 4095 || bin_state[11].colour[0] != 4075 || bin_state[11].colour[2] != 2040) begin
      fail("model centre case: footprint or colour differs from hand values");
    end

    // Halve T twice
    splats.delete();
    splats.push_back(splat_word(8, 8, 0, 0, 0, 128, {10'd300, 10'd200, 10'd100}, 0));
    splats.push_back(splat_word(8, 8, 0, 0, 0, 128, {10'd3, 10'd20, 10'd1000}, 0));
    clear_entry(state);
    blend_entry(state, alpha_of(16'sd8, 16'sd8, 1, splats[0], 0), splats[0]);
    if (state.transmittance != 2047) begin
      fail($sformatf("model half-alpha case: first T %0d, hand value 2047", state.transmittance));
    end
    blend_entry(state, alpha_of(16'sd8, 16'sd8, 1, splats[1], 0), splats[1]);
    if (state.transmittance != 1023 || state.colour[0] != 1200 || state.colour[1] != 420 || state.colour[2] != 603) begin
      fail($sformatf("model half-alpha case: T %0d C (%0d %0d %0d), hand values 1023 (1200 420 603)",
                     state.transmittance, state.colour[0], state.colour[1], state.colour[2]));
    end
    if (resolve(state, {10'd3, 10'd2, 10'd1}) != {10'd152, 10'd106, 10'd300}) begin
      fail("model half-alpha case resolves wrongly");
    end
    $display("[%0d] model matches the hand-computed cases", cycle);
  endtask

  // Measure the workload
  task automatic run_workload();
    int steps[3];
    int first_splat[4];
    int last_splat[4];
    int window_low;
    int window_high;
    longint full_cycles;
    int full_count;
    longint same_cycles;
    int same_count;
    longint gap_cycles;
    real full_rate;
    real same_rate;
    real pass_end_cost;
    int x0;
    int y0;
    int serial;
    word_t splat;
    int splats_per_pass;
    int a;
    int b;
    int c;

    steps = '{1, 2, 4};
    splats_per_pass = 120;
    credit_delay_low = 2;
    credit_delay_high = 2;
    for (int pass = 0; pass < 3; pass++) begin
      label = $sformatf("workload pass %0d", pass);
      x0 = random_origin_x(steps[pass]);
      y0 = random_origin_y(steps[pass]);
      send_pass_start(x0, y0, steps[pass], random_colour());
      for (int index = 0; index < splats_per_pass; index++) begin
        serial = send_splat(full_bin_splat(x0, y0, steps[pass], 8, 128));
        if (index == 0) begin
          first_splat[pass] = serial;
        end
        last_splat[pass] = serial;
      end
      send_pass_end();
    end

    // Hit entry 5 repeatedly
    label = "workload, one entry";
    x0 = random_origin_x(4);
    y0 = random_origin_y(4);
    send_pass_start(x0, y0, 4, random_colour());
    for (int index = 0; index < 96; index++) begin
      a = pick(100, 4000);
      b = pick(-50, 50);
      c = pick(100, 4000);
      splat = paint(splat_word(x0 + 16 * 4 * 5, y0, a, b, c, 0, '0, 0), 4, 64);
      serial = send_splat(splat);
      if (index == 0) begin
        first_splat[3] = serial;
      end
      last_splat[3] = serial;
    end
    send_pass_end();
    $display("[%0d] workload: 3 passes of %0d full-bin splats and one of 96 one-entry splats queued", cycle, splats_per_pass);
    wait_idle();

    // Time a window per pass
    full_cycles = 0;
    full_count = 0;
    for (int pass = 0; pass < 3; pass++) begin
      window_low = first_splat[pass] + 16;
      window_high = last_splat[pass] - 8;
      full_cycles += pop_cycle[window_high] - pop_cycle[window_low];
      full_count += window_high - window_low;
    end
    full_rate = real'(full_cycles) / real'(full_count);
    same_cycles = pop_cycle[last_splat[3] - 8] - pop_cycle[first_splat[3] + 16];
    same_count = last_splat[3] - 8 - first_splat[3] - 16;
    same_rate = real'(same_cycles) / real'(same_count);

    // Cost the pass ends
    gap_cycles = 0;
    for (int pass = 0; pass < 2; pass++) begin
      gap_cycles += pop_cycle[first_splat[pass + 1]] - pop_cycle[last_splat[pass]];
    end
    pass_end_cost = real'(gap_cycles) / 2.0 - full_rate;
    $display("[%0d] workload: %0d bins checked", cycle, bins_checked);
    $display("FIGURE full_bin_splat_cycles %0.2f", full_rate);
    $display("FIGURE same_entry_splat_cycles %0.2f", same_rate);
    $display("FIGURE pass_end_cycles %0.2f", pass_end_cost);
    if (full_rate > 32.0 / LANES + 0.001) begin
      fail($sformatf("full-bin splats every %0.2f cycles, above %0d", full_rate, 32 / LANES));
    end
  endtask

  // Run random traffic
  task automatic run_random(input int seed);
    int passes;
    int step;
    int x0;
    int y0;
    int length;
    rgb10_t background;
    word_t splats[$];
    word_t splat;
    bit reuse;

    random_state = 64'h2545_F491_4F6C_DD1D ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(next_random());
    passes = 200;
    for (int pass = 0; pass < passes; pass++) begin
      if (pass % 8 == 0) begin
        feed_gap_percent = (pick(0, 2) == 0) ? 0 : pick(0, 60);
        credit_delay_low = pick(0, 4);
        credit_delay_high = credit_delay_low + ((pick(0, 1) == 0) ? 0 : pick(1, 40));
        $display("[%0d] random: passes %0d to %0d, feed gaps %0d%%, drain credits after %0d to %0d cycles",
                 cycle, pass, pass + 7, feed_gap_percent, credit_delay_low, credit_delay_high);
      end
      step = step_of(pick(0, 2));
      x0 = random_origin_x(step);
      y0 = random_origin_y(step);
      case (pick(0, 5))
        0: background = 30'h0;
        1: background = 30'h3FFF_FFFF;
        default: background = random_colour();
      endcase
      case (pick(0, 11))
        0, 1: length = 0;
        2: length = pick(60, 150);
        default: length = pick(1, 40);
      endcase
      splats.delete();
      for (int index = 0; index < length; index++) begin
        reuse = 1'b0;
        if (index > 0) begin
          reuse = (pick(0, 5) == 0);
        end
        if (reuse) begin
          splat = splats[index - 1];
          splat = paint(splat, 0, 255);
        end else begin
          splat = random_splat(x0, y0, step);
        end
        splats.push_back(splat);
      end
      label = $sformatf("random seed %0d pass %0d", seed, pass);
      queue_pass(x0, y0, step, background, splats);

      // Stall the drain sometimes
      if (pick(0, 5) == 0) begin
        wait_cycles(pick(0, 100));
        drain_hold = 1'b1;
        wait_cycles(pick(1, 300));
        drain_hold = 1'b0;
      end
      while (send_queue.size() > 64) begin
        @(posedge clk);
      end
    end
    wait_idle();
    $display("[%0d] random: %0d bins checked", cycle, bins_checked);
  endtask

  // End passes behind small splats
  task automatic run_pass_end();
    int x0;
    int y0;
    int found[5];
    int tried[5];
    int shapes[5][3][2];
    int shape_count[5];
    int steps[3];
    bit done;
    word_t splat;

    shapes[1][0] = '{1, 1};
    shapes[2][0] = '{2, 1};
    shapes[2][1] = '{1, 2};
    shapes[3][0] = '{3, 1};
    shapes[3][1] = '{1, 3};
    shapes[4][0] = '{4, 1};
    shapes[4][1] = '{2, 2};
    shapes[4][2] = '{1, 4};
    shape_count = '{0, 1, 2, 2, 3};
    steps = '{1, 2, 4};
    found = '{0, 0, 0, 0, 0};
    tried = '{0, 0, 0, 0, 0};
    for (int size = 1; size <= 4; size++) begin
      for (int entry = 0; entry < BIN_ENTRIES; entry++) begin
        tried[size]++;
        done = 1'b0;
        for (int shape = 0; shape < shape_count[size] && !done; shape++) begin
          int columns;
          int rows;
          columns = shapes[size][shape][0];
          rows = shapes[size][shape][1];
          if (entry % 8 + columns > 8 || entry / 8 + rows > 4) begin
            continue;
          end
          for (int rate = 0; rate < 3 && !done; rate++) begin
            x0 = random_origin_x(steps[rate]);
            y0 = random_origin_y(steps[rate]);
            if (find_rectangle(x0, y0, steps[rate], entry % 8, entry % 8 + columns - 1, entry / 8, entry / 8 + rows - 1, splat)) begin
              splat = paint(splat, 64, 255);
              if (covered_count(x0, y0, steps[rate], splat) != size) begin
                fail("pass-end case: splat search gave a wrong footprint");
              end
              label = $sformatf("pass end after a %0d-entry splat at entry %0d", size, entry);
              send_pass_start(x0, y0, steps[rate], random_colour());
              if (entry % 2 == 0) begin
                void'(send_splat(full_bin_splat(x0, y0, steps[rate], 16, 200)));
              end
              void'(send_splat(splat));
              send_pass_end();
              done = 1'b1;
              found[size]++;
            end
          end
        end
      end
      while (send_queue.size() > 32) begin
        @(posedge clk);
      end
      $display("[%0d] pass end: %0d of %0d start entries have a %0d-entry splat", cycle, found[size], tried[size], size);
    end
    wait_idle();
    $display("[%0d] pass end: %0d bins checked", cycle, bins_checked);
  endtask

  // Retire bins, then reuse them
  task automatic run_retire();
    int x0;
    int y0;
    int step;
    rgb10_t first_colour;
    rgb10_t second_colour;
    word_t splats[$];
    entry_t state[BIN_ENTRIES];
    int cx;
    int cy;
    int a;
    int c;
    int entry;
    word_t splat;

    for (int round = 0; round < 6; round++) begin
      step = step_of(round % 3);
      x0 = random_origin_x(step);
      y0 = random_origin_y(step);
      first_colour = random_colour();
      second_colour = ~first_colour;
      cx = x0 + 56 * step;
      cy = y0 + 24 * step;
      splats.delete();
      splats.push_back(splat_word(cx, cy, 0, 0, 0, 255, first_colour, 8 * step));
      splats.push_back(splat_word(cx, cy, 0, 0, 0, 255, first_colour, 8 * step));
      if (round >= 3) begin
        for (int index = 0; index < 20; index++) begin
          splats.push_back(random_splat(x0, y0, step));
        end
      end
      blend_state(16'(x0), 16'(y0), step, splats, state);
      foreach (state[entry]) begin
        if (state[entry].transmittance != 0) begin
          fail("retire case: the model does not retire every entry");
        end
      end
      label = $sformatf("retire round %0d, fully retired", round);
      queue_pass(x0, y0, step, random_colour(), splats);

      // Follow at the same origin
      splats.delete();
      splats.push_back(splat_word(cx, cy, 0, 0, 0, 255, second_colour, 8 * step));
      if (round % 2 == 1) begin
        splats.push_back(full_bin_splat(x0, y0, step, 1, 128));
      end
      label = $sformatf("retire round %0d, next pass", round);
      queue_pass(x0, y0, step, random_colour(), splats);
    end
    wait_idle();
    $display("[%0d] retire: fully retired bins and their next passes, %0d bins checked", cycle, bins_checked);

    // Retire bins in part
    for (int round = 0; round < 6; round++) begin
      step = step_of(round % 3);
      x0 = random_origin_x(step);
      y0 = random_origin_y(step);
      splats.delete();
      for (int index = 0; index < 4; index++) begin
        a = pick(0, 600);
        c = pick(0, 600);
        entry = pick(0, BIN_ENTRIES - 1);
        splat = place(x0, y0, step, entry, 0, a, 0, c, pick(1, 3) * step);
        splats.push_back(paint(splat, 255, 255));
      end
      for (int index = 0; index < 12; index++) begin
        splats.push_back(random_splat(x0, y0, step));
      end
      if (round % 2 == 0) begin
        splats.push_back(splat_word(x0 + 56 * step, y0 + 24 * step, 0, 0, 0, 255, random_colour(), 8 * step));
        splats.push_back(splat_word(x0 + 56 * step, y0 + 24 * step, 0, 0, 0, 255, random_colour(), 8 * step));
        for (int index = 0; index < 24; index++) begin
          splats.push_back(random_splat(x0, y0, step));
        end
      end
      label = $sformatf("retire round %0d, partly retired", round);
      queue_pass(x0, y0, step, random_colour(), splats);
    end
    wait_idle();
    $display("[%0d] retire: %0d bins checked", cycle, bins_checked);
  endtask

  // Resolve against backgrounds
  task automatic run_resolve();
    int x0;
    int y0;
    int step;
    word_t splats[$];
    rgb10_t backgrounds[4];
    rgb10_t result[BIN_ENTRIES];
    int checked_before;

    for (int rate = 0; rate < 3; rate++) begin
      step = step_of(rate);
      x0 = random_origin_x(step);
      y0 = random_origin_y(step);
      splats.delete();
      for (int index = 0; index < 16; index++) begin
        splats.push_back(splat_word(x0 + 56 * step, y0 + 24 * step, 0, 0, 0, 32, 30'h3FFF_FFFF, 4 * step + 1));
      end
      blend_bin(16'(x0), 16'(y0), step, 30'h3FFF_FFFF, splats, result);
      foreach (result[entry]) begin
        if (result[entry] != 30'h3FFF_FFFF) begin
          fail("white case: model does not give 0x3FF");
        end
      end
      label = $sformatf("sixteen white splats at step %0d", step);
      queue_pass(x0, y0, step, 30'h3FFF_FFFF, splats);
    end
    wait_idle();
    $display("[%0d] resolve: white bins give 0x3FF, %0d bins checked", cycle, bins_checked);

    // Change backgrounds while draining
    backgrounds = '{30'h0, 30'h3FFF_FFFF, {10'd1023, 10'd0, 10'd512}, {10'd0, 10'd1023, 10'd1}};
    for (int round = 0; round < 3; round++) begin
      checked_before = bins_checked;
      drain_hold = (round != 2);
      credit_delay_low = 1;
      credit_delay_high = (round == 1) ? 30 : 1;
      for (int pass = 0; pass < 4; pass++) begin
        step = step_of((pass + round) % 3);
        x0 = random_origin_x(step);
        y0 = random_origin_y(step);
        splats.delete();
        if (pass % 2 == 1) begin
          splats.push_back(paint(splat_word(x0 + 16 * step * 2, y0 + 16 * step, 300, 0, 300, 0, '0, step), 60, 200));
        end
        label = $sformatf("background round %0d pass %0d", round, pass);
        queue_pass(x0, y0, step, backgrounds[(pass + round) % 4], splats);
      end
      if (drain_hold) begin
        wait_cycles(300);
        if (bins_checked != checked_before) begin
          fail("a bin drained without drain credits");
        end
        drain_hold = 1'b0;
      end
      wait_idle();
    end
    credit_delay_high = 1;
    $display("[%0d] resolve: passes with different backgrounds, %0d bins checked", cycle, bins_checked);
  endtask

  // Forward between dependent operations
  task automatic run_forward();
    int x0;
    int y0;
    int entry;
    int first;
    int last;
    real rate;
    word_t splat;
    word_t group;
    word_t splats[$];
    rgb10_t colours[2];
    rgb10_t background;
    int sum;
    int expected_value;
    int entries[$];
    entry_t state[BIN_ENTRIES];
    rgb10_t result[BIN_ENTRIES];
    int a;
    int b;
    int c;

    // Repeat one-entry splats
    for (int round = 0; round < 2; round++) begin
      x0 = random_origin_x(4);
      y0 = random_origin_y(4);
      entry = (round == 0) ? 5 : 13;
      label = $sformatf("64 one-entry splats on entry %0d", entry);
      send_pass_start(x0, y0, 4, random_colour());
      for (int index = 0; index < 64; index++) begin
        a = pick(0, 3000);
        c = pick(0, 3000);
        splat = paint(place(x0, y0, 4, entry, 0, a, 0, c, pick(0, 1)), 1, 90);
        last = send_splat(splat);
        if (index == 0) begin
          first = last;
        end
      end
      send_pass_end();
      wait_idle();
      rate = real'(pop_cycle[last - 8] - pop_cycle[first + 8]) / real'(last - first - 16);
      $display("[%0d] forward: one-entry splats on entry %0d every %0.2f cycles", cycle, entry, rate);
      if (rate > 1.001) begin
        fail($sformatf("one-entry splats on one entry every %0.2f cycles, not back to back", rate));
      end
    end

    // Repeat 8-entry splats
    x0 = random_origin_x(4);
    y0 = random_origin_y(4);
    if (!find_rectangle(x0, y0, 4, 0, 7, 0, 0, group)) begin
      fail("forward case: no 8-entry splat found");
    end
    label = "64 eight-entry splats on entries 0 to 7";
    send_pass_start(x0, y0, 4, random_colour());
    for (int index = 0; index < 64; index++) begin
      splat = paint(group, 1, 90);
      last = send_splat(splat);
      if (index == 0) begin
        first = last;
      end
    end
    for (int index = 0; index < 32; index++) begin
      splat = paint(place(x0, y0, 4, pick(0, 7), 0, 0, 0, 0, 0), 1, 90);
      void'(send_splat(splat));
    end
    send_pass_end();
    wait_idle();
    rate = real'(pop_cycle[last - 8] - pop_cycle[first + 8]) / real'(last - first - 16);
    $display("[%0d] forward: eight-entry splats on the same entries every %0.2f cycles", cycle, rate);
    if (rate > 8.0 / LANES + 0.001) begin
      fail($sformatf("eight-entry splats every %0.2f cycles, above %0d", rate, 8 / LANES));
    end

    // Blend two halves on entry 5
    for (int round = 0; round < 3; round++) begin
      x0 = random_origin_x(step_of(round));
      y0 = random_origin_y(step_of(round));
      colours[0] = random_colour();
      colours[1] = random_colour();
      background = random_colour();
      splats.delete();
      for (int index = 0; index < 2; index++) begin
        splats.push_back(splat_word(x0 + 16 * step_of(round) * 5, y0, 0, 0, 0, 128, colours[index], 0));
      end
      label = $sformatf("two splats at alpha 0.5 on entry 5, step %0d", step_of(round));
      queue_pass(x0, y0, step_of(round), background, splats);
      blend_state(16'(x0), 16'(y0), step_of(round), splats, state);
      blend_bin(16'(x0), 16'(y0), step_of(round), background, splats, result);
      if (state[5].transmittance != 1023 || covered_count(x0, y0, step_of(round), splats[0]) != 1) begin
        fail("same-entry case: model T is not 1023");
      end
      for (int channel = 0; channel < 3; channel++) begin
        sum = 2 * channel_of(colours[0], channel) + channel_of(colours[1], channel) + int'(rne(1023 * channel_of(background, channel), 10));
        sum = (sum > 4095) ? 4095 : sum;
        expected_value = int'(rne(sum, 2));
        expected_value = (expected_value > 1023) ? 1023 : expected_value;
        if (channel_of(result[5], channel) != expected_value) begin
          fail("same-entry case: model colour is not the sum of both splats");
        end
      end
    end
    wait_idle();
    $display("[%0d] forward: two splats at alpha 0.5 on entry 5 give T 2047 then 1023", cycle);

    // Mix small shared splats
    for (int pass = 0; pass < 12; pass++) begin
      int step;
      step = step_of(pass % 3);
      x0 = random_origin_x(step);
      y0 = random_origin_y(step);
      entries.delete();
      for (int index = 0; index < 3; index++) begin
        entries.push_back(pick(0, BIN_ENTRIES - 1));
      end
      splats.delete();
      for (int index = 0; index < 80; index++) begin
        entry = entries[pick(0, 2)];
        if (pick(0, 3) == 0) begin
          if (!find_rectangle(x0, y0, step, entry % 8, (entry % 8 == 7) ? 7 : entry % 8 + 1, entry / 8, entry / 8, splat)) begin
            splat = place(x0, y0, step, entry, 0, 0, 0, 0, 0);
          end
          splat = paint(splat, 1, 255);
        end else begin
          a = pick(0, 9000);
          b = pick(-100, 100);
          c = pick(0, 9000);
          splat = paint(place(x0, y0, step, entry, 0, a, b, c, 0), 1, 255);
        end
        splats.push_back(splat);
      end
      label = $sformatf("mixed small splats on entries %0d %0d %0d", entries[0], entries[1], entries[2]);
      queue_pass(x0, y0, step, random_colour(), splats);
    end
    wait_idle();
    $display("[%0d] forward: %0d bins checked", cycle, bins_checked);
  endtask

  // Build the passes around a reset
  function automatic void cut_pass(output int x0, output int y0, output int step, output word_t splats[$]);
    step = step_of(pick(0, 2));
    x0 = random_origin_x(step);
    y0 = random_origin_y(step);
    splats.delete();
    splats.push_back(splat_word(x0 + 56 * step, y0 + 24 * step, 0, 0, 0, 255, random_colour(), 8 * step));
    splats.push_back(splat_word(x0 + 56 * step, y0 + 24 * step, 0, 0, 0, 255, random_colour(), 8 * step));
    splats.push_back(full_bin_splat(x0, y0, step, 40, 200));
    splats.push_back(splat_word(x0 + 16 * step * 5, y0, 0, 0, 0, 200, random_colour(), 0));
    splats.push_back(full_bin_splat(x0, y0, step, 40, 200));
  endfunction

  function automatic void check_pass_words(output word_t words[$]);
    int step;
    int x0;
    int y0;
    step = step_of(pick(0, 2));
    x0 = random_origin_x(step);
    y0 = random_origin_y(step);
    words.delete();
    words.push_back(pass_start_word(x0, y0, step, random_colour()));
    words.push_back(full_bin_splat(x0, y0, step, 30, 128));
    words.push_back(pass_end_word());
  endfunction

  // Reset in every cycle
  task automatic run_reset_pass();
    int x0;
    int y0;
    int step;
    word_t splats[$];
    word_t words[$];
    longint start;
    int length;
    int checked;

    // Measure the whole pass
    cut_pass(x0, y0, step, splats);
    label = "pass to be cut, measured whole";
    start = cycle;
    queue_pass(x0, y0, step, random_colour(), splats);
    wait_idle();
    length = int'(cycle - start) + 4;
    $display("[%0d] reset in a pass: the pass takes %0d cycles, resetting in each", cycle, length);

    checked = 0;
    for (int offset = 0; offset <= length; offset++) begin
      cut_pass(x0, y0, step, splats);
      label = $sformatf("pass cut by a reset after %0d cycles", offset);
      queue_pass(x0, y0, step, random_colour(), splats);
      wait_cycles(offset);
      check_pass_words(words);
      label = $sformatf("full-bin pass after a reset at cycle %0d of a pass", offset);
      release_words = words;
      apply_reset(4);
      checked = bins_checked;
      wait_idle();
      if (bins_checked != checked + 1) begin
        fail($sformatf("%0d bins after a reset at cycle %0d, expected one", bins_checked - checked, offset));
      end
      if (offset % 20 == 0) begin
        $display("[%0d] reset in a pass: offset %0d done", cycle, offset);
      end
    end
    $display("[%0d] reset in a pass: %0d offsets, %0d bins checked", cycle, length + 1, bins_checked);
  endtask

  // Reset in mid-traffic
  task automatic run_reset();
    int x0;
    int y0;
    int step;
    word_t splats[$];
    word_t words[$];
    int checked;
    int length;

    for (int round = 0; round < 24; round++) begin
      feed_gap_percent = (round % 4 == 3) ? 30 : 0;
      credit_delay_high = (round % 3 == 2) ? 20 : 1;

      // Queue traffic to cut
      for (int pass = 0; pass < 3; pass++) begin
        step = step_of(pick(0, 2));
        x0 = random_origin_x(step);
        y0 = random_origin_y(step);
        splats.delete();
        length = pick(0, 30);
        for (int index = 0; index < length; index++) begin
          splats.push_back(random_splat(x0, y0, step));
        end
        label = $sformatf("reset round %0d, traffic pass %0d", round, pass);
        queue_pass(x0, y0, step, random_colour(), splats);
      end
      if (round % 4 == 1) begin
        drain_hold = 1'b1;
      end
      wait_cycles(pick(1, 250));

      // Send stray words at release
      check_pass_words(words);
      if (round % 2 == 1) begin
        words.push_front(pass_end_word());
        words.push_front(words[2]);
      end
      label = $sformatf("reset round %0d, pass after the reset", round);
      release_words = words;
      apply_reset((round % 4 == 0) ? 4 : pick(4, 20));
      drain_hold = 1'b0;
      checked = bins_checked;

      // Follow with more passes
      for (int pass = 0; pass < 2; pass++) begin
        step = step_of(pick(0, 2));
        x0 = random_origin_x(step);
        y0 = random_origin_y(step);
        splats.delete();
        for (int index = 0; index < 6; index++) begin
          splats.push_back(random_splat(x0, y0, step));
        end
        label = $sformatf("reset round %0d, pass %0d after the reset", round, pass + 1);
        queue_pass(x0, y0, step, random_colour(), splats);
      end
      wait_idle();
      if (bins_checked != checked + 3) begin
        fail($sformatf("%0d bins after the reset, expected 3", bins_checked - checked));
      end
      $display("[%0d] reset: round %0d, the three passes after the reset match", cycle, round);
    end
    feed_gap_percent = 0;
    credit_delay_high = 1;
  endtask

  // Pack lanes by the packing rule
  // A splat whose entries all went into the free lanes of the cycle before, or
  // that has none, still takes one cycle of its own. A splat that is current for
  // one cycle leaves its free lanes empty.
  function automatic void pack_splats(input logic [BIN_ENTRIES-1:0] masks[$], output int start[$]);
    logic [BIN_ENTRIES-1:0] left;
    logic [BIN_ENTRIES-1:0] next;
    int packer_cycle;
    int free;
    bit first;
    start.delete();
    packer_cycle = 0;
    next = (masks.size() > 0) ? masks[0] : '0;
    foreach (masks[index]) begin
      left = next;
      next = (index + 1 < masks.size()) ? masks[index + 1] : '0;
      start.push_back(packer_cycle);
      first = 1'b1;
      while ($countones(left) > LANES) begin
        repeat (LANES) left &= left - 1;
        packer_cycle++;
        first = 1'b0;
      end
      free = (left == '0 || first) ? 0 : LANES - $countones(left);
      if (index + 1 < masks.size()) begin
        for (int entry = 0; entry < BIN_ENTRIES && free > 0; entry++) begin
          if (left[entry] && next[entry]) begin
            break;
          end
          if (next[entry]) begin
            next[entry] = 1'b0;
            free--;
          end
        end
      end
      packer_cycle++;
    end
  endfunction

  // Words of the packing passes
  word_t packing_words[$];
  int packing_depths[$];

  function automatic word_t point_splat(input int x0, input int y0, input int entry, input int opacity);
    return splat_word(x0 + 16 * (entry % 8), y0 + 16 * (entry / 8), 0, 0, 0, opacity, random_colour(), 0);
  endfunction

  // Retire every entry outside the kept set, then wait for the retirements
  function automatic void retire_except(input int x0, input int y0, input logic [BIN_ENTRIES-1:0] kept);
    for (int entry = 0; entry < BIN_ENTRIES; entry++) begin
      if (!kept[entry]) begin
        packing_words.push_back(point_splat(x0, y0, entry, 255));
        packing_words.push_back(point_splat(x0, y0, entry, 255));
      end
    end
    for (int index = 0; index < 12; index++) begin
      packing_words.push_back(splat_word(x0 - 16 * 64, y0, 0, 0, 0, 10, random_colour(), 0));
    end
  endfunction

  // Time a pass against the packing rule
  // The FIFO stays full, so each credit returns a fixed number of words after
  // the packer takes up a splat. The window leaves out the words around the
  // pass's start and end, and the depth must be the same in every pass.
  task automatic time_packing(input int x0, input int y0, input string name, input int window_start);
    logic [BIN_ENTRIES-1:0] masks[$];
    logic [BIN_ENTRIES-1:0] mask;
    entry_t state[BIN_ENTRIES];
    int serials[$];
    int start[$];
    int window_end;
    int depths[$];
    longint offset;
    bit steady;

    // Expect each splat's mask and first cycle
    foreach (state[entry]) begin
      clear_entry(state[entry]);
    end
    foreach (packing_words[index]) begin
      mask = '0;
      for (int entry = 0; entry < BIN_ENTRIES; entry++) begin
        if (covers(16'(x0), 16'(y0), 1, packing_words[index], entry)) begin
          mask[entry] = (state[entry].transmittance != 0);
          blend_entry(state[entry], alpha_of(16'(x0), 16'(y0), 1, packing_words[index], entry), packing_words[index]);
        end
      end
      masks.push_back(mask);
    end
    pack_splats(masks, start);
    window_end = masks.size() - 8;

    // Send the pass
    label = $sformatf("packing case %s", name);
    send_pass_start(x0, y0, 1, random_colour());
    foreach (packing_words[index]) begin
      serials.push_back(send_splat(packing_words[index]));
    end
    send_pass_end();
    wait_idle();

    // Find the depths at which the credits follow the packer
    for (int depth = 0; depth <= 6; depth++) begin
      steady = 1'b1;
      offset = pop_cycle[serials[window_start + depth]] - start[window_start];
      for (int index = window_start; index < window_end - depth; index++) begin
        steady &= (pop_cycle[serials[index + depth]] - start[index] == offset);
      end
      if (steady) begin
        depths.push_back(depth);
      end
    end
    if (packing_depths.size() == 0) begin
      packing_depths = depths;
    end else begin
      packing_depths = packing_depths.find(depth) with (depths.sum() with (int'(item == depth)) > 0);
    end
    if (packing_depths.size() == 0) begin
      for (int index = window_start; index < window_end; index++) begin
        $display("[%0d] %s: splat %0d mask %h, packer cycle %0d, credit at %0d", cycle, name, index, masks[index], start[index],
                 pop_cycle[serials[index]]);
      end
      fail($sformatf("packing case %s: the credits do not follow the packing rule", name));
    end
    packing_words.delete();
  endtask

  // Time repeated patterns against the packing rule
  task automatic run_packing();
    int x0;
    int y0;
    logic [BIN_ENTRIES-1:0] kept;
    int count;
    int first;
    int size;
    word_t splat;

    // Five entries, then a splat that covers none
    x0 = random_origin_x(1);
    y0 = random_origin_y(1);
    if (!find_rectangle(x0, y0, 1, 0, 4, 0, 0, splat)) begin
      fail("packing case: no five-entry splat found");
    end
    for (int index = 0; index < 24; index++) begin
      packing_words.push_back(paint(splat, 1, 128));
      packing_words.push_back(splat_word(x0 - 16 * 64, y0, 0, 0, 0, 10, random_colour(), 0));
    end
    time_packing(x0, y0, "five entries, then none", 8);

    // Full-bin splats over seven entries in a row
    for (first = 0; first + 7 <= BIN_ENTRIES; first++) begin
      x0 = random_origin_x(1);
      y0 = random_origin_y(1);
      kept = '0;
      for (int entry = first; entry < first + 7; entry++) begin
        kept[entry] = 1'b1;
      end
      retire_except(x0, y0, kept);
      count = packing_words.size();
      for (int index = 0; index < 40; index++) begin
        packing_words.push_back(full_bin_splat(x0, y0, 1, 1, 128));
      end
      time_packing(x0, y0, $sformatf("entries %0d to %0d", first, first + 6), count + 8);
    end
    $display("[%0d] packing: seven-entry runs at every start timed", cycle);

    // Fill the last lanes from the top row
    // Each case keeps one entry set, with every splat full-bin or a rectangle
    // over the set, so that the next splat's remainder after a fill is four.
    x0 = random_origin_x(1);
    y0 = random_origin_y(1);
    retire_except(x0, y0, 32'hFC00_0000);
    count = packing_words.size();
    for (int index = 0; index < 40; index++) begin
      packing_words.push_back(full_bin_splat(x0, y0, 1, 1, 128));
    end
    time_packing(x0, y0, "entries 26 to 31", count + 8);
    x0 = random_origin_x(1);
    y0 = random_origin_y(1);
    retire_except(x0, y0, 32'hFC00_0001);
    count = packing_words.size();
    for (int index = 0; index < 40; index++) begin
      packing_words.push_back(full_bin_splat(x0, y0, 1, 1, 128));
    end
    time_packing(x0, y0, "entries 0 and 26 to 31", count + 8);
    for (first = 26; first <= 27; first++) begin
      x0 = random_origin_x(1);
      y0 = random_origin_y(1);
      if (!find_rectangle(x0, y0, 1, first - 24, first - 20, 3, 3, splat)) begin
        fail("packing case: no five-entry splat found in the last row");
      end
      kept = 32'h0000_0003;
      for (int entry = first; entry < first + 5; entry++) begin
        kept[entry] = 1'b1;
      end
      retire_except(x0, y0, kept);
      count = packing_words.size();
      for (int index = 0; index < 20; index++) begin
        packing_words.push_back(full_bin_splat(x0, y0, 1, 1, 128));
        packing_words.push_back(paint(splat, 1, 128));
      end
      time_packing(x0, y0, $sformatf("entries 0, 1 and %0d to %0d", first, first + 4), count + 8);
    end

    // Full-bin splats over random entry sets
    for (int round = 0; round < 40; round++) begin
      x0 = random_origin_x(1);
      y0 = random_origin_y(1);
      size = (round % 8 == 0) ? 6 : pick(6, 13);
      kept = '0;
      while ($countones(kept) < size) begin
        kept[pick(0, BIN_ENTRIES - 1)] = 1'b1;
      end
      retire_except(x0, y0, kept);
      count = packing_words.size();
      for (int index = 0; index < 40; index++) begin
        packing_words.push_back(full_bin_splat(x0, y0, 1, 1, 128));
      end
      time_packing(x0, y0, $sformatf("%0d entries %h", size, kept), count + 8);
    end
    $display("[%0d] packing: %0d bins checked, credits %0d words behind the packer", cycle, bins_checked, packing_depths[0]);

    // Fill from sparse entry sets
    // Small splats over a few kept entries end with one to three lanes free, and
    // the next splat's entries land in every lane of the fill.
    for (int round = 0; round < 48; round++) begin
      int low;
      int high;
      int top_row;
      int bottom_row;
      int entry;
      int opacity;
      word_t splats[$];
      x0 = random_origin_x(1);
      y0 = random_origin_y(1);
      size = pick(3, 12);
      kept = '0;
      if (round < 16) begin
        kept[15 - round % 16] = 1'b1;
        while ($countones(kept) < size) begin
          kept[pick(16, BIN_ENTRIES - 1)] = 1'b1;
        end
      end else begin
        while ($countones(kept) < size) begin
          kept[pick(0, BIN_ENTRIES - 1)] = 1'b1;
        end
      end
      retire_except(x0, y0, kept);
      splats = packing_words;
      packing_words.delete();
      for (int index = 0; index < 24; index++) begin
        case (pick(0, 3))
          0: splat = full_bin_splat(x0, y0, 1, 1, 128);
          1: begin
            low = pick(0, 3);
            high = pick(low, 3);
            if (!find_rectangle(x0, y0, 1, 0, 7, low, high, splat)) begin
              splat = full_bin_splat(x0, y0, 1, 1, 128);
            end
            splat = paint(splat, 1, 128);
          end
          2: begin
            low = pick(0, 7);
            high = pick(low, 7);
            top_row = pick(0, 1);
            bottom_row = pick(2, 3);
            if (!find_rectangle(x0, y0, 1, low, high, top_row, bottom_row, splat)) begin
              splat = place(x0, y0, 1, low, 0, 0, 0, 0, 0);
            end
            splat = paint(splat, 1, 128);
          end
          default: begin
            entry = pick(0, BIN_ENTRIES - 1);
            opacity = pick(1, 128);
            splat = point_splat(x0, y0, entry, opacity);
          end
        endcase
        splats.push_back(splat);
      end
      label = $sformatf("packing fill round %0d, %0d entries %h", round, size, kept);
      queue_pass(x0, y0, 1, random_colour(), splats);
    end
    wait_idle();
    $display("[%0d] packing: sparse fills, %0d bins checked", cycle, bins_checked);
  endtask

  // Predict a pass's timing at the ports by the packing rule
  // The words are a pass start, its splats and a pass end, with the entries that
  // each splat issues and the cycle in which each word was on the feed link. The
  // tile must be idle, its last sweep ended and every drain credit back. Cycles
  // are the link's: a credit seen by this bench at cycle n pulsed in cycle n - 1.
  function automatic void predict_pass(input int kinds[$], input logic [BIN_ENTRIES-1:0] masks[$], input longint arrival[$],
                                       output longint credit[$], output longint first_beat, output longint span,
                                       output int fills[$]);
    longint load;
    longint leave;
    longint room;
    longint first;
    longint last;
    longint previous_last;
    longint last_take;
    longint current;
    longint start;
    logic [BIN_ENTRIES-1:0] left;
    logic [BIN_ENTRIES-1:0] last_set;
    logic [BIN_ENTRIES-1:0] stop;
    int free;
    int cycles;
    bit previous_splat;

    credit.delete();
    fills.delete();
    first_beat = -1;
    span = 0;
    start = -1;
    leave = -1000;
    room = -1000;
    previous_last = -1000;
    last_take = -1000;
    last_set = '0;
    previous_splat = 1'b0;
    foreach (kinds[index]) begin
      // Move to the packer's word register, which returns the credit
      load = (arrival[index] + 2 > leave) ? arrival[index] + 2 : leave;
      credit.push_back(load + 1);
      fills.push_back(0);
      leave = (load + 1 > room) ? load + 1 : room;
      case (kinds[index])
        3: begin
          room = leave + 1;
          previous_splat = 1'b0;
        end
        0: begin
          first = (leave + 1 > previous_last + 1) ? leave + 1 : previous_last + 1;
          start = (start < 0) ? first : start;
          left = masks[index];

          // Fill the lanes that the splat ahead leaves in its last cycle
          if (previous_splat && leave + 1 <= previous_last) begin
            free = LANES - $countones(last_set);
            stop = '0;
            for (int entry = 0; entry < BIN_ENTRIES; entry++) begin
              stop[entry] = (last_set[entry] && left[entry]) || (entry > 0 && stop[entry - 1]);
            end
            for (int entry = 0; entry < BIN_ENTRIES && free > 0; entry++) begin
              if (left[entry] && !stop[entry]) begin
                left[entry] = 1'b0;
                free--;
                fills[index]++;
              end
            end
            if (fills[index] > 0) begin
              last_take = previous_last;
            end
          end

          // Issue the rest, LANES a cycle, one cycle at least
          cycles = ($countones(left) + LANES - 1) / LANES;
          cycles = (cycles == 0) ? 1 : cycles;
          last = first + cycles - 1;
          span = last - start + 1;
          if (left != '0) begin
            last_take = last;
          end
          last_set = left;
          repeat (LANES * (cycles - 1)) last_set &= last_set - 1;
          previous_last = last;
          room = first;
          previous_splat = 1'b1;
        end
        default: begin
          // Sweep once the pass end is current and the lanes are empty
          current = (leave + 1 > previous_last + 1) ? leave + 1 : previous_last + 1;
          first_beat = (current > last_take + 11) ? current : last_take + 11;
          first_beat += 4;
          previous_splat = 1'b0;
        end
      endcase
    end
  endfunction

  // Words of the timed passes and their gaps
  word_t timed_splats[$];
  int timed_gaps[$];
  int timed_passes = 0;

  // Send one pass and check every credit and the first drain beat against the rule
  // A gap holds a splat back for that many cycles after the word before it has gone.
  task automatic time_pass(input int x0, input int y0, input string name, output longint span, output longint beat_after);
    entry_t state[BIN_ENTRIES];
    int kinds[$];
    logic [BIN_ENTRIES-1:0] masks[$];
    logic [BIN_ENTRIES-1:0] mask;
    longint arrival[$];
    longint credit[$];
    int serials[$];
    int fills[$];
    longint first_beat;
    int pass;
    int gap;
    bit wrong;

    // Find each splat's entries, and keep retirement out
    foreach (state[entry]) begin
      clear_entry(state[entry]);
    end
    kinds.push_back(3);
    masks.push_back('0);
    foreach (timed_splats[index]) begin
      mask = '0;
      for (int entry = 0; entry < BIN_ENTRIES; entry++) begin
        if (covers(16'(x0), 16'(y0), 1, timed_splats[index], entry)) begin
          mask[entry] = 1'b1;
          blend_entry(state[entry], alpha_of(16'(x0), 16'(y0), 1, timed_splats[index], entry), timed_splats[index]);
          if (state[entry].transmittance == 0) begin
            fail($sformatf("cycles case %s: entry %0d retires, which the case must avoid", name, entry));
          end
        end
      end
      kinds.push_back(0);
      masks.push_back(mask);
    end
    kinds.push_back(1);
    masks.push_back('0);

    // Send the pass into an idle tile
    wait_idle();
    wait_cycles(40);
    label = $sformatf("cycles case %s", name);
    pass = passes_sent;
    serials.push_back(send(pass_start_word(x0, y0, 1, random_colour())));
    foreach (timed_splats[index]) begin
      gap = (index < timed_gaps.size()) ? timed_gaps[index] : 0;
      if (gap > 0) begin
        while (send_queue.size() > 0) begin
          @(posedge clk);
        end
        wait_cycles(gap);
      end
      serials.push_back(send_splat(timed_splats[index]));
    end
    serials.push_back(send(pass_end_word()));
    wait_idle();
    foreach (serials[index]) begin
      arrival.push_back(sent_cycle[serials[index]]);
    end

    // Compare the credits and the first beat
    predict_pass(kinds, masks, arrival, credit, first_beat, span, fills);
    wrong = (bin_start_cycle[pass] != first_beat + 1);
    foreach (serials[index]) begin
      wrong |= (pop_cycle[serials[index]] != credit[index] + 1);
    end
    if (wrong) begin
      foreach (serials[index]) begin
        $display("  word %0d kind %0d mask %h: on the link at %0d, credit expected at %0d, seen at %0d, %0d entries filled",
                 index, kinds[index], masks[index], arrival[index], credit[index] + 1, pop_cycle[serials[index]], fills[index]);
      end
      $display("  first drain beat expected at %0d, seen at %0d", first_beat + 1, bin_start_cycle[pass]);
      fail($sformatf("cycles case %s: the tile's timing differs from the packing rule", name));
    end
    beat_after = first_beat - arrival[1];
    $display("[%0d] cycles: %s, %0d splats in %0d packer cycles, first drain beat %0d cycles after the first splat",
             cycle, name, timed_splats.size(), span, beat_after);
    timed_passes++;
    timed_splats.delete();
    timed_gaps.delete();
  endtask

  // Queue a rectangle of entries
  task automatic queue_rectangle(input int x0, input int y0, input int column_low, input int column_high,
                                 input int row_low, input int row_high);
    word_t splat;
    if (!find_rectangle(x0, y0, 1, column_low, column_high, row_low, row_high, splat)) begin
      fail($sformatf("cycles case: no splat covers columns %0d to %0d of rows %0d to %0d alone", column_low, column_high, row_low, row_high));
    end
    timed_splats.push_back(paint(splat, 1, 128));
  endtask

  function automatic void queue_missing(input int x0, input int y0);
    timed_splats.push_back(splat_word(x0 - 16 * 64, y0, 0, 0, 0, 10, random_colour(), 0));
  endfunction

  // Check a stated figure
  task automatic expect_figure(input string name, input string what, input longint seen, input longint stated);
    if (seen != stated) begin
      fail($sformatf("cycles case %s: %s is %0d, the specification gives %0d", name, what, seen, stated));
    end
  endtask

  // Time sequences against the packing rule and the stated latencies
  task automatic run_cycles();
    int x0;
    int y0;
    int entry;
    int radius;
    int gap;
    word_t splat;
    longint span;
    longint beat_after;

    // One splat into an idle tile
    x0 = random_origin_x(1);
    y0 = random_origin_y(1);
    timed_splats.push_back(point_splat(x0, y0, 9, 64));
    time_pass(x0, y0, "one splat", span, beat_after);
    expect_figure("one splat", "the first drain beat after the splat's arrival", beat_after, 19);

    // Full-bin splats
    x0 = random_origin_x(1);
    y0 = random_origin_y(1);
    repeat (6) timed_splats.push_back(full_bin_splat(x0, y0, 1, 1, 128));
    time_pass(x0, y0, "six full-bin splats", span, beat_after);
    expect_figure("six full-bin splats", "the packer cycles", span, 48);

    // Back-to-back five-entry splats, on the same entries and on other rows
    x0 = random_origin_x(1);
    y0 = random_origin_y(1);
    repeat (8) queue_rectangle(x0, y0, 0, 4, 0, 0);
    time_pass(x0, y0, "eight five-entry splats on entries 0 to 4", span, beat_after);
    expect_figure("eight five-entry splats", "the packer cycles", span, 12);
    x0 = random_origin_x(1);
    y0 = random_origin_y(1);
    for (int index = 0; index < 8; index++) begin
      queue_rectangle(x0, y0, 3 * (index % 2), 3 * (index % 2) + 4, 3 * (index % 2), 3 * (index % 2));
    end
    time_pass(x0, y0, "eight five-entry splats on rows 0 and 3", span, beat_after);
    expect_figure("eight five-entry splats on rows 0 and 3", "the packer cycles", span, 12);

    // One-entry splats on other entries and on one entry
    x0 = random_origin_x(1);
    y0 = random_origin_y(1);
    for (int index = 0; index < 8; index++) begin
      timed_splats.push_back(point_splat(x0, y0, index, 64));
    end
    repeat (4) timed_splats.push_back(point_splat(x0, y0, 17, 64));
    time_pass(x0, y0, "twelve one-entry splats", span, beat_after);
    expect_figure("twelve one-entry splats", "the packer cycles", span, 12);

    // Mixed sizes, ending on a fill that empties the last splat
    x0 = random_origin_x(1);
    y0 = random_origin_y(1);
    timed_splats.push_back(full_bin_splat(x0, y0, 1, 1, 128));
    queue_rectangle(x0, y0, 0, 4, 0, 0);
    queue_rectangle(x0, y0, 5, 7, 0, 0);
    queue_rectangle(x0, y0, 0, 2, 0, 2);
    queue_missing(x0, y0);
    queue_rectangle(x0, y0, 1, 7, 3, 3);
    queue_rectangle(x0, y0, 2, 4, 1, 2);
    timed_splats.push_back(point_splat(x0, y0, 31, 64));
    queue_rectangle(x0, y0, 0, 3, 0, 2);
    queue_rectangle(x0, y0, 0, 4, 0, 0);
    queue_rectangle(x0, y0, 4, 5, 3, 3);
    time_pass(x0, y0, "mixed sizes", span, beat_after);
    expect_figure("mixed sizes", "the packer cycles", span, 26);

    // Random footprints, some behind gaps
    for (int pass = 0; pass < 16; pass++) begin
      x0 = random_origin_x(1);
      y0 = random_origin_y(1);
      for (int index = 0; index < 12; index++) begin
        case (pick(0, 9))
          0: timed_splats.push_back(full_bin_splat(x0, y0, 1, 1, 128));
          1: queue_missing(x0, y0);
          2, 3: timed_splats.push_back(point_splat(x0, y0, pick(0, BIN_ENTRIES - 1), 64));
          default: begin
            entry = pick(0, BIN_ENTRIES - 1);
            radius = pick(1, 3);
            splat = place(x0, y0, 1, entry, 16, 0, 0, 0, radius);
            timed_splats.push_back(paint(splat, 1, 128));
          end
        endcase
        gap = 0;
        if (pass >= 10 && pick(0, 2) == 0) begin
          gap = pick(1, 8);
        end
        timed_gaps.push_back(gap);
      end
      if (pass >= 10) begin
        time_pass(x0, y0, $sformatf("random pass %0d with gaps", pass), span, beat_after);
      end else begin
        time_pass(x0, y0, $sformatf("random pass %0d", pass), span, beat_after);
      end
    end
    $display("[%0d] cycles: %0d passes timed, %0d bins checked", cycle, timed_passes, bins_checked);
  endtask

  // Select the test
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= longint'(seed) * 64'hD1B5_4A32_D192_ED03;
    void'(next_random());
    $display("[%0d] blend tile bench: test %s, seed %0d, clock %0.4f ns, %0d lanes", cycle, test_name, seed, period_ns, LANES);
    check_model();
    wait (reset_cycles_left == 0 && rst_n);
    last_progress = cycle;
    case (test_name)
      "workload": run_workload();
      "random": run_random(seed);
      "pass_end": run_pass_end();
      "retire": run_retire();
      "resolve": run_resolve();
      "forward": run_forward();
      "reset_pass": run_reset_pass();
      "reset": run_reset();
      "packing": run_packing();
      "cycles": begin
        run_cycles();
        run_packing();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    wait_cycles(100);
    if (in_flight.size() != 0 || feed_credits != FEED_CREDITS) begin
      fail("feed credits not all returned");
    end
    $display("[%0d] %s: %0d passes, %0d words, %0d bins checked", cycle, test_name, passes_sent, words_sent, bins_checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
