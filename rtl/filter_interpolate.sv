// Edge-weighted interpolation of the reconstruction filter
module filter_interpolate (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // samples: 0 P11, 1 P01, 2 P10, 3 P00
  input  logic sample_valid,
  input  logic sample_interpolated,
  input  logic [1:0] sample_shift,
  input  logic [3:0] sample_line,
  input  logic [3:0] sample_index,
  input  logic [5:0] sample_column,
  input  logic [2:0] sample_flags,
  input  logic [11:0] sample_threshold,
  input  logic [3:0][29:0] sample_points,
  input  logic [3:0][4:0] left_weights,
  input  logic [3:0][4:0] right_weights,

  // finished beat
  output logic pixel_valid,
  output logic [3:0] pixel_line,
  output logic [3:0] pixel_index,
  output logic [5:0] pixel_column,
  output logic [2:0] pixel_flags,
  output logic [59:0] pixel_data
);

  // Luma stage
  logic [3:0][11:0] luma;
  logic luma_clk;

  // Edge stage
  logic edge_valid;
  logic edge_interpolated;
  logic [1:0] edge_shift;
  logic [3:0] edge_line;
  logic [3:0] edge_index;
  logic [5:0] edge_column;
  logic [2:0] edge_flags;
  logic [11:0] edge_threshold;
  logic [3:0][29:0] edge_points;
  logic [3:0][11:0] edge_luma;
  logic [3:0][4:0] edge_left_weights;
  logic [3:0][4:0] edge_right_weights;
  logic [3:1] edge_cut;
  logic [3:0][4:0] left_cut_weights;
  logic [3:0][4:0] right_cut_weights;
  logic edge_clk;

  // Sum stage
  logic sum_valid;
  logic [1:0] sum_shift;
  logic [3:0] sum_line;
  logic [3:0] sum_index;
  logic [5:0] sum_column;
  logic [2:0] sum_flags;
  logic [3:0][29:0] sum_points;
  logic [3:0][4:0] sum_left_weights;
  logic [3:0][4:0] sum_right_weights;
  logic [1:0][2:0][1:0][13:0] halves;
  logic sum_clk;

  // Round stage
  logic [1:0] round_shift;
  logic [1:0][2:0][1:0][13:0] round_halves;

  // Weights after the edge test: a cut sample gives its weight to P11
  function automatic logic [3:0][4:0] cut_weights(input logic [3:0][4:0] weights,
                                                  input logic [3:1] cut);
    cut_weights[0] = weights[0]
                   + (cut[1] ? weights[1] : 5'd0)
                   + (cut[2] ? weights[2] : 5'd0)
                   + (cut[3] ? weights[3] : 5'd0);
    for (int n = 1; n < 4; n++) begin
      cut_weights[n] = cut[n] ? 5'd0 : weights[n];
    end
  endfunction

  // Weight times channel, at most 16 x 1023
  function automatic logic [13:0] product(input logic [4:0] weight, input logic [9:0] value);
    product = {9'd0, weight} * {4'd0, value};
  endfunction

  // Round the sum of two halves to nearest, ties to even, by 0, 2 or 4 bits
  // Half a unit is added with the halves, and a tie clears the result's last
  // bit, which keeps a single carry chain.
  function automatic logic [9:0] round_sum(input logic [13:0] first, input logic [13:0] second,
                                           input logic [1:0] shift);
    logic [13:0] total;
    logic [3:0] low;
    logic tie;
    logic [9:0] result;
    low = first[3:0] + second[3:0];
    case (shift)
      2'd1: begin
        total = first + second + 14'd2;
        tie = (low[1:0] == 2'b10);
        result = total[11:2];
      end
      2'd2: begin
        total = first + second + 14'd8;
        tie = (low == 4'b1000);
        result = total[13:4];
      end
      default: begin
        total = first + second;
        tie = 1'b0;
        result = total[9:0];
      end
    endcase
    round_sum = {result[9:1], result[0] && !tie};
  endfunction

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      sum_valid <= 1'b0;
      pixel_valid <= 1'b0;
    end else begin
      edge_valid <= sample_valid;
      sum_valid <= edge_valid;
      pixel_valid <= sum_valid;
    end
  end

  // Luma R + 2G + B of each sample
  for (genvar n = 0; n < 4; n++) begin : g_luma
    assign luma[n] = {2'd0, sample_points[n][9:0]}
                   + {1'b0, sample_points[n][19:10], 1'b0}
                   + {2'd0, sample_points[n][29:20]};
  end

  // Edge stage registers
  fsc_clock_gate u_luma_gate (
    .clk(clk),
    .enable(sample_valid),
    .test_enable(scan_en),
    .gated_clk(luma_clk)
  );

  always_ff @(posedge luma_clk) begin
    edge_interpolated <= sample_interpolated;
    edge_shift <= sample_shift;
    edge_line <= sample_line;
    edge_index <= sample_index;
    edge_column <= sample_column;
    edge_flags <= sample_flags;
    edge_threshold <= sample_threshold;
    edge_points <= sample_points;
    edge_luma <= luma;
    edge_left_weights <= left_weights;
    edge_right_weights <= right_weights;
  end

  // Edge test against P11
  // Each side is its own sum, luma - luma11 - threshold - 1 >= 0, so no
  // magnitude is taken first.
  for (genvar n = 1; n < 4; n++) begin : g_edge
    logic [13:0] above;
    logic [13:0] below;

    assign above = {2'd0, edge_luma[n]} - {2'd0, edge_luma[0]} - {2'd0, edge_threshold} - 14'd1;
    assign below = {2'd0, edge_luma[0]} - {2'd0, edge_luma[n]} - {2'd0, edge_threshold} - 14'd1;
    assign edge_cut[n] = edge_interpolated && !(above[13] && below[13]);
  end

  assign left_cut_weights = cut_weights(edge_left_weights, edge_cut);
  assign right_cut_weights = cut_weights(edge_right_weights, edge_cut);

  // Sum stage registers
  fsc_clock_gate u_edge_gate (
    .clk(clk),
    .enable(edge_valid),
    .test_enable(scan_en),
    .gated_clk(edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    sum_shift <= edge_shift;
    sum_line <= edge_line;
    sum_index <= edge_index;
    sum_column <= edge_column;
    sum_flags <= edge_flags;
    sum_points <= edge_points;
    sum_left_weights <= left_cut_weights;
    sum_right_weights <= right_cut_weights;
  end

  // Weighted sums per pixel and channel, in two halves
  for (genvar c = 0; c < 3; c++) begin : g_channel
    assign halves[0][c][0] = product(sum_left_weights[0], sum_points[0][10*c +: 10])
                           + product(sum_left_weights[1], sum_points[1][10*c +: 10]);
    assign halves[0][c][1] = product(sum_left_weights[2], sum_points[2][10*c +: 10])
                           + product(sum_left_weights[3], sum_points[3][10*c +: 10]);
    assign halves[1][c][0] = product(sum_right_weights[0], sum_points[0][10*c +: 10])
                           + product(sum_right_weights[1], sum_points[1][10*c +: 10]);
    assign halves[1][c][1] = product(sum_right_weights[2], sum_points[2][10*c +: 10])
                           + product(sum_right_weights[3], sum_points[3][10*c +: 10]);
  end

  // Round stage registers
  fsc_clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    round_shift <= sum_shift;
    pixel_line <= sum_line;
    pixel_index <= sum_index;
    pixel_column <= sum_column;
    pixel_flags <= sum_flags;
    round_halves <= halves;
  end

  // Pixels
  for (genvar p = 0; p < 2; p++) begin : g_pixel
    for (genvar c = 0; c < 3; c++) begin : g_channel
      assign pixel_data[30*p + 10*c +: 10] = round_sum(round_halves[p][c][0], round_halves[p][c][1],
                                                       round_shift);
    end
  end

endmodule
