// Blend tile scan shift testbench
module blend_tile_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 4;

  logic shift_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic feed_credit;
  logic drain_valid;
  logic [31:0] drain_data;

  // Shift with scan_en held and the functional inputs quiet
  blend_tile dut (
    .clk(shift_clk),
    .rst_n(1'b1),
    .feed_valid(1'b0),
    .feed_data(128'd0),
    .feed_credit(feed_credit),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .drain_credit(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_chain_check #(.CHAINS(CHAINS)) u_check (
    .shift_clk(shift_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
