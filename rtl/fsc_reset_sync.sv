// Reset synchronizer
module fsc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Sample the raw reset as data; the scan flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = stage2;

endmodule
