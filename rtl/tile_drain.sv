// Tile drain
module tile_drain
  import fsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // Sweep
  input  logic sweep_start,
  input  logic [29:0] background,
  output logic sweep_busy,

  // Drain read and clear ports
  output logic [4:0] read_entry,
  input  logic [11:0] read_transmittance,
  input  logic [35:0] read_colour,
  output logic clear_valid,
  output logic [4:0] clear_entry,

  // Drain link
  output logic drain_valid,
  output logic [31:0] drain_data,
  input  logic drain_credit
);

  logic credit_return;
  logic [3:0] credits;
  logic sweeping;
  logic [4:0] entry;
  logic step;

  assign step = sweeping && (credits != 4'd0);

  // Sweep while credits last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= 4'(DRAIN_CREDITS);
      sweeping <= 1'b0;
      entry <= '0;
    end else begin
      credit_return <= drain_credit;
      credits <= credits - 4'(step) + 4'(credit_return);
      if (sweep_start) begin
        sweeping <= 1'b1;
      end else if (step && (entry == 5'd31)) begin
        sweeping <= 1'b0;
      end
      if (step) begin
        entry <= entry + 5'd1;
      end
    end
  end

  assign read_entry = entry;
  assign clear_valid = step;
  assign clear_entry = entry;

  // S1: shade by the background
  logic s1_valid;
  logic [11:0] s1_transmittance;
  logic [35:0] s1_colour;
  logic s1_first;
  logic s1_last;
  logic [35:0] shaded;
  logic [2:0] shaded_up;

  tile_stage #(.WIDTH(12 + 36 + 2)) u_s1 (
    .clk(clk),
    .test_enable(test_enable),
    .load(step),
    .data_in({read_transmittance, read_colour, entry == 5'd0, entry == 5'd31}),
    .data_out({s1_transmittance, s1_colour, s1_first, s1_last})
  );

  for (genvar channel = 0; channel < 3; channel++) begin : g_shade
    logic [21:0] product;

    assign product = s1_transmittance * background[10 * channel +: 10];
    assign shaded[12 * channel +: 12] = product[21:10];
    assign shaded_up[channel] = product[9] && ((product[8:0] != 9'd0) || product[10]);
  end

  // S2: add, saturate and round to RGB10
  logic s2_valid;
  logic [35:0] s2_shade;
  logic [2:0] s2_shade_up;
  logic [35:0] s2_colour;
  logic s2_first;
  logic s2_last;
  logic [29:0] resolved;

  tile_stage #(.WIDTH(36 + 3 + 36 + 2)) u_s2 (
    .clk(clk),
    .test_enable(test_enable),
    .load(s1_valid),
    .data_in({shaded, shaded_up, s1_colour, s1_first, s1_last}),
    .data_out({s2_shade, s2_shade_up, s2_colour, s2_first, s2_last})
  );

  for (genvar channel = 0; channel < 3; channel++) begin : g_round
    logic [12:0] sum;
    logic [11:0] clipped;
    logic [10:0] rounded;

    assign sum = {1'b0, s2_colour[12 * channel +: 12]} + {1'b0, s2_shade[12 * channel +: 12]} + 13'(s2_shade_up[channel]);
    assign clipped = sum[12] ? 12'd4095 : sum[11:0];
    assign rounded = {1'b0, clipped[11:2]} + 11'(clipped[1] && (clipped[0] || clipped[2]));
    assign resolved[10 * channel +: 10] = rounded[10] ? 10'd1023 : rounded[9:0];
  end

  // Register the drain link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      s1_valid <= step;
      s2_valid <= s1_valid;
      drain_valid <= s2_valid;
    end
  end

  tile_stage #(.WIDTH(32)) u_beat (
    .clk(clk),
    .test_enable(test_enable),
    .load(s2_valid),
    .data_in({s2_last, s2_first, resolved}),
    .data_out(drain_data)
  );

  // Hold the background until the last entry has been shaded
  assign sweep_busy = sweeping || s1_valid;

endmodule
