// Tile feed FIFO
module tile_feed_fifo
  import fsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // Feed link
  input  logic feed_valid,
  input  logic [127:0] feed_data,
  output logic feed_credit,

  // Head
  output logic head_valid,
  output logic [127:0] head_data,
  input  logic head_pop
);

  logic arrival_valid;
  logic [127:0] arrival_data;
  logic arrival_ready;

  // Register the port
  // The valid needs no reset, as the FIFO drops what arrives while it is held in reset.
  always_ff @(posedge clk) begin
    arrival_valid <= feed_valid;
  end

  tile_stage #(.WIDTH(128)) u_arrival (
    .clk(clk),
    .test_enable(test_enable),
    .load(feed_valid),
    .data_in(feed_data),
    .data_out(arrival_data)
  );

  // Return a credit for each pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_credit <= 1'b0;
    end else begin
      feed_credit <= head_valid && head_pop;
    end
  end

  fsc_fifo #(
    .WIDTH(128),
    .DEPTH(FEED_CREDITS)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push_valid(arrival_valid),
    .push_ready(arrival_ready),
    .push_data(arrival_data),
    .pop_valid(head_valid),
    .pop_ready(head_pop),
    .pop_data(head_data)
  );

  // Note a reset
  // Simulation alone reads this bit. The checks below judge state, which means nothing until
  // reset has been sampled once, and synthesis drops the bit as only assertions read it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the sender's credits
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!arrival_valid || arrival_ready)
        else $error("feed word arrived without a credit");
    end
  end

endmodule
