// Sample assembly of the reconstruction filter
module filter_samples
  import fsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // beat from the request stage
  input  logic beat_valid,
  input  logic [1:0] beat_rate,
  input  logic [3:0] beat_line,
  input  logic [3:0] beat_index,
  input  logic [5:0] beat_column,
  input  logic beat_left_edge,
  input  logic beat_top_edge,
  input  logic [2:0] beat_flags,
  input  logic [29:0] beat_background,
  input  logic [11:0] beat_threshold,
  input  logic beat_tile_read,
  input  logic beat_row_read,
  input  logic beat_corner_read,

  // read data, the cycle after the request stage
  input  logic [59:0] tile_data,
  input  logic [29:0] row_pixel,

  // right column of finished beats
  input  logic column_write,
  input  logic [3:0] column_line,
  input  logic [29:0] column_pixel,

  // samples: 0 P11, 1 P01 (left), 2 P10 (above), 3 P00 (upper left)
  output logic sample_valid,
  output logic sample_interpolated,
  output logic [1:0] sample_shift,     // rounding shift: 0, 1 for 2 bits, 2 for 4 bits
  output logic [3:0] sample_line,
  output logic [3:0] sample_index,
  output logic [5:0] sample_column,
  output logic [2:0] sample_flags,
  output logic [11:0] sample_threshold,
  output logic [3:0][29:0] sample_points,
  output logic [3:0][4:0] left_weights,
  output logic [3:0][4:0] right_weights
);

  // Read stage
  logic read_valid;
  logic read_clk;
  logic [1:0] read_rate;
  logic [3:0] read_line;
  logic [3:0] read_index;
  logic [5:0] read_column;
  logic read_left_edge;
  logic read_top_edge;
  logic [2:0] read_flags;
  logic [29:0] read_background;
  logic [11:0] read_threshold;
  logic read_tile_read;
  logic read_row_read;
  logic read_corner_read;

  // Beat position decoded in the read stage
  logic half;
  logic quarter;
  logic [2:0] step;
  logic [2:0] fy;
  logic [2:0] fx_left;
  logic [2:0] fx_right;
  logic [3:0][4:0] left_bilinear;
  logic [3:0][4:0] right_bilinear;

  // Words held from the buffers
  logic word_clk;
  logic above_clk;
  logic corner_clk;
  logic [59:0] word_entry;
  logic [29:0] above_entry;
  logic [29:0] corner_entry;

  // Assembly stage
  logic assemble_valid;
  logic assemble_clk;
  logic interpolated;
  logic full;
  logic [1:0] shift;
  logic [3:0] sample_x;
  logic first_column;
  logic column_end;
  logic upper_half;
  logic row_start;
  logic row_end;
  logic first_row;
  logic [3:0] left_line;
  logic [3:0] line;
  logic [3:0] index;
  logic [5:0] column;
  logic left_edge;
  logic top_edge;
  logic [2:0] flags;
  logic [29:0] background;
  logic [11:0] threshold;
  logic [3:0][4:0] left_next;
  logic [3:0][4:0] right_next;

  // Line registers
  logic [15:0][29:0] above_row;
  logic [15:0][29:0] left_column;
  logic [29:0] left_bottom;
  logic [29:0] left_top;
  logic [29:0] previous_bottom;
  logic [29:0] previous_top;
  logic left_clk;
  logic previous_clk;

  logic [29:0] bottom;
  logic [29:0] top;
  logic load_left;
  logic [29:0] new_left_bottom;
  logic [29:0] new_left_top;
  logic [29:0] left_bottom_now;
  logic [29:0] left_top_now;
  logic [3:0][29:0] points;
  logic sample_clk;

  // Bilinear weights of one pixel: w11, w01, w10, w00
  function automatic logic [3:0][4:0] bilinear(input logic [2:0] x, input logic [2:0] y,
                                               input logic [2:0] size);
    logic [2:0] x_rest;
    logic [2:0] y_rest;
    x_rest = size - x;
    y_rest = size - y;
    bilinear[0] = 5'(x * y);
    bilinear[1] = 5'(x_rest * y);
    bilinear[2] = 5'(x * y_rest);
    bilinear[3] = 5'(x_rest * y_rest);
  endfunction

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      assemble_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      read_valid <= beat_valid;
      assemble_valid <= read_valid;
      sample_valid <= assemble_valid;
    end
  end

  // Read stage registers
  fsc_clock_gate u_read_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_rate <= beat_rate;
    read_line <= beat_line;
    read_index <= beat_index;
    read_column <= beat_column;
    read_left_edge <= beat_left_edge;
    read_top_edge <= beat_top_edge;
    read_flags <= beat_flags;
    read_background <= beat_background;
    read_threshold <= beat_threshold;
    read_tile_read <= beat_tile_read;
    read_row_read <= beat_row_read;
    read_corner_read <= beat_corner_read;
  end

  // Capture the read words
  fsc_clock_gate u_word_gate (
    .clk(clk),
    .enable(read_valid && read_tile_read),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_entry <= tile_data;
  end

  fsc_clock_gate u_above_gate (
    .clk(clk),
    .enable(read_valid && read_row_read),
    .test_enable(scan_en),
    .gated_clk(above_clk)
  );

  always_ff @(posedge above_clk) begin
    above_entry <= row_pixel;
  end

  // The corner is kept for the next block before this block's bottom line
  // overwrites it in the row buffer.
  fsc_clock_gate u_corner_gate (
    .clk(clk),
    .enable(read_valid && read_corner_read),
    .test_enable(scan_en),
    .gated_clk(corner_clk)
  );

  always_ff @(posedge corner_clk) begin
    corner_entry <= row_pixel;
  end

  // Decode the beat position
  assign half = (read_rate == RATE_HALF);
  assign quarter = (read_rate == RATE_QUARTER);
  assign step = half ? 3'd2 : 3'd4;
  assign fy = half ? {2'd0, read_line[0]} + 3'd1 : {1'b0, read_line[1:0]} + 3'd1;
  assign fx_left = (quarter && read_index[0]) ? 3'd3 : 3'd1;
  assign fx_right = fx_left + 3'd1;
  assign left_bilinear = bilinear(fx_left, fy, step);
  assign right_bilinear = bilinear(fx_right, fy, step);

  // Assembly stage registers
  fsc_clock_gate u_assemble_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(assemble_clk)
  );

  always_ff @(posedge assemble_clk) begin
    interpolated <= half || quarter;
    full <= (read_rate == RATE_FULL);
    shift <= half ? 2'd1 : (quarter ? 2'd2 : 2'd0);
    sample_x <= half ? read_index : {1'b0, read_index[3:1]};
    first_column <= half ? (read_index == 4'd0) : (read_index[3:1] == 3'd0);
    column_end <= half || read_index[0];
    upper_half <= half ? read_index[0] : read_index[1];
    row_start <= half ? !read_line[0] : (read_line[1:0] == 2'd0);
    row_end <= half ? read_line[0] : (read_line[1:0] == 2'd3);
    first_row <= half ? (read_line[3:1] == 3'd0) : (read_line[3:2] == 2'd0);
    left_line <= half ? {read_line[3:1], 1'b1} : {read_line[3:2], 2'b11};
    line <= read_line;
    index <= read_index;
    column <= read_column;
    left_edge <= read_left_edge;
    top_edge <= read_top_edge;
    flags <= read_flags;
    background <= read_background;
    threshold <= read_threshold;
    left_next <= (half || quarter) ? left_bilinear : {5'd0, 5'd0, 5'd0, 5'd1};
    right_next <= (half || quarter) ? right_bilinear : {5'd0, 5'd0, 5'd1, 5'd0};
  end

  // Samples of the current column
  assign bottom = upper_half ? word_entry[59:30] : word_entry[29:0];
  assign top = first_row ? (top_edge ? background : above_entry) : above_row[sample_x];

  // Column left of the block
  // The left samples of a row are taken at its first beat, before this
  // block's own right column overwrites them.
  assign load_left = assemble_valid && interpolated && row_start && (index == 4'd0);
  assign new_left_bottom = left_edge ? background : left_column[left_line];
  assign new_left_top = first_row ? ((left_edge || top_edge) ? background : corner_entry) : left_bottom;
  assign left_bottom_now = load_left ? new_left_bottom : left_bottom;
  assign left_top_now = load_left ? new_left_top : left_top;

  fsc_clock_gate u_left_gate (
    .clk(clk),
    .enable(load_left),
    .test_enable(scan_en),
    .gated_clk(left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_bottom <= new_left_bottom;
    left_top <= new_left_top;
  end

  // Previous column
  fsc_clock_gate u_previous_gate (
    .clk(clk),
    .enable(assemble_valid && interpolated && column_end),
    .test_enable(scan_en),
    .gated_clk(previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_bottom <= bottom;
    previous_top <= top;
  end

  // Row above, rewritten on the last line of each sample row
  for (genvar i = 0; i < 16; i++) begin : g_above
    logic above_row_clk;
    logic [29:0] entry;

    fsc_clock_gate u_gate (
      .clk(clk),
      .enable(assemble_valid && interpolated && column_end && row_end && (sample_x == 4'(i))),
      .test_enable(scan_en),
      .gated_clk(above_row_clk)
    );

    always_ff @(posedge above_row_clk) begin
      entry <= bottom;
    end

    assign above_row[i] = entry;
  end

  // Right column of the last block
  for (genvar i = 0; i < 16; i++) begin : g_left
    logic left_column_clk;
    logic [29:0] entry;

    fsc_clock_gate u_gate (
      .clk(clk),
      .enable(column_write && (column_line == 4'(i))),
      .test_enable(scan_en),
      .gated_clk(left_column_clk)
    );

    always_ff @(posedge left_column_clk) begin
      entry <= column_pixel;
    end

    assign left_column[i] = entry;
  end

  // Four samples of the beat
  // Full rate carries the right pixel as P01 and plain copies as P10 and P00,
  // all with zero weight, so that no unread value reaches the sums.
  always_comb begin
    if (interpolated) begin
      points[0] = bottom;
      points[1] = first_column ? left_bottom_now : previous_bottom;
      points[2] = top;
      points[3] = first_column ? left_top_now : previous_top;
    end else if (full) begin
      points[0] = word_entry[29:0];
      points[1] = word_entry[59:30];
      points[2] = word_entry[29:0];
      points[3] = word_entry[59:30];
    end else begin
      points[0] = background;
      points[1] = background;
      points[2] = background;
      points[3] = background;
    end
  end

  // Sample stage registers
  fsc_clock_gate u_sample_gate (
    .clk(clk),
    .enable(assemble_valid),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_interpolated <= interpolated;
    sample_shift <= shift;
    sample_line <= line;
    sample_index <= index;
    sample_column <= column;
    sample_flags <= flags;
    sample_threshold <= threshold;
    sample_points <= points;
    left_weights <= left_next;
    right_weights <= right_next;
  end

endmodule
