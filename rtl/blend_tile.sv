// Blend tile
module blend_tile
  import fsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic feed_valid,
  input  logic [127:0] feed_data,
  output logic feed_credit,
  output logic drain_valid,
  output logic [31:0] drain_data,
  input  logic drain_credit,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // Re-register the reset
  logic tile_rst_n;

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // Tie the scan outputs until the chains are stitched
  assign scan_out = 4'b0000;

  // Queue the feed
  logic head_valid;
  logic [127:0] head_data;
  logic head_pop;

  tile_feed_fifo u_feed_fifo (
    .clk(clk),
    .rst_n(tile_rst_n),
    .test_enable(scan_en),
    .feed_valid(feed_valid),
    .feed_data(feed_data),
    .feed_credit(feed_credit),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop)
  );

  // Pack and issue
  logic [LANES-1:0] issue_valid;
  logic [LANES-1:0][4:0] issue_entry;
  logic [LANES-1:0][12:0] issue_dx;
  logic [LANES-1:0][12:0] issue_dy;
  logic [LANES-1:0][47:0] issue_conic;
  logic [LANES-1:0][7:0] issue_opacity;
  logic [LANES-1:0][29:0] issue_rgb;
  logic [LANES-1:0] retire_valid;
  logic [LANES-1:0][4:0] retire_entry;
  logic [LANES-1:0] lane_busy;
  logic sweep_start;
  logic [29:0] background;
  logic sweep_busy;

  tile_control u_control (
    .clk(clk),
    .rst_n(tile_rst_n),
    .test_enable(scan_en),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop),
    .issue_valid(issue_valid),
    .issue_entry(issue_entry),
    .issue_dx(issue_dx),
    .issue_dy(issue_dy),
    .issue_conic(issue_conic),
    .issue_opacity(issue_opacity),
    .issue_rgb(issue_rgb),
    .retire_valid(retire_valid),
    .retire_entry(retire_entry),
    .lane_busy(lane_busy),
    .sweep_start(sweep_start),
    .background(background),
    .sweep_busy(sweep_busy)
  );

  // Blend in the lanes
  logic [LANES-1:0][4:0] e5_entry;
  logic [LANES-1:0] r_valid;
  logic [LANES-1:0][4:0] r_entry;
  logic [LANES-1:0] b1_valid;
  logic [LANES-1:0][4:0] b1_entry;
  logic [LANES-1:0] b2_valid;
  logic [LANES-1:0][4:0] b2_entry;
  logic [LANES-1:0][11:0] b2_transmittance;
  logic [LANES-1:0][11:0] b2_loop_transmittance;
  logic [LANES-1:0] b2_loop_borrow;
  logic [LANES-1:0] w_valid;
  logic [LANES-1:0][4:0] w_entry;
  logic [LANES-1:0][11:0] w_transmittance;
  logic [LANES-1:0][35:0] w_colour;
  logic [LANES-1:0][11:0] held_transmittance;
  logic [LANES-1:0] select_transmittance_own;
  logic [LANES-1:0][LANES-1:0] select_transmittance_b2;
  logic [LANES-1:0][35:0] carried_colour;
  logic [LANES-1:0] select_colour_own;
  logic [LANES-1:0][LANES-1:0] select_colour_w;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    blend_lane u_lane (
      .clk(clk),
      .rst_n(tile_rst_n),
      .test_enable(scan_en),
      .issue_valid(issue_valid[lane]),
      .issue_entry(issue_entry[lane]),
      .issue_dx(issue_dx[lane]),
      .issue_dy(issue_dy[lane]),
      .issue_conic(issue_conic[lane]),
      .issue_opacity(issue_opacity[lane]),
      .issue_rgb(issue_rgb[lane]),
      .e5_entry(e5_entry[lane]),
      .r_valid(r_valid[lane]),
      .r_entry(r_entry[lane]),
      .b1_valid(b1_valid[lane]),
      .b1_entry(b1_entry[lane]),
      .b2_valid(b2_valid[lane]),
      .b2_entry(b2_entry[lane]),
      .b2_transmittance(b2_transmittance[lane]),
      .b2_loop_transmittance(b2_loop_transmittance[lane]),
      .b2_loop_borrow(b2_loop_borrow[lane]),
      .w_valid(w_valid[lane]),
      .w_entry(w_entry[lane]),
      .w_transmittance(w_transmittance[lane]),
      .w_colour(w_colour[lane]),
      .held_transmittance(held_transmittance[lane]),
      .select_transmittance_own(select_transmittance_own[lane]),
      .select_transmittance_b2(select_transmittance_b2[lane]),
      .loop_transmittance(b2_loop_transmittance),
      .loop_borrow(b2_loop_borrow),
      .carried_colour(carried_colour[lane]),
      .select_colour_own(select_colour_own[lane]),
      .select_colour_w(select_colour_w[lane]),
      .written_colour(w_colour),
      .retire_valid(retire_valid[lane]),
      .retire_entry(retire_entry[lane]),
      .busy(lane_busy[lane])
    );
  end

  // Hold the accumulators
  logic [4:0] drain_entry;
  logic [11:0] drain_transmittance;
  logic [35:0] drain_colour;
  logic clear_valid;
  logic [4:0] clear_entry;

  accum_file u_accum_file (
    .clk(clk),
    .rst_n(tile_rst_n),
    .test_enable(scan_en),
    .e5_entry(e5_entry),
    .r_valid(r_valid),
    .r_entry(r_entry),
    .b1_valid(b1_valid),
    .b1_entry(b1_entry),
    .b2_valid(b2_valid),
    .b2_entry(b2_entry),
    .b2_transmittance(b2_transmittance),
    .w_valid(w_valid),
    .w_entry(w_entry),
    .w_transmittance(w_transmittance),
    .w_colour(w_colour),
    .held_transmittance(held_transmittance),
    .select_transmittance_own(select_transmittance_own),
    .select_transmittance_b2(select_transmittance_b2),
    .carried_colour(carried_colour),
    .select_colour_own(select_colour_own),
    .select_colour_w(select_colour_w),
    .drain_entry(drain_entry),
    .drain_transmittance(drain_transmittance),
    .drain_colour(drain_colour),
    .clear_valid(clear_valid),
    .clear_entry(clear_entry)
  );

  // Sweep and drain
  tile_drain u_drain (
    .clk(clk),
    .rst_n(tile_rst_n),
    .test_enable(scan_en),
    .sweep_start(sweep_start),
    .background(background),
    .sweep_busy(sweep_busy),
    .read_entry(drain_entry),
    .read_transmittance(drain_transmittance),
    .read_colour(drain_colour),
    .clear_valid(clear_valid),
    .clear_entry(clear_entry),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .drain_credit(drain_credit)
  );

endmodule
