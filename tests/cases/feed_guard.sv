// Tile behind a feed guard
// It passes only the feed that the specification allows: a word against a
// credit, never a frame-end word, and a pass-start word only after a reset or
// after the previous pass's pass-end word. Any other word is held off the tile.
// A reset shorter than the 4 cycles of the specification (Blend tile, Reset) is
// stretched to 4.
module blend_tile_guard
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

  logic pass_open;
  logic [3:0] credits;
  logic allowed;
  logic send;
  logic [1:0] reset_left;
  logic tile_rst_n;

  // Stretch a short reset to 4 cycles
  // The tile re-registers its reset and can return a credit in the cycle after the
  // guard has cleared its count. After a reset of one cycle that credit is counted, so
  // a word goes without a credit and the full FIFO loses it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_left <= 2'd3;
    end else if (reset_left != 2'd0) begin
      reset_left <= reset_left - 2'd1;
    end
  end

  assign tile_rst_n = rst_n && (reset_left == 2'd0);

  assign allowed = (credits != 4'd0) && (feed_data[127:126] != 2'd2)
                   && !((feed_data[127:126] == 2'd3) && pass_open);
  assign send = feed_valid && allowed;

  // Follow the sender's credits and passes
  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      pass_open <= 1'b0;
      credits <= 4'(FEED_CREDITS);
    end else begin
      credits <= credits - 4'(send) + 4'(feed_credit);
      if (send && (feed_data[127:126] == 2'd3)) begin
        pass_open <= 1'b1;
      end else if (send && (feed_data[127:126] == 2'd1)) begin
        pass_open <= 1'b0;
      end
    end
  end

  blend_tile u_tile (
    .clk(clk),
    .rst_n(tile_rst_n),
    .feed_valid(send),
    .feed_data(feed_data),
    .feed_credit(feed_credit),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .drain_credit(drain_credit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
