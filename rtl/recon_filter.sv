// Reconstruction filter
module recon_filter
  import fsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // queues from the feeder
  input  logic frame_info_valid,
  output logic frame_info_ready,
  input  frame_info_t frame_info,
  input  logic block_info_valid,
  output logic block_info_ready,
  input  block_info_t block_info,

  // pixel port
  output logic pix_out_valid,
  input  logic pix_out_ready,
  output logic [63:0] pix_out_data,

  // tile buffer: read request, data the cycle after, bin pointers per tile
  output logic tile_read_valid,
  output logic [2:0] tile_read_tile,
  output logic [7:0] tile_read_address,
  input  logic [59:0] tile_read_data,
  input  logic [TILES-1:0][4:0] tile_ready_pointer,
  output logic [TILES-1:0][4:0] tile_free_pointer,

  // row buffer: read request, right pixel the cycle after, and bottom-line writes
  output logic row_read_valid,
  output logic [9:0] row_read_word,
  input  logic [29:0] row_read_pixel,
  output logic row_write_valid,
  output logic [9:0] row_write_word,
  output logic [59:0] row_write_data
);

  // Beats issued and not yet taken from the queue: eight in the pipeline and
  // one more, so that the queue sustains one beat a cycle.
  localparam int OUTPUT_DEPTH = 9;

  logic next_valid;
  logic next_take;
  logic [1:0] next_rate;
  logic [5:0] next_column;
  logic [6:0] next_row;
  logic [2:0] next_tile;
  logic next_last;
  logic [29:0] next_background;
  logic [11:0] next_threshold;

  logic beat_valid;
  logic [1:0] beat_rate;
  logic [3:0] beat_line;
  logic [3:0] beat_index;
  logic [5:0] beat_column;
  logic beat_left_edge;
  logic beat_top_edge;
  logic [2:0] beat_flags;
  logic [29:0] beat_background;
  logic [11:0] beat_threshold;
  logic beat_corner_read;
  logic beat_retire;

  logic sample_valid;
  logic sample_interpolated;
  logic [1:0] sample_shift;
  logic [3:0] sample_line;
  logic [3:0] sample_index;
  logic [5:0] sample_column;
  logic [2:0] sample_flags;
  logic [11:0] sample_threshold;
  logic [3:0][29:0] sample_points;
  logic [3:0][4:0] left_weights;
  logic [3:0][4:0] right_weights;

  logic pixel_valid;
  logic [3:0] pixel_line;
  logic [3:0] pixel_index;
  logic [5:0] pixel_column;
  logic [2:0] pixel_flags;
  logic [59:0] pixel_data;

  logic block_last;
  logic queue_room;
  logic queue_valid;
  logic [63:0] queue_data;
  logic queue_ready;
  logic bottom_line;
  logic row_write_clk;
  logic output_clk;
  logic [63:0] output_data;

  // Blocks of each frame
  filter_walker u_walker (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .frame_info_valid(frame_info_valid),
    .frame_info_ready(frame_info_ready),
    .frame_info(frame_info),
    .block_info_valid(block_info_valid),
    .block_info_ready(block_info_ready),
    .block_info(block_info),
    .next_valid(next_valid),
    .next_take(next_take),
    .next_rate(next_rate),
    .next_column(next_column),
    .next_row(next_row),
    .next_tile(next_tile),
    .next_last(next_last),
    .next_background(next_background),
    .next_threshold(next_threshold)
  );

  // Beats and buffer reads
  filter_sequencer #(
    .OUTPUT_DEPTH(OUTPUT_DEPTH)
  ) u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .next_valid(next_valid),
    .next_take(next_take),
    .next_rate(next_rate),
    .next_column(next_column),
    .next_row(next_row),
    .next_tile(next_tile),
    .next_last(next_last),
    .next_background(next_background),
    .next_threshold(next_threshold),
    .ready_pointer(tile_ready_pointer),
    .free_pointer(tile_free_pointer),
    .tile_read_valid(tile_read_valid),
    .tile_read_tile(tile_read_tile),
    .tile_read_address(tile_read_address),
    .row_read_valid(row_read_valid),
    .row_read_word(row_read_word),
    .beat_retire(beat_retire),
    .beat_valid(beat_valid),
    .beat_rate(beat_rate),
    .beat_line(beat_line),
    .beat_index(beat_index),
    .beat_column(beat_column),
    .beat_left_edge(beat_left_edge),
    .beat_top_edge(beat_top_edge),
    .beat_flags(beat_flags),
    .beat_background(beat_background),
    .beat_threshold(beat_threshold),
    .beat_corner_read(beat_corner_read)
  );

  // Four samples and weights per beat
  filter_samples u_samples (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_rate(beat_rate),
    .beat_line(beat_line),
    .beat_index(beat_index),
    .beat_column(beat_column),
    .beat_left_edge(beat_left_edge),
    .beat_top_edge(beat_top_edge),
    .beat_flags(beat_flags),
    .beat_background(beat_background),
    .beat_threshold(beat_threshold),
    .beat_tile_read(tile_read_valid),
    .beat_row_read(row_read_valid),
    .beat_corner_read(beat_corner_read),
    .tile_data(tile_read_data),
    .row_pixel(row_read_pixel),
    .column_write(pixel_valid && (pixel_index == 4'd15)),
    .column_line(pixel_line),
    .column_pixel(pixel_data[59:30]),
    .sample_valid(sample_valid),
    .sample_interpolated(sample_interpolated),
    .sample_shift(sample_shift),
    .sample_line(sample_line),
    .sample_index(sample_index),
    .sample_column(sample_column),
    .sample_flags(sample_flags),
    .sample_threshold(sample_threshold),
    .sample_points(sample_points),
    .left_weights(left_weights),
    .right_weights(right_weights)
  );

  // Edge test, sums and rounding
  filter_interpolate u_interpolate (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sample_valid(sample_valid),
    .sample_interpolated(sample_interpolated),
    .sample_shift(sample_shift),
    .sample_line(sample_line),
    .sample_index(sample_index),
    .sample_column(sample_column),
    .sample_flags(sample_flags),
    .sample_threshold(sample_threshold),
    .sample_points(sample_points),
    .left_weights(left_weights),
    .right_weights(right_weights),
    .pixel_valid(pixel_valid),
    .pixel_line(pixel_line),
    .pixel_index(pixel_index),
    .pixel_column(pixel_column),
    .pixel_flags(pixel_flags),
    .pixel_data(pixel_data)
  );

  // Bottom line into the row buffer
  // With one block column the next block reads this line back. Its read of a
  // word is issued at least 14 beats after the beat that writes the word, more
  // than the pipeline and a held write take.
  assign bottom_line = pixel_valid && (pixel_line == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write_valid <= 1'b0;
    end else begin
      row_write_valid <= bottom_line;
    end
  end

  fsc_clock_gate u_row_write_gate (
    .clk(clk),
    .enable(bottom_line),
    .test_enable(scan_en),
    .gated_clk(row_write_clk)
  );

  always_ff @(posedge row_write_clk) begin
    row_write_word <= {pixel_column, pixel_index};
    row_write_data <= pixel_data;
  end

  // Output queue
  // Bit 63 marks a block's last beat: line 15, beat 15.
  assign block_last = (pixel_line == 4'd15) && (pixel_index == 4'd15);

  fsc_fifo #(
    .WIDTH(64),
    .DEPTH(OUTPUT_DEPTH)
  ) u_output_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .push_valid(pixel_valid),
    .push_ready(queue_room),
    .push_data({block_last, pixel_flags, pixel_data}),
    .pop_valid(queue_valid),
    .pop_ready(queue_ready),
    .pop_data(queue_data)
  );

  assign queue_ready = !pix_out_valid || pix_out_ready;
  assign beat_retire = queue_valid && queue_ready;

  // Pixel port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_out_valid <= 1'b0;
    end else if (queue_ready) begin
      pix_out_valid <= queue_valid;
    end
  end

  fsc_clock_gate u_output_gate (
    .clk(clk),
    .enable(beat_retire || !rst_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      output_data <= '0;
    end else begin
      output_data <= queue_data;
    end
  end

  assign pix_out_data = output_data;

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

  // Queue check
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!pixel_valid || queue_room)
        else $error("recon_filter: output queue overrun");
    end
  end

endmodule
