// Sajama-FSC frame reference model
package fsc_frame_model;

  import fsc_blend_model::*;

  typedef logic [63:0] beat_t;

  // Committed configuration
  typedef struct packed {
    logic [6:0] blocks_x;
    logic [7:0] blocks_y;
    logic signed [11:0] gaze_x;
    logic signed [11:0] gaze_y;
    logic [11:0] r_full;
    logic [11:0] r_half;
    logic [11:0] r_quarter;
    logic [29:0] background;
    logic [11:0] edge_threshold;
  } frame_config_t;

  // Configuration held by the core
  typedef struct packed {
    logic valid;
    logic [7:0] number;
    frame_config_t settings;
  } held_config_t;

  // One bin of the frame schedule
  typedef struct {
    int block_x;
    int block_y;
    int column;
    int row;
    int step;
    logic signed [15:0] x0;
    logic signed [15:0] y0;
  } bin_t;

  // Register addresses
  localparam int REG_BLOCKS_X = 8'h00;
  localparam int REG_BLOCKS_Y = 8'h01;
  localparam int REG_GAZE_X = 8'h02;
  localparam int REG_GAZE_Y = 8'h03;
  localparam int REG_R_FULL = 8'h04;
  localparam int REG_R_HALF = 8'h05;
  localparam int REG_R_QUARTER = 8'h06;
  localparam int REG_BG_RED = 8'h07;
  localparam int REG_BG_GREEN = 8'h08;
  localparam int REG_BG_BLUE = 8'h09;
  localparam int REG_EDGE_THRESHOLD = 8'h0A;
  localparam int REG_COMMIT = 8'h0B;
  localparam int REG_STATUS = 8'h0C;

  // Word kinds
  localparam logic [1:0] KIND_SPLAT = 2'd0;
  localparam logic [1:0] KIND_PASS_END = 2'd1;
  localparam logic [1:0] KIND_FRAME_END = 2'd2;
  localparam logic [1:0] KIND_FRAME_START = 2'd3;

  // Staging registers after the ring reset
  function automatic frame_config_t reset_config();
    frame_config_t settings;
    settings.blocks_x = 7'd64;
    settings.blocks_y = 8'd128;
    settings.gaze_x = '0;
    settings.gaze_y = '0;
    settings.r_full = 12'd256;
    settings.r_half = 12'd512;
    settings.r_quarter = 12'd1024;
    settings.background = '0;
    settings.edge_threshold = 12'd4095;
    return settings;
  endfunction

  // Apply a ring write to the staging registers
  function automatic void write_register(inout frame_config_t settings, input int address, input logic [15:0] data);
    case (address)
      REG_BLOCKS_X: settings.blocks_x = (data == 0) ? 7'd1 : (data > 64) ? 7'd64 : data[6:0];
      REG_BLOCKS_Y: settings.blocks_y = (data == 0) ? 8'd1 : (data > 128) ? 8'd128 : data[7:0];
      REG_GAZE_X: settings.gaze_x = data[11:0];
      REG_GAZE_Y: settings.gaze_y = data[11:0];
      REG_R_FULL: settings.r_full = data[11:0];
      REG_R_HALF: settings.r_half = data[11:0];
      REG_R_QUARTER: settings.r_quarter = data[11:0];
      REG_BG_RED: settings.background[9:0] = data[9:0];
      REG_BG_GREEN: settings.background[19:10] = data[9:0];
      REG_BG_BLUE: settings.background[29:20] = data[9:0];
      REG_EDGE_THRESHOLD: settings.edge_threshold = data[11:0];
      default: ;
    endcase
  endfunction

  // Read a staging register over the ring
  function automatic logic [15:0] read_register(input frame_config_t settings, input int address);
    case (address)
      REG_BLOCKS_X: return 16'(settings.blocks_x);
      REG_BLOCKS_Y: return 16'(settings.blocks_y);
      REG_GAZE_X: return 16'(settings.gaze_x[11:0]);
      REG_GAZE_Y: return 16'(settings.gaze_y[11:0]);
      REG_R_FULL: return 16'(settings.r_full);
      REG_R_HALF: return 16'(settings.r_half);
      REG_R_QUARTER: return 16'(settings.r_quarter);
      REG_BG_RED: return 16'(settings.background[9:0]);
      REG_BG_GREEN: return 16'(settings.background[19:10]);
      REG_BG_BLUE: return 16'(settings.background[29:20]);
      REG_EDGE_THRESHOLD: return 16'(settings.edge_threshold);
      default: return 16'h0000;
    endcase
  endfunction

  function automatic int screen_width(input frame_config_t settings);
    return 32 * int'(settings.blocks_x);
  endfunction

  function automatic int screen_height(input frame_config_t settings);
    return 16 * int'(settings.blocks_y);
  endfunction

  // Rate of a block as its step, 0 when culled
  function automatic int block_step(input frame_config_t settings, input int block_x, input int block_y);
    longint centre_x;
    longint centre_y;
    longint distance2;
    centre_x = 32 * block_x + 16 - screen_width(settings) / 2;
    centre_y = 16 * block_y + 8 - screen_height(settings) / 2;
    distance2 = (centre_x - longint'(settings.gaze_x)) ** 2 + (centre_y - longint'(settings.gaze_y)) ** 2;
    if (distance2 < longint'(settings.r_full) * longint'(settings.r_full)) begin
      return 1;
    end
    if (distance2 < longint'(settings.r_half) * longint'(settings.r_half)) begin
      return 2;
    end
    if (distance2 < longint'(settings.r_quarter) * longint'(settings.r_quarter)) begin
      return 4;
    end
    return 0;
  endfunction

  // Build the bin sequence of a frame
  function automatic void frame_bins(input frame_config_t settings, output bin_t schedule[$]);
    int width;
    int height;
    int step;
    int per_side;
    bin_t bin;
    width = screen_width(settings);
    height = screen_height(settings);
    schedule = {};
    for (int block_y = 0; block_y < int'(settings.blocks_y); block_y++) begin
      for (int block_x = 0; block_x < int'(settings.blocks_x); block_x++) begin
        step = block_step(settings, block_x, block_y);
        if (step != 0) begin
          per_side = 4 / step;
          for (int row = 0; row < per_side; row++) begin
            for (int column = 0; column < per_side; column++) begin
              bin.block_x = block_x;
              bin.block_y = block_y;
              bin.column = column;
              bin.row = row;
              bin.step = step;
              bin.x0 = 16'(16 * (32 * block_x + 8 * step * column + step - 1 - width / 2) + 8);
              bin.y0 = 16'(16 * (16 * block_y + 4 * step * row + step - 1 - height / 2) + 8);
              schedule.push_back(bin);
            end
          end
        end
      end
    end
  endfunction

  function automatic int pass_count(input bin_t schedule[$]);
    return (schedule.size() + 7) / 8;
  endfunction

  // Test whether a splat overlaps any bin of a pass
  function automatic bit pass_overlaps(input bin_t schedule[$], input int pass, input word_t splat);
    int last;
    last = (8 * pass + 8 < schedule.size()) ? 8 * pass + 8 : schedule.size();
    for (int index = 8 * pass; index < last; index++) begin
      if (overlaps(schedule[index].x0, schedule[index].y0, schedule[index].step, splat)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Select the configuration of a frame by its number
  function automatic bit select_config(input held_config_t newest, input held_config_t older, input logic [7:0] number, output frame_config_t settings);
    if (newest.valid && newest.number == number) begin
      settings = newest.settings;
      return 1'b0;
    end
    if (older.valid && older.number == number) begin
      settings = older.settings;
      return 1'b0;
    end
    settings = newest.settings;
    return 1'b1;
  endfunction

  function automatic int luma(input rgb10_t pixel);
    return int'(pixel[9:0]) + 2 * int'(pixel[19:10]) + int'(pixel[29:20]);
  endfunction

  // Interpolate one output pixel from four samples
  function automatic rgb10_t interpolate(input int step, input int fx, input int fy, input int threshold, input rgb10_t p11, input rgb10_t p01, input rgb10_t p10, input rgb10_t p00);
    int w11;
    int w01;
    int w10;
    int w00;
    int shift;
    int luma11;
    rgb10_t result;
    w11 = fx * fy;
    w01 = (step - fx) * fy;
    w10 = fx * (step - fy);
    w00 = (step - fx) * (step - fy);

    // Give the weight of an edge sample to P11
    luma11 = luma(p11);
    if (luma(p01) - luma11 > threshold || luma11 - luma(p01) > threshold) begin
      w11 += w01;
      w01 = 0;
    end
    if (luma(p10) - luma11 > threshold || luma11 - luma(p10) > threshold) begin
      w11 += w10;
      w10 = 0;
    end
    if (luma(p00) - luma11 > threshold || luma11 - luma(p00) > threshold) begin
      w11 += w00;
      w00 = 0;
    end

    shift = (step == 4) ? 4 : (step == 2) ? 2 : 0;
    for (int channel = 0; channel < 3; channel++) begin
      longint sum;
      sum = longint'(w11) * p11[10 * channel +: 10] + longint'(w01) * p01[10 * channel +: 10]
          + longint'(w10) * p10[10 * channel +: 10] + longint'(w00) * p00[10 * channel +: 10];
      result[10 * channel +: 10] = 10'(rne(sum, shift));
    end
    return result;
  endfunction

  // Reconstruct the output image of a frame from its resolved schedule
  function automatic void reconstruct(input frame_config_t settings, input bin_t schedule[$], input rgb10_t resolved[$], output rgb10_t image[]);
    int width;
    int height;
    int next_bin;
    rgb10_t background;
    width = screen_width(settings);
    height = screen_height(settings);
    background = settings.background;
    image = new[width * height];
    next_bin = 0;

    for (int block_y = 0; block_y < int'(settings.blocks_y); block_y++) begin
      for (int block_x = 0; block_x < int'(settings.blocks_x); block_x++) begin
        int step;
        int left;
        int top;
        rgb10_t samples[32][16];
        step = block_step(settings, block_x, block_y);
        left = 32 * block_x;
        top = 16 * block_y;

        // Fill a culled block with the background
        if (step == 0) begin
          for (int y = top; y < top + 16; y++) begin
            for (int x = left; x < left + 32; x++) begin
              image[y * width + x] = background;
            end
          end
          continue;
        end

        // Gather the accumulators of the block's schedule
        for (int row = 0; row < 4 / step; row++) begin
          for (int column = 0; column < 4 / step; column++) begin
            for (int entry = 0; entry < 32; entry++) begin
              samples[8 * column + entry % 8][4 * row + entry / 8] = resolved[32 * next_bin + entry];
            end
            next_bin++;
          end
        end

        // Interpolate every pixel
        for (int pixel_y = top; pixel_y < top + 16; pixel_y++) begin
          for (int pixel_x = left; pixel_x < left + 32; pixel_x++) begin
            int x;
            int y;
            int i1;
            int j1;
            int fx;
            int fy;
            rgb10_t p11;
            rgb10_t p01;
            rgb10_t p10;
            rgb10_t p00;
            x = pixel_x - left;
            y = pixel_y - top;
            i1 = x / step;
            j1 = y / step;
            fx = x - step * i1 + 1;
            fy = y - step * j1 + 1;
            p11 = samples[i1][j1];
            if (i1 > 0) begin
              p01 = samples[i1 - 1][j1];
            end else begin
              p01 = (block_x > 0) ? image[(top + step * j1 + step - 1) * width + left - 1] : background;
            end
            if (j1 > 0) begin
              p10 = samples[i1][j1 - 1];
            end else begin
              p10 = (block_y > 0) ? image[(top - 1) * width + left + step * i1 + step - 1] : background;
            end
            if (i1 > 0 && j1 > 0) begin
              p00 = samples[i1 - 1][j1 - 1];
            end else if (j1 > 0) begin
              p00 = (block_x > 0) ? image[(top + step * j1 - 1) * width + left - 1] : background;
            end else if (i1 > 0) begin
              p00 = (block_y > 0) ? image[(top - 1) * width + left + step * i1 - 1] : background;
            end else begin
              p00 = (block_x > 0 && block_y > 0) ? image[(top - 1) * width + left - 1] : background;
            end
            image[pixel_y * width + pixel_x] = interpolate(step, fx, fy, int'(settings.edge_threshold), p11, p01, p10, p00);
          end
        end
      end
    end
  endfunction

  // Blend the passes of a frame into resolved accumulators, bin by bin
  function automatic void resolve_frame(input frame_config_t settings, input bin_t schedule[$], input word_t stream[$], output rgb10_t resolved[$]);
    word_t passes[$][$];
    int pass;
    int total;
    total = pass_count(schedule);
    passes = {};
    for (int index = 0; index < total; index++) begin
      word_t empty[$];
      passes.push_back(empty);
    end

    // Cut the stream into passes and drop words beyond the schedule
    pass = 0;
    foreach (stream[index]) begin
      if (pass >= total) begin
        break;
      end
      if (stream[index][127:126] == KIND_PASS_END) begin
        pass++;
      end else if (stream[index][127:126] == KIND_SPLAT) begin
        passes[pass].push_back(stream[index]);
      end else begin
        break;
      end
    end

    // Blend each bin with the splats that its tile receives
    resolved = {};
    foreach (schedule[index]) begin
      word_t received[$];
      rgb10_t result[32];
      received = {};
      for (int splat = 0; splat < passes[index / 8].size(); splat++) begin
        if (overlaps(schedule[index].x0, schedule[index].y0, schedule[index].step, passes[index / 8][splat])) begin
          received.push_back(passes[index / 8][splat]);
        end
      end
      blend_bin(schedule[index].x0, schedule[index].y0, schedule[index].step, settings.background, received, result);
      for (int entry = 0; entry < 32; entry++) begin
        resolved.push_back(result[entry]);
      end
    end
  endfunction

  // Give the pixel beats of a frame, in block order, with their flags
  function automatic void frame_beats(input frame_config_t settings, input word_t stream[$], output beat_t beats[$]);
    bin_t schedule[$];
    rgb10_t resolved[$];
    rgb10_t image[];
    int width;
    int blocks;
    frame_bins(settings, schedule);
    resolve_frame(settings, schedule, stream, resolved);
    reconstruct(settings, schedule, resolved, image);
    width = screen_width(settings);
    blocks = int'(settings.blocks_x) * int'(settings.blocks_y);
    beats = {};
    for (int block_y = 0; block_y < int'(settings.blocks_y); block_y++) begin
      for (int block_x = 0; block_x < int'(settings.blocks_x); block_x++) begin
        for (int y = 16 * block_y; y < 16 * block_y + 16; y++) begin
          for (int x = 32 * block_x; x < 32 * block_x + 32; x += 2) begin
            beat_t beat;
            bit first;
            bit last;
            first = (y == 16 * block_y && x == 32 * block_x);
            last = (y == 16 * block_y + 15 && x == 32 * block_x + 30);
            beat = '0;
            beat[29:0] = image[y * width + x];
            beat[59:30] = image[y * width + x + 1];
            beat[60] = first && block_x == 0 && block_y == 0;
            beat[61] = first;
            beat[62] = last && block_y * int'(settings.blocks_x) + block_x == blocks - 1;
            beat[63] = last;
            beats.push_back(beat);
          end
        end
      end
    end
  endfunction

endpackage
