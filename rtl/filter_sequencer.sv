// Beat sequencer of the reconstruction filter
module filter_sequencer
  import fsc_pkg::*;
#(
  parameter int OUTPUT_DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // next block from the walker
  input  logic next_valid,
  output logic next_take,
  input  logic [1:0] next_rate,
  input  logic [5:0] next_column,
  input  logic [6:0] next_row,
  input  logic [2:0] next_tile,
  input  logic next_last,
  input  logic [29:0] next_background,
  input  logic [11:0] next_threshold,

  // tile buffer
  input  logic [TILES-1:0][4:0] ready_pointer,
  output logic [TILES-1:0][4:0] free_pointer,
  output logic tile_read_valid,
  output logic [2:0] tile_read_tile,
  output logic [7:0] tile_read_address,

  // row buffer
  output logic row_read_valid,
  output logic [9:0] row_read_word,

  // one beat left the output queue
  input  logic beat_retire,

  // beat to the sample stage
  output logic beat_valid,
  output logic [1:0] beat_rate,
  output logic [3:0] beat_line,
  output logic [3:0] beat_index,
  output logic [5:0] beat_column,
  output logic beat_left_edge,
  output logic beat_top_edge,
  output logic [2:0] beat_flags,       // last of frame, first of block, first of frame
  output logic [29:0] beat_background,
  output logic [11:0] beat_threshold,
  output logic beat_corner_read
);

  localparam int COUNT_WIDTH = $clog2(OUTPUT_DEPTH + 1);

  logic cur_valid;
  logic cur_clk;
  logic [1:0] cur_rate;
  logic [5:0] cur_column;
  logic [6:0] cur_row;
  logic [2:0] cur_tile;
  logic cur_last;
  logic [29:0] cur_background;
  logic [11:0] cur_threshold;

  logic [3:0] line;
  logic [3:0] beat;
  logic [COUNT_WIDTH-1:0] reserved;
  logic next_ready;
  logic [TILES-1:0] enough;

  logic issue;
  logic block_end;
  logic start;

  logic full;
  logic half;
  logic quarter;
  logic interpolated;
  logic [2:0] bin_offset;
  logic [2:0] read_tile;
  logic [3:0] read_slot;
  logic [3:0] read_word;
  logic tile_read;
  logic top_edge;
  logic left_edge;
  logic first_row;
  logic [3:0] above_word;
  logic [3:0] row_word;
  logic row_read;
  logic corner_read;
  logic [2:0] flags;
  logic request_clk;

  // Bins of a block in one tile
  function automatic logic [1:0] tile_bins(input logic [1:0] rate, input logic [2:0] first_tile,
                                           input logic [2:0] tile);
    logic [2:0] offset;
    offset = tile - first_tile;
    case (rate)
      RATE_FULL: tile_bins = 2'd2;
      RATE_HALF: tile_bins = {1'b0, !offset[2]};
      RATE_QUARTER: tile_bins = {1'b0, offset == 3'd0};
      default: tile_bins = 2'd0;
    endcase
  endfunction

  // Issue one beat while the output queue has room
  assign issue = cur_valid && (reserved < COUNT_WIDTH'(OUTPUT_DEPTH));
  assign block_end = issue && (line == 4'd15) && (beat == 4'd15);
  assign start = next_valid && next_ready && (!cur_valid || block_end);
  assign next_take = start;

  // Current block
  fsc_clock_gate u_block_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_rate <= next_rate;
    cur_column <= next_column;
    cur_row <= next_row;
    cur_tile <= next_tile;
    cur_last <= next_last;
    cur_background <= next_background;
    cur_threshold <= next_threshold;
  end

  // Next block resolved
  // Count the current block's bins as well, because its slots are freed only
  // when it ends.
  for (genvar t = 0; t < TILES; t++) begin : g_ready
    logic [4:0] held;
    logic [2:0] wanted;

    assign held = ready_pointer[t] - free_pointer[t];
    assign wanted = (cur_valid ? {1'b0, tile_bins(cur_rate, cur_tile, 3'(t))} : 3'd0)
                  + {1'b0, tile_bins(next_rate, next_tile, 3'(t))};
    assign enough[t] = (held >= {2'd0, wanted});
  end

  // Position, slots and queue room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      line <= '0;
      beat <= '0;
      reserved <= '0;
      next_ready <= 1'b0;
      free_pointer <= '0;
    end else begin
      cur_valid <= start || (cur_valid && !block_end);
      if (issue) begin
        beat <= beat + 4'd1;
        if (beat == 4'd15) begin
          line <= line + 4'd1;
        end
      end
      reserved <= reserved + COUNT_WIDTH'(issue) - COUNT_WIDTH'(beat_retire);
      next_ready <= next_valid && (&enough);
      if (block_end) begin
        for (int t = 0; t < TILES; t++) begin
          free_pointer[t] <= free_pointer[t] + {3'd0, tile_bins(cur_rate, cur_tile, 3'(t))};
        end
      end
    end
  end

  // Rate
  assign full = (cur_rate == RATE_FULL);
  assign half = (cur_rate == RATE_HALF);
  assign quarter = (cur_rate == RATE_QUARTER);
  assign interpolated = half || quarter;

  // Tile-buffer word of the beat
  // Full rate reads a word each beat, half rate at the first beat of a word's
  // two columns, quarter rate at the first of four.
  always_comb begin
    if (full) begin
      bin_offset = {line[2], beat[3:2]};
      read_word = {line[1:0], beat[1:0]};
    end else if (half) begin
      bin_offset = {1'b0, line[3], beat[3]};
      read_word = {line[2:1], beat[2:1]};
    end else begin
      bin_offset = 3'd0;
      read_word = {line[3:2], beat[3:2]};
    end
  end

  assign read_tile = cur_tile + bin_offset;
  assign read_slot = free_pointer[read_tile][3:0] + {3'd0, full && line[3]};
  assign tile_read = full || (half && !beat[0]) || (quarter && (beat[1:0] == 2'd0));

  // Row-buffer word of the beat
  // The first sample row reads the line above for each column, and every
  // block reads word 15 of its span on line 0 to keep the next block's corner.
  assign top_edge = (cur_row == 7'd0);
  assign left_edge = (cur_column == 6'd0);
  assign first_row = half ? (line[3:1] == 3'd0) : (line[3:2] == 2'd0);
  assign above_word = half ? beat : {beat[3:1], 1'b1};
  assign row_word = interpolated ? above_word : 4'd15;
  assign row_read = !top_edge && (interpolated ? (first_row && (half || !beat[0]))
                                               : ((line == 4'd0) && (beat == 4'd15)));
  assign corner_read = row_read && (line == 4'd0) && (row_word == 4'd15);

  // Beat flags
  assign flags[0] = (line == 4'd0) && (beat == 4'd0) && left_edge && top_edge;
  assign flags[1] = (line == 4'd0) && (beat == 4'd0);
  assign flags[2] = cur_last && (line == 4'd15) && (beat == 4'd15);

  // Request stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      tile_read_valid <= 1'b0;
      row_read_valid <= 1'b0;
    end else begin
      beat_valid <= issue;
      tile_read_valid <= issue && tile_read;
      row_read_valid <= issue && row_read;
    end
  end

  fsc_clock_gate u_request_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    tile_read_tile <= read_tile;
    tile_read_address <= {read_slot, read_word};
    row_read_word <= {cur_column, row_word};
    beat_rate <= cur_rate;
    beat_line <= line;
    beat_index <= beat;
    beat_column <= cur_column;
    beat_left_edge <= left_edge;
    beat_top_edge <= top_edge;
    beat_flags <= flags;
    beat_background <= cur_background;
    beat_threshold <= cur_threshold;
    beat_corner_read <= corner_read;
  end

endmodule
