// Blend lane
module blend_lane
  import fsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // Issue
  input  logic issue_valid,
  input  logic [4:0] issue_entry,
  input  logic [12:0] issue_dx,
  input  logic [12:0] issue_dy,
  input  logic [47:0] issue_conic,
  input  logic [7:0] issue_opacity,
  input  logic [29:0] issue_rgb,

  // Stages seen by the accumulator file
  output logic [4:0] e5_entry,
  output logic r_valid,
  output logic [4:0] r_entry,
  output logic b1_valid,
  output logic [4:0] b1_entry,
  output logic b2_valid,
  output logic [4:0] b2_entry,
  output logic [11:0] b2_transmittance,
  output logic [11:0] b2_loop_transmittance,
  output logic b2_loop_borrow,
  output logic w_valid,
  output logic [4:0] w_entry,
  output logic [11:0] w_transmittance,
  output logic [35:0] w_colour,

  // Operands and forwarding from every lane
  input  logic [11:0] held_transmittance,
  input  logic select_transmittance_own,
  input  logic [LANES-1:0] select_transmittance_b2,
  input  logic [LANES-1:0][11:0] loop_transmittance,
  input  logic [LANES-1:0] loop_borrow,
  input  logic [35:0] carried_colour,
  input  logic select_colour_own,
  input  logic [LANES-1:0] select_colour_w,
  input  logic [LANES-1:0][35:0] written_colour,

  // Retirement and occupancy
  output logic retire_valid,
  output logic [4:0] retire_entry,
  output logic busy
);

  logic e1_valid;
  logic e2_valid;
  logic e3_valid;
  logic e4_valid;
  logic e5_valid;

  // Advance the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
      e5_valid <= 1'b0;
      r_valid <= 1'b0;
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      e1_valid <= issue_valid;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
      e5_valid <= e4_valid;
      r_valid <= e5_valid;
      b1_valid <= r_valid;
      b2_valid <= b1_valid;
      w_valid <= b2_valid;
    end
  end

  assign busy = e1_valid | e2_valid | e3_valid | e4_valid | e5_valid | r_valid | b1_valid | b2_valid | w_valid;

  // E1: square the offsets
  logic signed [12:0] e1_dx;
  logic signed [12:0] e1_dy;
  logic [47:0] e1_conic;
  logic [7:0] e1_opacity;
  logic [29:0] e1_rgb;
  logic [4:0] e1_entry;
  logic [23:0] dx_square;
  logic [23:0] dy_square;
  logic signed [24:0] dx_dy;
  logic dx2_up;
  logic dy2_up;
  logic dxy_up;

  tile_stage #(.WIDTH(13 + 13 + 48 + 8 + 30 + 5)) u_e1 (
    .clk(clk),
    .test_enable(test_enable),
    .load(issue_valid),
    .data_in({issue_dx, issue_dy, issue_conic, issue_opacity, issue_rgb, issue_entry}),
    .data_out({e1_dx, e1_dy, e1_conic, e1_opacity, e1_rgb, e1_entry})
  );

  assign dx_square = e1_dx * e1_dx;
  assign dy_square = e1_dy * e1_dy;
  assign dx_dy = e1_dx * e1_dy;

  // Leave each rounding bit for E2 to add as one more row
  assign dx2_up = dx_square[3] && ((dx_square[2:0] != 3'd0) || dx_square[4]);
  assign dy2_up = dy_square[3] && ((dy_square[2:0] != 3'd0) || dy_square[4]);
  assign dxy_up = dx_dy[3] && ((dx_dy[2:0] != 3'd0) || dx_dy[4]);

  // E2: multiply by the conic
  logic [19:0] e2_dx2;
  logic [19:0] e2_dy2;
  logic signed [20:0] e2_dxy;
  logic e2_dx2_up;
  logic e2_dy2_up;
  logic e2_dxy_up;
  logic signed [25:0] extra_a;
  logic signed [25:0] extra_b;
  logic signed [25:0] extra_c;
  logic signed [15:0] e2_conic_a;
  logic signed [15:0] e2_conic_b;
  logic signed [15:0] e2_conic_c;
  logic [7:0] e2_opacity;
  logic [29:0] e2_rgb;
  logic [4:0] e2_entry;
  logic signed [25:0] product_a_low;
  logic signed [25:0] product_a_high;
  logic signed [25:0] product_b_low;
  logic signed [25:0] product_b_high;
  logic signed [25:0] product_c_low;
  logic signed [25:0] product_c_high;

  tile_stage #(.WIDTH(20 + 20 + 21 + 3 + 48 + 8 + 30 + 5)) u_e2 (
    .clk(clk),
    .test_enable(test_enable),
    .load(e1_valid),
    .data_in({dx_square[23:4], dy_square[23:4], dx_dy[24:4], dx2_up, dy2_up, dxy_up, e1_conic, e1_opacity, e1_rgb, e1_entry}),
    .data_out({e2_dx2, e2_dy2, e2_dxy, e2_dx2_up, e2_dy2_up, e2_dxy_up, e2_conic_c, e2_conic_b, e2_conic_a, e2_opacity, e2_rgb, e2_entry})
  );

  // Split each product at bit 10 of its square term, for E3 to add the halves
  assign extra_a = e2_dx2_up ? 26'(e2_conic_a) : 26'sd0;
  assign extra_b = e2_dxy_up ? 26'(e2_conic_b) : 26'sd0;
  assign extra_c = e2_dy2_up ? 26'(e2_conic_c) : 26'sd0;
  assign product_a_low = e2_conic_a * $signed({1'b0, e2_dx2[9:0]}) + extra_a;
  assign product_a_high = e2_conic_a * $signed({1'b0, e2_dx2[19:10]});
  assign product_b_low = e2_conic_b * $signed({1'b0, e2_dxy[9:0]}) + extra_b;
  assign product_b_high = e2_conic_b * $signed(e2_dxy[20:10]);
  assign product_c_low = e2_conic_c * $signed({1'b0, e2_dy2[9:0]}) + extra_c;
  assign product_c_high = e2_conic_c * $signed({1'b0, e2_dy2[19:10]});

  // E3: sum the exponent g = ta + tc + 2 tb
  logic signed [25:0] e3_a_low;
  logic signed [25:0] e3_a_high;
  logic signed [25:0] e3_b_low;
  logic signed [25:0] e3_b_high;
  logic signed [25:0] e3_c_low;
  logic signed [25:0] e3_c_high;
  logic [7:0] e3_opacity;
  logic [29:0] e3_rgb;
  logic [4:0] e3_entry;
  logic round_a;
  logic round_b;
  logic round_c;
  logic signed [33:0] exponent;
  logic exponent_low;
  logic exponent_high;

  tile_stage #(.WIDTH(6 * 26 + 8 + 30 + 5)) u_e3 (
    .clk(clk),
    .test_enable(test_enable),
    .load(e2_valid),
    .data_in({product_a_low, product_a_high, product_b_low, product_b_high, product_c_low, product_c_high,
              e2_opacity, e2_rgb, e2_entry}),
    .data_out({e3_a_low, e3_a_high, e3_b_low, e3_b_high, e3_c_low, e3_c_high, e3_opacity, e3_rgb, e3_entry})
  );

  // Fold the three roundings into one sum
  assign round_a = e3_a_low[3] && ((e3_a_low[2:0] != 3'd0) || e3_a_low[4]);
  assign round_b = e3_b_low[3] && ((e3_b_low[2:0] != 3'd0) || e3_b_low[4]);
  assign round_c = e3_c_low[3] && ((e3_c_low[2:0] != 3'd0) || e3_c_low[4]);
  assign exponent = 34'($signed(e3_a_low[25:4])) + (34'(e3_a_high) <<< 6)
                  + 34'($signed(e3_c_low[25:4])) + (34'(e3_c_high) <<< 6)
                  + (34'($signed(e3_b_low[25:4])) <<< 1) + (34'(e3_b_high) <<< 7)
                  + {32'd0, round_b, 1'b0} + 34'(round_a) + 34'(round_c);
  assign exponent_low = exponent[33] || (exponent == 34'd0);
  assign exponent_high = !exponent[33] && (exponent[32:16] != 17'd0);

  // E4: interpolate exp(-q) in the table
  logic e4_low;
  logic e4_high;
  logic [5:0] e4_index;
  logic [9:0] e4_fraction;
  logic [7:0] e4_opacity;
  logic [29:0] e4_rgb;
  logic [4:0] e4_entry;
  logic [12:0] table_value;
  logic [8:0] table_slope;
  logic [18:0] slope_step;
  logic slope_up;
  logic [12:0] exponential;

  tile_stage #(.WIDTH(2 + 6 + 10 + 8 + 30 + 5)) u_e4 (
    .clk(clk),
    .test_enable(test_enable),
    .load(e3_valid),
    .data_in({exponent_low, exponent_high, exponent[15:10], exponent[9:0], e3_opacity, e3_rgb, e3_entry}),
    .data_out({e4_low, e4_high, e4_index, e4_fraction, e4_opacity, e4_rgb, e4_entry})
  );

  blend_exp_table u_exp_table (
    .index(e4_index),
    .value(table_value),
    .slope(table_slope)
  );

  assign slope_step = table_slope * e4_fraction;
  assign slope_up = slope_step[9] && ((slope_step[8:0] != 9'd0) || slope_step[10]);

  always_comb begin
    if (e4_low) begin
      exponential = 13'd4096;
    end else if (e4_high) begin
      exponential = 13'd0;
    end else begin
      exponential = table_value - 13'(slope_step[18:10]) - 13'(slope_up);
    end
  end

  // E5: scale by the opacity
  logic [12:0] e5_exponential;
  logic [7:0] e5_opacity;
  logic [29:0] e5_rgb;
  logic [19:0] opacity_product;
  logic alpha_up;

  tile_stage #(.WIDTH(13 + 8 + 30 + 5)) u_e5 (
    .clk(clk),
    .test_enable(test_enable),
    .load(e4_valid),
    .data_in({exponential, e4_opacity, e4_rgb, e4_entry}),
    .data_out({e5_exponential, e5_opacity, e5_rgb, e5_entry})
  );

  assign opacity_product = e5_opacity * e5_exponential;
  assign alpha_up = opacity_product[7] && ((opacity_product[6:0] != 7'd0) || opacity_product[8]);

  // R: round alpha while the file reads the entry
  logic [11:0] r_alpha_floor;
  logic r_alpha_up;
  logic [29:0] r_rgb;
  logic [11:0] alpha;
  logic [12:0] keep;

  tile_stage #(.WIDTH(12 + 1 + 30 + 5)) u_r (
    .clk(clk),
    .test_enable(test_enable),
    .load(e5_valid),
    .data_in({opacity_product[19:8], alpha_up, e5_rgb, e5_entry}),
    .data_out({r_alpha_floor, r_alpha_up, r_rgb, r_entry})
  );

  assign alpha = r_alpha_floor + 12'(r_alpha_up);
  assign keep = 13'd4096 - 13'(r_alpha_floor) - 13'(r_alpha_up);

  // B1: form the weight and the new transmittance
  // The transmittance travels the loop as U - d, with the borrow d of its
  // rounding left for the next multiplier to take as one more row. T' is
  // formed as T (4096 - alpha) / 4096 with a rounding that matches
  // T - rne(T alpha, 12): a tie keeps the parity of T, as the weight rounds to
  // even. The loop thus holds the forwarding mux, a multiplier and its adder.
  logic [11:0] b1_alpha;
  logic [12:0] b1_keep;
  logic [29:0] b1_rgb;
  logic [23:0] weight_product;
  logic weight_up;
  logic [23:0] keep_sum;
  logic keep_tie;
  logic [11:0] operand_transmittance;
  logic operand_borrow;
  logic operand_odd;
  logic next_borrow;

  tile_stage #(.WIDTH(12 + 13 + 30 + 5)) u_b1 (
    .clk(clk),
    .test_enable(test_enable),
    .load(r_valid),
    .data_in({alpha, keep, r_rgb, r_entry}),
    .data_out({b1_alpha, b1_keep, b1_rgb, b1_entry})
  );

  // Take the transmittance from the file's read or from B2 of any lane
  always_comb begin
    operand_transmittance = held_transmittance & {12{select_transmittance_own}};
    operand_borrow = 1'b0;
    for (int source = 0; source < LANES; source++) begin
      operand_transmittance = operand_transmittance | (loop_transmittance[source] & {12{select_transmittance_b2[source]}});
      operand_borrow = operand_borrow | (loop_borrow[source] && select_transmittance_b2[source]);
    end
  end

  assign weight_product = operand_transmittance * b1_alpha - (operand_borrow ? 24'(b1_alpha) : 24'd0);
  assign weight_up = weight_product[11] && ((weight_product[10:0] != 11'd0) || weight_product[12]);
  assign keep_sum = operand_transmittance * b1_keep + 24'd2048 - (operand_borrow ? 24'(b1_keep) : 24'd0);
  assign keep_tie = (keep_sum[11:0] == 12'd0);
  assign operand_odd = operand_transmittance[0] ^ operand_borrow;
  assign next_borrow = keep_tie && (operand_odd != keep_sum[12]);

  // B2: add the weighted colour
  // The weight arrives as its truncation and a rounding bit, which the colour
  // products take as one more row.
  logic [11:0] b2_weight;
  logic b2_weight_up;
  logic [29:0] b2_rgb;
  logic [35:0] operand_colour;
  logic [35:0] colour_next;

  tile_stage #(.WIDTH(12 + 1 + 12 + 1 + 30 + 5)) u_b2 (
    .clk(clk),
    .test_enable(test_enable),
    .load(b1_valid),
    .data_in({weight_product[23:12], weight_up, keep_sum[23:12], next_borrow, b1_rgb, b1_entry}),
    .data_out({b2_weight, b2_weight_up, b2_loop_transmittance, b2_loop_borrow, b2_rgb, b2_entry})
  );

  assign b2_transmittance = b2_loop_transmittance - 12'(b2_loop_borrow);

  // Take the colour from the file's read or from W of any lane
  always_comb begin
    operand_colour = carried_colour & {36{select_colour_own}};
    for (int source = 0; source < LANES; source++) begin
      operand_colour = operand_colour | (written_colour[source] & {36{select_colour_w[source]}});
    end
  end

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    logic [21:0] paint;
    logic paint_up;
    logic [12:0] sum;

    assign paint = b2_rgb[10 * channel +: 10] * b2_weight + (b2_weight_up ? 22'(b2_rgb[10 * channel +: 10]) : 22'd0);
    assign paint_up = paint[9] && ((paint[8:0] != 9'd0) || paint[10]);
    assign sum = {1'b0, operand_colour[12 * channel +: 12]} + {1'b0, paint[21:10]} + 13'(paint_up);
    assign colour_next[12 * channel +: 12] = sum[12] ? 12'd4095 : sum[11:0];
  end

  assign retire_valid = b2_valid && (b2_transmittance == 12'd0);
  assign retire_entry = b2_entry;

  // W: write back
  tile_stage #(.WIDTH(12 + 36 + 5)) u_w (
    .clk(clk),
    .test_enable(test_enable),
    .load(b2_valid),
    .data_in({b2_transmittance, colour_next, b2_entry}),
    .data_out({w_transmittance, w_colour, w_entry})
  );

endmodule
