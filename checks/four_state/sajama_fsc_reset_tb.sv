// Sajama-FSC reset testbench
`ifndef FOUR_STATE_TOP
`define FOUR_STATE_TOP sajama_fsc
`endif

module sajama_fsc_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.7407;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int UNKNOWN_RING_CYCLES = 2;
  localparam int RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int TILES = 8;
  localparam int CORE_CONTROLS = 2 + 2 * TILES;
  localparam int CONTROLS = CORE_CONTROLS + 1;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // Start every input unknown
  logic rst_n = 1'bx;
  logic ring_rst_n = 1'bx;
  logic splat_in_valid = 1'bx;
  logic splat_in_ready;
  logic [127:0] splat_in_data = 'x;
  logic pix_out_valid;
  logic pix_out_ready = 1'bx;
  logic [63:0] pix_out_data;
  logic ring_in_valid = 1'bx;
  logic [15:0] ring_in_data = 'x;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'bx;
  logic [35:0] scan_in = 'x;
  logic [35:0] scan_out;

  `FOUR_STATE_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .splat_in_valid(splat_in_valid),
    .splat_in_ready(splat_in_ready),
    .splat_in_data(splat_in_data),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(pix_out_ready),
    .pix_out_data(pix_out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Gather the control outputs
  // The tiles' link outputs are seen at their instances, since they are control outputs of a block.
  string names[CONTROLS];
  logic [CONTROLS-1:0] controls;
  logic [TILES-1:0] tile_feed_credit;
  logic [TILES-1:0] tile_drain_valid;

  assign tile_feed_credit = {dut.u_tile7.feed_credit, dut.u_tile6.feed_credit, dut.u_tile5.feed_credit,
                             dut.u_tile4.feed_credit, dut.u_tile3.feed_credit, dut.u_tile2.feed_credit,
                             dut.u_tile1.feed_credit, dut.u_tile0.feed_credit};
  assign tile_drain_valid = {dut.u_tile7.drain_valid, dut.u_tile6.drain_valid, dut.u_tile5.drain_valid,
                             dut.u_tile4.drain_valid, dut.u_tile3.drain_valid, dut.u_tile2.drain_valid,
                             dut.u_tile1.drain_valid, dut.u_tile0.drain_valid};
  assign controls = {ring_out_valid, tile_drain_valid, tile_feed_credit, pix_out_valid, splat_in_ready};

  initial begin
    names[0] = "splat_in_ready";
    names[1] = "pix_out_valid";
    for (int tile = 0; tile < TILES; tile++) begin
      names[2 + tile] = $sformatf("u_tile%0d.feed_credit", tile);
      names[2 + TILES + tile] = $sformatf("u_tile%0d.drain_valid", tile);
    end
    names[CONTROLS - 1] = "ring_out_valid";
  end

  longint unknown[CONTROLS];
  longint first_unknown[CONTROLS];
  longint checked[CONTROLS];
  bit seen_high[CONTROLS];
  int check_cycles = 4000;
  bit core_released = 1'b0;
  bit ring_released = 1'b0;
  bit checking = 1'b1;
  int failed = 0;

  // Judge one output in one cycle of its clock
  function automatic void judge(int index, int cycle, string clock_name);
    checked[index]++;
    if ($isunknown(controls[index])) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = cycle;
        $display("[%s cycle %0d] %s is %b", clock_name, cycle, names[index], controls[index]);
      end
      unknown[index]++;
    end else if (controls[index]) begin
      seen_high[index] = 1'b1;
    end
  endfunction

  // Reset the core at the minimum length
  initial begin
    repeat (UNKNOWN_RING_CYCLES) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b0;
    splat_in_valid = 1'b0;
    pix_out_ready = 1'b1;
    scan_en = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
    $display("rst_n released after %0d clk cycles low", RESET_CYCLES);
  end

  // Reset the ring at the minimum length
  initial begin
    repeat (UNKNOWN_RING_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
    $display("ring_rst_n released after %0d ring_clk cycles low", RING_RESET_CYCLES);
  end

  // Check the ring output in each ring_clk cycle
  int ring_cycle = 0;

  initial begin
    wait (ring_released);
    while (checking) begin
      @(posedge ring_clk);
      #(RING_PERIOD_NS / 4.0);
      judge(CONTROLS - 1, ring_cycle, "ring_clk");
      ring_cycle++;
    end
  end

  // Check the core outputs in each clk cycle
  initial begin
    void'($value$plusargs("check_cycles=%d", check_cycles));
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = -1;
    end
    $display("four-state reset: sajama_fsc, rst_n low for %0d clk cycles, ring_rst_n for %0d ring_clk cycles",
             RESET_CYCLES, RING_RESET_CYCLES);
    $display("then %0d clk cycles checked", check_cycles);
    wait (core_released);
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      for (int index = 0; index < CORE_CONTROLS; index++) begin
        judge(index, cycle, "clk");
      end
      if ((cycle + 1) % 1000 == 0) begin
        $display("[clk cycle %0d] %0d cycles checked", cycle, cycle + 1);
      end
    end
    checking = 1'b0;

    // Report each output
    for (int index = 0; index < CONTROLS; index++) begin
      if (checked[index] == 0) begin
        $display("%s: FAIL never checked", names[index]);
        failed++;
      end else if (unknown[index] == 0) begin
        $display("%s: PASS known in all %0d cycles, %s", names[index], checked[index],
                 seen_high[index] ? "high at times" : "low");
      end else begin
        $display("%s: FAIL unknown in %0d of %0d cycles, first in cycle %0d", names[index], unknown[index],
                 checked[index], first_unknown[index]);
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
