// Splat feeder
module splat_feeder (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  logic [127:0] in_data,
  output logic accept_open,
  output logic [7:0] feed_valid,
  output logic [127:0] feed_data,
  input  logic [7:0] feed_credit,
  output logic cfg_req,
  output logic cfg_reload,
  input  logic cfg_ack,
  input  logic cfg_new,
  input  fsc_pkg::config_t cfg_data,
  output logic [15:0] status,
  output logic frame_info_valid,
  input  logic frame_info_ready,
  output fsc_pkg::frame_info_t frame_info,
  output logic block_info_valid,
  input  logic block_info_ready,
  output fsc_pkg::block_info_t block_info
);

  import fsc_pkg::*;

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_ADVANCE,
    SEQ_START,
    SEQ_STREAM,
    SEQ_END,
    SEQ_AFTER
  } sequence_t;

  typedef enum logic [1:0] {
    SOURCE_SPLAT,
    SOURCE_START,
    SOURCE_END
  } source_t;

  // configuration
  logic config_idle;
  logic holds;
  logic [7:0] newest_number;
  config_t selected;
  logic miss;
  logic work_clk;
  logic [6:0] work_blocks_x;
  logic [7:0] work_blocks_y;
  logic signed [11:0] work_gaze_x;
  logic signed [11:0] work_gaze_y;
  logic [11:0] work_r_full;
  logic [11:0] work_r_half;
  logic [11:0] work_r_quarter;
  logic [29:0] work_background;
  logic frame_info_clk;

  // walker and ring map
  logic radius_load;
  logic map_ready;
  logic block_valid;
  logic signed [11:0] centre_x;
  logic signed [11:0] centre_y;
  logic rate_valid;
  logic [1:0] rate;
  logic pass_complete;
  logic schedule_done;
  logic [3:0] pass_size;
  logic [7:0][11:0] next_x;
  logic [7:0][11:0] next_y;
  logic [7:0][1:0] next_rate;

  // input stage
  logic signed [11:0] splat_x;
  logic signed [11:0] splat_y;
  logic [12:0] radius;
  logic signed [12:0] high_x;
  logic signed [12:0] high_y;
  logic signed [12:0] low_x;
  logic signed [12:0] low_y;
  logic round_x;
  logic round_y;
  logic [2:0][12:0] first_x;
  logic [2:0][12:0] first_y;
  logic s1_valid;
  logic s1_clk;
  logic [127:0] s1_word;
  logic signed [12:0] s1_high_x;
  logic signed [12:0] s1_high_y;
  logic [2:0][12:0] s1_first_x;
  logic [2:0][12:0] s1_first_y;
  logic [2:0] s1_hit_x;
  logic [2:0] s1_hit_y;
  logic s1_advance;
  logic window;

  // overlap stage
  logic [7:0] covered;
  logic s2_valid;
  logic s2_clk;
  logic [127:0] s2_word;
  logic [7:0] s2_mask;
  logic [1:0] s2_kind;

  // current pass
  logic pass_clk;
  logic [7:0][11:0] pass_x;
  logic [7:0][11:0] pass_y;
  logic [7:0][1:0] pass_rate;
  logic [7:0] pass_mask;
  logic [2:0] pass_last;
  logic [2:0] start_index;
  logic [127:0] start_word;

  // credits
  logic [3:0] credit_count [8];
  logic [7:0] credit_ready;

  // sequencer
  sequence_t state;
  sequence_t next_state;
  logic resolving;
  logic next_resolving;
  logic consume;
  logic send;
  logic [7:0] send_mask;
  source_t source;
  logic take;
  logic open;
  logic open_allowed;
  logic pass_ready;
  logic splat_blocked;
  logic end_ready;
  logic start_step;
  logic sequence_fault;
  logic sequence_error;
  logic config_error;
  logic feed_clk;

  // Take and hold configurations
  feeder_config u_config (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_reload(cfg_reload),
    .cfg_ack(cfg_ack),
    .cfg_new(cfg_new),
    .cfg_data(cfg_data),
    .fetch(open),
    .idle(config_idle),
    .holds(holds),
    .newest_number(newest_number),
    .number(s2_word[7:0]),
    .selected(selected),
    .miss(miss)
  );

  assign accept_open = holds;
  assign status = {newest_number, 5'd0, holds, config_error, sequence_error};

  // Keep the frame's own configuration
  fsc_clock_gate u_work_gate (
    .clk(clk),
    .enable(open),
    .test_enable(scan_en),
    .gated_clk(work_clk)
  );

  always_ff @(posedge work_clk) begin
    work_blocks_x <= selected.blocks_x;
    work_blocks_y <= selected.blocks_y;
    work_gaze_x <= selected.gaze_x;
    work_gaze_y <= selected.gaze_y;
    work_r_full <= selected.r_full;
    work_r_half <= selected.r_half;
    work_r_quarter <= selected.r_quarter;
    work_background <= selected.background;
  end

  // Queue the frame's settings
  fsc_clock_gate u_frame_info_gate (
    .clk(clk),
    .enable(open),
    .test_enable(scan_en),
    .gated_clk(frame_info_clk)
  );

  always_ff @(posedge frame_info_clk) begin
    frame_info.blocks_x <= selected.blocks_x;
    frame_info.blocks_y <= selected.blocks_y;
    frame_info.background <= selected.background;
    frame_info.edge_threshold <= selected.edge_threshold;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_info_valid <= 1'b0;
    end else if (open) begin
      frame_info_valid <= 1'b1;
    end else if (frame_info_ready) begin
      frame_info_valid <= 1'b0;
    end
  end

  // Walk the block schedule
  block_walker u_walker (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .open(open),
    .blocks_x(work_blocks_x),
    .blocks_y(work_blocks_y),
    .radius_load(radius_load),
    .map_ready(map_ready),
    .block_valid(block_valid),
    .centre_x(centre_x),
    .centre_y(centre_y),
    .rate_valid(rate_valid),
    .rate(rate),
    .pass_complete(pass_complete),
    .schedule_done(schedule_done),
    .pass_size(pass_size),
    .pass_x(next_x),
    .pass_y(next_y),
    .pass_rate(next_rate),
    .pass_take(take),
    .frame_info_valid(frame_info_valid),
    .block_info_valid(block_info_valid),
    .block_info_ready(block_info_ready),
    .block_info(block_info)
  );

  ring_map u_ring_map (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .radius_load(radius_load),
    .ready(map_ready),
    .block_valid(block_valid),
    .centre_x(centre_x),
    .centre_y(centre_y),
    .gaze_x(work_gaze_x),
    .gaze_y(work_gaze_y),
    .r_full(work_r_full),
    .r_half(work_r_half),
    .r_quarter(work_r_quarter),
    .rate_valid(rate_valid),
    .rate(rate)
  );

  // Find the splat span in whole pixels
  // Entry sample points sit at 16 p + 8, so the covered points of a splat are
  // the pixels p from low to high - 1, and a bin at step s samples every
  // pixel with p + 1 a multiple of s.
  assign splat_x = $signed(in_data[15:4]);
  assign splat_y = $signed(in_data[31:20]);
  assign radius = {5'd0, in_data[125:118]};
  assign high_x = 13'(splat_x) + $signed(radius) + $signed({12'd0, in_data[3]});
  assign high_y = 13'(splat_y) + $signed(radius) + $signed({12'd0, in_data[19]});
  assign round_x = (in_data[3:0] > 4'd8);
  assign round_y = (in_data[19:16] > 4'd8);
  assign low_x = 13'(splat_x) - $signed(radius) + $signed({12'd0, round_x});
  assign low_y = 13'(splat_y) - $signed(radius) + $signed({12'd0, round_y});

  // Move the span start back by a bin's width, per step
  assign first_x[0] = 13'(splat_x) - $signed(radius) + (round_x ? -13'sd6 : -13'sd7);
  assign first_x[1] = 13'(splat_x) - $signed(radius) + (round_x ? -13'sd13 : -13'sd14);
  assign first_x[2] = 13'(splat_x) - $signed(radius) + (round_x ? -13'sd27 : -13'sd28);
  assign first_y[0] = 13'(splat_y) - $signed(radius) + (round_y ? -13'sd2 : -13'sd3);
  assign first_y[1] = 13'(splat_y) - $signed(radius) + (round_y ? -13'sd5 : -13'sd6);
  assign first_y[2] = 13'(splat_y) - $signed(radius) + (round_y ? -13'sd11 : -13'sd12);

  // Register the span
  assign in_ready = !s1_valid || s1_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (in_ready) begin
      s1_valid <= in_valid;
    end
  end

  fsc_clock_gate u_s1_gate (
    .clk(clk),
    .enable(in_valid && in_ready),
    .test_enable(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_word <= in_data;
    s1_high_x <= high_x;
    s1_high_y <= high_y;
    s1_first_x <= first_x;
    s1_first_y <= first_y;
    s1_hit_x[0] <= (high_x != low_x);
    s1_hit_x[1] <= (high_x[12:1] != low_x[12:1]);
    s1_hit_x[2] <= (high_x[12:2] != low_x[12:2]);
    s1_hit_y[0] <= (high_y != low_y);
    s1_hit_y[1] <= (high_y[12:1] != low_y[12:1]);
    s1_hit_y[2] <= (high_y[12:2] != low_y[12:2]);
  end

  // Test the bins of the pass
  for (genvar tile = 0; tile < 8; tile++) begin : g_overlap
    bin_overlap u_overlap (
      .bin_x(pass_x[tile]),
      .bin_y(pass_y[tile]),
      .rate(pass_rate[tile]),
      .hit_x(s1_hit_x),
      .hit_y(s1_hit_y),
      .high_x(s1_high_x),
      .high_y(s1_high_y),
      .first_x(s1_first_x),
      .first_y(s1_first_y),
      .covered(covered[tile])
    );
  end

  // A word moves on only while the current pass registers hold its pass.
  // Control words stop the words behind them until the next pass is loaded.
  assign window = !(s2_valid && (s2_kind != KIND_SPLAT))
               && ((state == SEQ_IDLE) || (state == SEQ_AFTER) || (state == SEQ_STREAM)
                   || ((state == SEQ_START) && !resolving));
  assign s1_advance = s1_valid && (!s2_valid || consume) && window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (s1_advance) begin
      s2_valid <= 1'b1;
    end else if (consume) begin
      s2_valid <= 1'b0;
    end
  end

  fsc_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_advance),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_word <= s1_word;
    s2_mask <= covered & pass_mask;
  end

  assign s2_kind = s2_word[127:126];

  // Load the current pass
  fsc_clock_gate u_pass_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_x <= next_x;
    pass_y <= next_y;
    pass_rate <= next_rate;
    pass_last <= 3'(pass_size - 4'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_mask <= '0;
      start_index <= '0;
    end else begin
      if (take) begin
        pass_mask <= 8'(9'd1 << pass_size) - 8'd1;
        start_index <= '0;
      end else if (start_step) begin
        start_index <= start_index + 3'd1;
      end
    end
  end

  assign start_word = {KIND_PASS_START, 62'd0, work_background, pass_rate[start_index],
                       pass_y[start_index], 4'b1000, pass_x[start_index], 4'b1000};

  // Check credits and queues
  assign pass_ready = pass_complete && !block_info_valid;
  assign splat_blocked = |(s2_mask & ~credit_ready);
  assign end_ready = &(credit_ready | ~pass_mask);
  assign open_allowed = config_idle && (!frame_info_valid || frame_info_ready);

  // Follow the schedule
  always_comb begin
    next_state = state;
    next_resolving = resolving;
    consume = 1'b0;
    send = 1'b0;
    send_mask = '0;
    source = SOURCE_SPLAT;
    take = 1'b0;
    open = 1'b0;
    start_step = 1'b0;
    sequence_fault = 1'b0;
    case (state)
      SEQ_IDLE: begin
        if (s2_valid) begin
          if (s2_kind != KIND_FRAME_START) begin
            consume = 1'b1;
          end else if (open_allowed) begin
            consume = 1'b1;
            open = 1'b1;
            next_resolving = 1'b0;
            next_state = SEQ_ADVANCE;
          end
        end
      end
      SEQ_ADVANCE: begin
        if (pass_ready) begin
          take = 1'b1;
          next_state = SEQ_START;
        end else if (schedule_done) begin
          next_state = resolving ? SEQ_IDLE : SEQ_AFTER;
        end
      end
      SEQ_START: begin
        if (credit_ready[start_index]) begin
          send = 1'b1;
          send_mask = 8'(1) << start_index;
          source = SOURCE_START;
          start_step = 1'b1;
          if (start_index == pass_last) begin
            next_state = resolving ? SEQ_END : SEQ_STREAM;
          end
        end
      end
      SEQ_STREAM: begin
        if (s2_valid) begin
          case (s2_kind)
            KIND_SPLAT: begin
              if (!splat_blocked) begin
                consume = 1'b1;
                send = |s2_mask;
                send_mask = s2_mask;
              end
            end
            KIND_PASS_END: begin
              if (end_ready) begin
                consume = 1'b1;
                send = 1'b1;
                send_mask = pass_mask;
                source = SOURCE_END;
                if (pass_ready) begin
                  take = 1'b1;
                  next_state = SEQ_START;
                end else if (schedule_done) begin
                  next_state = SEQ_AFTER;
                end else begin
                  next_state = SEQ_ADVANCE;
                end
              end
            end
            KIND_FRAME_END: begin
              consume = 1'b1;
              sequence_fault = 1'b1;
              next_resolving = 1'b1;
              next_state = SEQ_END;
            end
            default: begin
              sequence_fault = 1'b1;
              next_resolving = 1'b1;
              next_state = SEQ_END;
            end
          endcase
        end
      end
      SEQ_END: begin
        if (end_ready) begin
          send = 1'b1;
          send_mask = pass_mask;
          source = SOURCE_END;
          if (pass_ready) begin
            take = 1'b1;
            next_state = SEQ_START;
          end else if (schedule_done) begin
            next_state = SEQ_IDLE;
          end else begin
            next_state = SEQ_ADVANCE;
          end
        end
      end
      default: begin
        if (s2_valid) begin
          case (s2_kind)
            KIND_FRAME_END: begin
              consume = 1'b1;
              next_state = SEQ_IDLE;
            end
            KIND_FRAME_START: begin
              sequence_fault = 1'b1;
              next_state = SEQ_IDLE;
            end
            default: begin
              consume = 1'b1;
              sequence_fault = 1'b1;
            end
          endcase
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      resolving <= 1'b0;
      sequence_error <= 1'b0;
      config_error <= 1'b0;
    end else begin
      state <= next_state;
      resolving <= next_resolving;
      if (sequence_fault) begin
        sequence_error <= 1'b1;
      end
      if (open && miss) begin
        config_error <= 1'b1;
      end
    end
  end

  // Count credits, eight per tile at reset
  for (genvar tile = 0; tile < 8; tile++) begin : g_credit
    logic [3:0] credit_next;

    assign credit_next = credit_count[tile] - {3'd0, send_mask[tile]} + {3'd0, feed_credit[tile]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[tile] <= 4'(FEED_CREDITS);
        credit_ready[tile] <= 1'b1;
      end else begin
        credit_count[tile] <= credit_next;
        credit_ready[tile] <= (credit_next != 4'd0);
      end
    end
  end

  // Note a reset
  // Simulation alone reads this bit. The checks below judge state, which means nothing until
  // reset has been sampled once, and synthesis drops the bit as only assertions read it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Send only on held credits
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(|(send_mask & ~credit_ready))) else $error("feed word sent without a credit");
    end
  end

  // Drive the feed bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= '0;
    end else begin
      feed_valid <= send_mask;
    end
  end

  fsc_clock_gate u_feed_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    case (source)
      SOURCE_START: feed_data <= start_word;
      SOURCE_END: feed_data <= {KIND_PASS_END, 126'd0};
      default: feed_data <= s2_word;
    endcase
  end

endmodule
