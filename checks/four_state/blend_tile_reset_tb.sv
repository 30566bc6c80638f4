// Blend tile reset testbench
`ifndef FOUR_STATE_TILE
`define FOUR_STATE_TILE blend_tile
`endif

module blend_tile_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.7407;
  localparam int UNKNOWN_CYCLES = 8;
  localparam int RESET_CYCLES = 4;
  localparam int CONTROLS = 2;

  logic clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Start every input unknown
  logic rst_n = 1'bx;
  logic feed_valid = 1'bx;
  logic [127:0] feed_data = 'x;
  logic feed_credit;
  logic drain_valid;
  logic [31:0] drain_data;
  logic drain_credit = 1'bx;
  logic scan_en = 1'bx;
  logic [3:0] scan_in = 'x;
  logic [3:0] scan_out;

  `FOUR_STATE_TILE dut (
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

  string names[CONTROLS] = '{"feed_credit", "drain_valid"};
  logic [CONTROLS-1:0] controls;
  longint unknown[CONTROLS];
  longint first_unknown[CONTROLS];
  bit seen_high[CONTROLS];
  int check_cycles = 2000;
  int failed = 0;

  assign controls = {drain_valid, feed_credit};

  initial begin
    void'($value$plusargs("check_cycles=%d", check_cycles));
    $display("four-state reset: blend_tile, rst_n low for %0d clk cycles, then %0d cycles checked", RESET_CYCLES,
             check_cycles);

    // Run from the unknown state
    repeat (UNKNOWN_CYCLES) @(negedge clk);

    // Reset at the minimum length with the links idle
    rst_n = 1'b0;
    feed_valid = 1'b0;
    drain_credit = 1'b0;
    scan_en = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("rst_n released after %0d cycles low", RESET_CYCLES);

    // Check the control outputs in every cycle
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = -1;
    end
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = cycle;
            $display("[cycle %0d] %s is %b", cycle, names[index], controls[index]);
          end
          unknown[index]++;
        end else if (controls[index]) begin
          seen_high[index] = 1'b1;
        end
      end
      if ((cycle + 1) % 500 == 0) begin
        $display("[cycle %0d] %0d cycles checked", cycle, cycle + 1);
      end
    end

    // Report each output
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] == 0) begin
        $display("%s: PASS known in all %0d cycles, %s", names[index], check_cycles,
                 seen_high[index] ? "high at times" : "low");
      end else begin
        $display("%s: FAIL unknown in %0d of %0d cycles, first in cycle %0d", names[index], unknown[index],
                 check_cycles, first_unknown[index]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
      $error("%0d control outputs unknown after reset", failed);
    end
    $finish;
  end

endmodule
