// Four-state fault case, blend tile RTL
// The wrapper leaves drain_valid undriven.
module blend_tile_undriven (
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

  blend_tile u_tile (
    .clk(clk),
    .rst_n(rst_n),
    .feed_valid(feed_valid),
    .feed_data(feed_data),
    .feed_credit(feed_credit),
    .drain_valid(),
    .drain_data(drain_data),
    .drain_credit(drain_credit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
