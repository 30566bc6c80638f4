// Block walker of the reconstruction filter
module filter_walker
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

  // next block to the sequencer
  output logic next_valid,
  input  logic next_take,
  output logic [1:0] next_rate,
  output logic [5:0] next_column,
  output logic [6:0] next_row,
  output logic [2:0] next_tile,        // tile of the block's first bin
  output logic next_last,              // last block of its frame
  output logic [29:0] next_background,
  output logic [11:0] next_threshold
);

  logic frame_open;
  logic frame_load;
  logic frame_clk;
  logic [5:0] last_column;
  logic [6:0] last_row;
  logic [29:0] background;
  logic [11:0] threshold;

  logic [5:0] column;
  logic [6:0] row;
  logic [2:0] tile;
  logic run_open;
  logic [12:0] run_left;

  logic room;
  logic block_pop;
  logic emit;
  logic [1:0] emit_rate;
  logic row_end;
  logic frame_end;
  logic [2:0] emit_bins;
  logic next_clk;

  // Take a frame
  assign frame_info_ready = !frame_open;
  assign frame_load = frame_info_valid && !frame_open;

  fsc_clock_gate u_frame_gate (
    .clk(clk),
    .enable(frame_load),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    last_column <= 6'(frame_info.blocks_x - 7'd1);
    last_row <= 7'(frame_info.blocks_y - 8'd1);
    background <= frame_info.background;
    threshold <= frame_info.edge_threshold;
  end

  // Take a block or continue a culled run
  assign room = frame_open && !next_valid;
  assign block_info_ready = room && !run_open;
  assign block_pop = block_info_ready && block_info_valid;
  assign emit = room && (run_open || block_info_valid);
  assign emit_rate = run_open ? RATE_CULLED : block_info.rate;
  assign row_end = (column == last_column);
  assign frame_end = row_end && (row == last_row);

  // Bins of the block, modulo 8
  always_comb begin
    case (emit_rate)
      RATE_HALF: emit_bins = 3'd4;
      RATE_QUARTER: emit_bins = 3'd1;
      default: emit_bins = 3'd0;
    endcase
  end

  // Walk the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      column <= '0;
      row <= '0;
      tile <= '0;
      run_open <= 1'b0;
      run_left <= '0;
      next_valid <= 1'b0;
    end else begin
      if (frame_load) begin
        frame_open <= 1'b1;
        column <= '0;
        row <= '0;
        tile <= '0;
      end

      if (emit) begin
        next_valid <= 1'b1;
        column <= row_end ? 6'd0 : column + 6'd1;
        row <= row_end ? row + 7'd1 : row;
        tile <= tile + emit_bins;
        if (frame_end) begin
          frame_open <= 1'b0;
        end
      end else if (next_take) begin
        next_valid <= 1'b0;
      end

      // A count of 0 stands for 8192 blocks.
      if (block_pop && (block_info.rate == RATE_CULLED)) begin
        run_left <= block_info.count - 13'd1;
        run_open <= (block_info.count != 13'd1) && !frame_end;
      end else if (emit && run_open) begin
        run_left <= run_left - 13'd1;
        run_open <= (run_left != 13'd1) && !frame_end;
      end
    end
  end

  // Next block
  fsc_clock_gate u_next_gate (
    .clk(clk),
    .enable(emit),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_rate <= emit_rate;
    next_column <= column;
    next_row <= row;
    next_tile <= tile;
    next_last <= frame_end;
    next_background <= background;
    next_threshold <= threshold;
  end

endmodule
