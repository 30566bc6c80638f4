--- a/tb/sajama_fsc_tb.sv
+++ b/tb/sajama_fsc_tb.sv
@@ -13,6 +13,7 @@
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_QUARTER = 2;
+  localparam int READY_HOLD = 3;
 
   // Ports
   logic clk;
@@ -69,6 +70,16 @@
   int valid_gap_percent = 0;
   int ring_gap_percent = 30;
 
+  // Holds of a block's last beat at the port
+  int hold_next = 400;
+  int hold_low = 24;
+  int hold_high = 120;
+  int hold_left = 0;
+  int hold_cycles = 0;
+  bit hold_active = 1'b0;
+  bit hold_release = 1'b0;
+  int holds_done = 0;
+
   // Sweep lengths, held in variables so that each loop body is compiled once
   int commit_offsets = 10;
   int transfer_ring_offsets = 6;
@@ -539,10 +550,13 @@
   beat_t expected_beats[$];
   int expected_frame[$];
   int expected_index[$];
+  int expected_step[$];
   beat_t received_beats[$];
   longint received_cycles[$];
+  int received_holds[$];
   int frames_checked = 0;
   longint beats_checked = 0;
+  longint block_ends [5];
   int received_frame = -1;
   int block_log_frame[$];
   longint block_log_cycle[$];
@@ -552,27 +566,72 @@
     return $sformatf("frame %0d block %0d line %0d beat %0d", frame, index / 256, (index % 256) / 16, index % 16);
   endfunction
 
+  function automatic string rate_name(input int step);
+    case (step)
+      1: return "full";
+      2: return "half";
+      4: return "quarter";
+      default: return "culled";
+    endcase
+  endfunction
+
+  // Rates of a frame's blocks, one letter a block and rows apart
+  function automatic string rate_text(input frame_config_t settings);
+    string text;
+    text = "";
+    for (int block_y = 0; block_y < int'(settings.blocks_y); block_y++) begin
+      if (block_y > 0) begin
+        text = {text, " "};
+      end
+      for (int block_x = 0; block_x < int'(settings.blocks_x); block_x++) begin
+        case (block_step(settings, block_x, block_y))
+          1: text = {text, "F"};
+          2: text = {text, "H"};
+          4: text = {text, "Q"};
+          default: text = {text, "C"};
+        endcase
+      end
+    end
+    return text;
+  endfunction
+
   function automatic void check_beats();
     while (received_beats.size() > 0 && expected_beats.size() > 0) begin
       beat_t got;
       beat_t want;
       int frame;
       int index;
+      int step;
+      int held;
       longint when;
       got = received_beats.pop_front();
       when = received_cycles.pop_front();
+      held = received_holds.pop_front();
       want = expected_beats.pop_front();
       frame = expected_frame.pop_front();
       index = expected_index.pop_front();
+      step = expected_step.pop_front();
+      if (got[63] !== want[63]) begin
+        fail($sformatf("bit 63 (block last) is %b at %s (cycle %0d), expected %b: got flags %b, expected flags %b",
+                       got[63], beat_position(frame, index), when, want[63], got[63:60], want[63:60]));
+      end
       if (got !== want) begin
         fail($sformatf("pixel mismatch at %s (cycle %0d): got flags %b left %s right %s, expected flags %b left %s right %s",
                        beat_position(frame, index), when, got[63:60], pixel_text(got[29:0]), pixel_text(got[59:30]),
                        want[63:60], pixel_text(want[29:0]), pixel_text(want[59:30])));
       end
       beats_checked++;
+      if (want[63]) begin
+        block_ends[step]++;
+      end
+      if (held > 0) begin
+        $display("[cycle %0d] last beat of %s block %0d of frame %0d held %0d cycles with pix_out_ready low, then taken: flags %b",
+                 when, rate_name(step), index / 256, frame, held, got[63:60]);
+      end
       if (want[62]) begin
         frames_checked++;
-        $display("[cycle %0d] frame %0d checked, %0d beats in all", cycle, frame, beats_checked);
+        $display("[cycle %0d] frame %0d checked, %0d beats in all, flags %b on the last beat of a %s block",
+                 cycle, frame, beats_checked, got[63:60], rate_name(step));
       end
     end
   endfunction
@@ -596,6 +655,7 @@
   initial begin
     int frame;
     int count;
+    int step;
     frame_config_t settings;
     word_t stream[$];
     beat_t beats[$];
@@ -612,9 +672,13 @@
         end
         frame_beats(settings, stream, beats);
         foreach (beats[index]) begin
+          if (index % 256 == 0) begin
+            step = block_step(settings, (index / 256) % int'(settings.blocks_x), (index / 256) / int'(settings.blocks_x));
+          end
           expected_beats.push_back(beats[index]);
           expected_frame.push_back(frame);
           expected_index.push_back(index);
+          expected_step.push_back(step);
         end
         check_beats();
       end
@@ -680,6 +744,47 @@
     endcase
   endfunction
 
+  // Place of the next beat in its block, as the port has counted it
+  int block_beat = 0;
+  bit frame_due = 1'b1;
+  bit reset_watch = 1'b0;
+  longint beats_taken = 0;
+
+  // Check the flags against the beat's place, apart from the model
+  function automatic void check_block_flags(input beat_t beat);
+    if (beat[63] !== (block_beat == 255)) begin
+      fail($sformatf("bit 63 (block last) is %b on beat %0d of its block: flags %b", beat[63], block_beat + 1, beat[63:60]));
+    end
+    if (beat[61] !== (block_beat == 0)) begin
+      fail($sformatf("bit 61 (block first) is %b on beat %0d of its block: flags %b", beat[61], block_beat + 1, beat[63:60]));
+    end
+    if (beat[62] && !beat[63]) begin
+      fail($sformatf("bit 62 (frame last) without bit 63 (block last): flags %b", beat[63:60]));
+    end
+    if (block_beat == 0 && beat[60] !== frame_due) begin
+      fail($sformatf("bit 60 (frame first) is %b on the first beat of a block, expected %b: flags %b",
+                     beat[60], frame_due, beat[63:60]));
+    end
+
+    // Report the first block after a reset
+    if (reset_watch && block_beat == 0) begin
+      $display("[cycle %0d] first beat after the reset: flags %b", cycle, beat[63:60]);
+    end
+    if (reset_watch && block_beat == 255) begin
+      $display("[cycle %0d] bit 63 on beat 256 of the first block after the reset: flags %b", cycle, beat[63:60]);
+      reset_watch = 1'b0;
+    end
+
+    if (beat[60] && block_beat == 0) begin
+      frame_due = 1'b0;
+    end
+    if (beat[62]) begin
+      frame_due = 1'b1;
+    end
+    block_beat = (block_beat == 255) ? 0 : block_beat + 1;
+    beats_taken++;
+  endfunction
+
   // A core reset cuts every frame that has not left completely.
   function automatic void core_reset_release_scoreboard();
     check_beats();
@@ -692,6 +797,13 @@
     expected_beats = {};
     expected_frame = {};
     expected_index = {};
+    expected_step = {};
+    block_beat = 0;
+    frame_due = 1'b1;
+    reset_watch = 1'b1;
+    hold_active = 1'b0;
+    hold_release = 1'b0;
+    hold_left = 0;
     expect_sequence_error = 1'b0;
     expect_config_error = 1'b0;
     tracker_core_release();
@@ -736,6 +848,28 @@
   bit pix_stalled = 1'b0;
   beat_t pix_stalled_data;
 
+  // Keep pix_out_ready low while a block's last beat waits at the port
+  function automatic bit hold_ready();
+    if (hold_active && hold_left > 0) begin
+      hold_left--;
+      hold_cycles++;
+      return 1'b0;
+    end
+    if (hold_active) begin
+      hold_active = 1'b0;
+      hold_release = 1'b1;
+      return 1'b1;
+    end
+    if (rst_n && pix_out_valid === 1'b1 && pix_out_data[63] === 1'b1) begin
+      hold_active = 1'b1;
+      hold_left = hold_next - 1;
+      hold_cycles = 1;
+      hold_next = random_range(hold_low, hold_high);
+      return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
   always @(posedge clk) begin
     if (pix_pending) begin
       beat_t beat;
@@ -753,7 +887,13 @@
       end
       received_beats.push_back(beat);
       received_cycles.push_back(cycle);
+      received_holds.push_back((hold_release && beat[63]) ? hold_cycles : 0);
+      if (hold_release && beat[63]) begin
+        hold_release = 1'b0;
+        holds_done++;
+      end
       check_beats();
+      check_block_flags(beat);
     end
   end
 
@@ -768,7 +908,10 @@
       // Hold a beat that was not taken
       if (pix_stalled && rst_n && core_high_age > 4) begin
         if (!pix_out_valid) begin
-          fail("pix_out_valid dropped before its beat was taken");
+          fail($sformatf("pix_out_valid dropped before its beat was taken: flags %b", pix_stalled_data[63:60]));
+        end else if (pix_out_data[63] !== pix_stalled_data[63]) begin
+          fail($sformatf("bit 63 (block last) changed from %b to %b before its beat was taken",
+                         pix_stalled_data[63], pix_out_data[63]));
         end else if (pix_out_data !== pix_stalled_data) begin
           fail("pix_out_data changed before its beat was taken");
         end
@@ -777,6 +920,7 @@
     case (ready_mode)
       READY_RANDOM: pix_out_ready = chance(ready_percent);
       READY_QUARTER: pix_out_ready = (cycle % 4) == 0;
+      READY_HOLD: pix_out_ready = hold_ready();
       default: pix_out_ready = 1'b1;
     endcase
     // Take no beat before the power-on reset has acted, since the start state drives the port
@@ -1982,6 +2126,86 @@
     check_status();
   endtask
 
+  // Block ends: held beats, culled blocks beside every rate, core resets in mid-block
+  // The first screen puts single culled blocks between blocks of every rate, the
+  // second puts runs of two between them, and the third closes its frame on a full block.
+  task automatic test_block_last();
+    frame_config_t singles;
+    frame_config_t runs;
+    frame_config_t pair;
+    int frame;
+    longint start;
+    longint cut;
+    watchdog_limit = 40000;
+    singles = make_config(2, 6, -32, -4, 18, 24, 36, random_colour(), 4095);
+    runs = make_config(3, 3, -104, 28, 76, 80, 86, random_colour(), 600);
+    pair = make_config(2, 1, 16, 0, 8, 40, 60, random_colour(), 4095);
+    if (rate_text(singles) != "CC QC FC HC QC CC" || rate_text(runs) != "QCC HCC FCC" || rate_text(pair) != "HF") begin
+      fail($sformatf("block_last: rates %s, %s and %s are not the planned screens",
+                     rate_text(singles), rate_text(runs), rate_text(pair)));
+    end
+    bring_up(singles);
+    configure(runs);
+    repeat (TAKE_MARGIN + 1) @(posedge ring_clk);
+
+    // Hold every block's last beat, the first for 400 cycles
+    $display("[cycle %0d] block_last: single culled blocks, rates %s, every block end held", cycle, rate_text(singles));
+    ready_mode = READY_HOLD;
+    hold_next = 400;
+    frame = frames_opened;
+    send_frame(newest_number, STYLE_RANDOM, 2, 6);
+    wait_frame_opened(frame);
+    wait_words_sent();
+    repeat (30) @(posedge ring_clk);
+    configure(pair);
+    repeat (TAKE_MARGIN + 1) @(posedge ring_clk);
+
+    // Culled runs, with random ready once the held frame has left
+    // The next frame's first beat must open a block, which shows that the last held beat left once.
+    send_frame(newest_number, STYLE_RANDOM, 2, 6);
+    while (frames_checked <= frame) begin
+      @(negedge clk);
+    end
+    start = beats_taken;
+    while (beats_taken == start) begin
+      @(negedge clk);
+    end
+    $display("[cycle %0d] block_last: %0d block ends held, each taken once", cycle, holds_done);
+    if (holds_done != int'(singles.blocks_x) * int'(singles.blocks_y)) begin
+      fail($sformatf("block_last: %0d block ends were held, one for each of %0d blocks", holds_done,
+                     int'(singles.blocks_x) * int'(singles.blocks_y)));
+    end
+    $display("[cycle %0d] block_last: culled runs, rates %s, random ready", cycle, rate_text(runs));
+    ready_mode = READY_RANDOM;
+    ready_percent = 70;
+    wait_output_done();
+
+    // Core reset in the middle of the second block
+    ready_mode = READY_ALWAYS;
+    start = beats_taken;
+    cut = random_range(20, 230);
+    send_frame(newest_number, STYLE_RANDOM, 1, 4);
+    while (beats_taken < start + 256 + cut) begin
+      @(negedge clk);
+    end
+    $display("[cycle %0d] block_last: core reset after beat %0d of block 1, rates %s", cycle, block_beat, rate_text(pair));
+    core_reset(16);
+
+    // Core reset while a block's last beat waits at the port
+    ready_mode = READY_HOLD;
+    hold_next = 300;
+    send_frame(1, STYLE_RANDOM, 1, 4);
+    while (!(hold_active && hold_cycles >= 60)) begin
+      @(negedge clk);
+    end
+    $display("[cycle %0d] block_last: core reset while a block end is held, flags %b", cycle, pix_out_data[63:60]);
+    core_reset(16);
+    ready_mode = READY_ALWAYS;
+    send_frame(1, STYLE_RANDOM, 1, 4);
+    wait_output_done();
+    check_status();
+  endtask
+
   // Watchdog and main sequence
   initial begin
     forever begin
@@ -2027,6 +2251,7 @@
       "errors": test_errors();
       "tiles": test_tiles();
       "fills": test_fills();
+      "block_last": test_block_last();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2040,6 +2265,9 @@
     end
     $display("%0d frames, %0d beats, %0d splat words, %0d ring packets, %0d commits checked in %0d cycles",
              frames_checked, beats_checked, words_accepted, ring_packets, commits_made, cycle);
+    $display("bit 63 checked on %0d beats, high on %0d block ends: %0d full, %0d half, %0d quarter, %0d culled",
+             beats_checked, block_ends[1] + block_ends[2] + block_ends[4] + block_ends[0],
+             block_ends[1], block_ends[2], block_ends[4], block_ends[0]);
     $display("BENCH PASS");
     $finish;
   end
--- a/design.json
+++ b/design.json
@@ -81,7 +81,8 @@
       "+test=resets",
       "+test=errors",
       "+test=tiles",
-      "+test=fills"
+      "+test=fills",
+      "+test=block_last"
     ],
     "timescale": "1ns/1ps"
   },
