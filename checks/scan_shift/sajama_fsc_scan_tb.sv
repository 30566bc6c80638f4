// Sajama-FSC scan shift testbench
module sajama_fsc_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 36;

  logic shift_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic splat_in_ready;
  logic pix_out_valid;
  logic [63:0] pix_out_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  // Shift both clocks together with scan_en held and the functional inputs quiet
  // No chain mixes the clocks, so chain 35 on ring_clk shifts in step with the rest.
  sajama_fsc dut (
    .clk(shift_clk),
    .rst_n(1'b1),
    .ring_clk(shift_clk),
    .ring_rst_n(1'b1),
    .splat_in_valid(1'b0),
    .splat_in_ready(splat_in_ready),
    .splat_in_data(128'd0),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(1'b0),
    .pix_out_data(pix_out_data),
    .ring_in_valid(1'b0),
    .ring_in_data(16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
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
