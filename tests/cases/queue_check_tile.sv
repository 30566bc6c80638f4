// Queue check fault case, blend tile RTL
// A bad queue (entries in slot A without a splat) is forced twice: before the first reset, where
// the check must stay quiet, and after it, where the check must fire.
module queue_check_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.7407;
  localparam int EARLY_CYCLES = 8;
  localparam int RESET_CYCLES = 4;
  localparam int CLEAN_CYCLES = 16;
  localparam int FAULT_CYCLES = 2;

  logic clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic rst_n = 1'b1;
  logic feed_valid = 1'b0;
  logic [127:0] feed_data = '0;
  logic feed_credit;
  logic drain_valid;
  logic [31:0] drain_data;
  logic drain_credit = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  blend_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .feed_valid(feed_valid),
    .feed_data(feed_data),
    .feed_credit(feed_credit),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .drain_credit(drain_credit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    $display("queue check: blend_tile, bad queue for %0d cycles before reset and %0d after", EARLY_CYCLES,
             FAULT_CYCLES);

    // Force a bad queue before any reset
    force dut.u_control.a_valid = 1'b0;
    force dut.u_control.a_mask = '1;
    repeat (EARLY_CYCLES) @(negedge clk);
    release dut.u_control.a_valid;
    release dut.u_control.a_mask;
    $display("queue check: bad queue before reset done at %0t", $time);

    // Reset, then run idle
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (CLEAN_CYCLES) @(negedge clk);
    $display("queue check: idle after reset done at %0t", $time);

    // Force a bad queue after reset
    $display("queue check: bad queue after reset from %0t", $time);
    force dut.u_control.a_valid = 1'b0;
    force dut.u_control.a_mask = '1;
    repeat (FAULT_CYCLES) @(negedge clk);
    release dut.u_control.a_valid;
    release dut.u_control.a_mask;

    $display("QUEUE CHECK DONE");
    $finish;
  end

endmodule
