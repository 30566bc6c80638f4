// Splat input port
module splat_ingress (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic open,
  input  logic in_valid,
  output logic in_ready,
  input  logic [127:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [127:0] out_data
);

  logic accept;
  logic pop;
  logic main_load;
  logic skid_load;
  logic skid_valid;
  logic skid_valid_next;
  logic [127:0] skid_data;
  logic main_clk;
  logic skid_clk;

  // Steer the input word
  // Ready is a register, so a word that arrives while the output stalls waits in the skid entry.
  assign accept = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign main_load = (pop || !out_valid) && (skid_valid || accept);
  assign skid_load = accept && out_valid && !pop;
  assign skid_valid_next = out_valid && !pop && (skid_valid || accept);

  // Valid and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (pop || !out_valid) begin
        out_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      in_ready <= open && !skid_valid_next;
    end
  end

  // Output entry
  fsc_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .test_enable(scan_en),
    .gated_clk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  // Skid entry
  fsc_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
