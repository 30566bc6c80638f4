// Drain link pipeline
module drain_pipe #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [7:0] in_valid,
  input  logic [255:0] in_data,
  output logic [7:0] out_valid,
  output logic [255:0] out_data,
  input  logic [7:0] credit_in,
  output logic [7:0] credit_out
);

  logic [7:0] valid_stage [STAGES+1];
  logic [7:0] credit_stage [STAGES+1];

  assign valid_stage[0] = in_valid;
  assign credit_stage[0] = credit_in;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage

    // Valids and credits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_stage[stage] <= 8'd0;
        credit_stage[stage] <= 8'd0;
      end else begin
        valid_stage[stage] <= valid_stage[stage-1];
        credit_stage[stage] <= credit_stage[stage-1];
      end
    end

    // Drain beats, one clock gate per link
    for (genvar link = 0; link < 8; link++) begin : g_link
      logic data_clk;
      logic [31:0] data_source;
      logic [31:0] data;

      if (stage == 1) begin : g_first
        assign data_source = in_data[32*link +: 32];
      end else begin : g_next
        assign data_source = g_stage[stage-1].g_link[link].data;
      end

      fsc_clock_gate u_gate (
        .clk(clk),
        .enable(valid_stage[stage-1][link]),
        .test_enable(scan_en),
        .gated_clk(data_clk)
      );

      always_ff @(posedge data_clk) begin
        data <= data_source;
      end
    end
  end

  for (genvar link = 0; link < 8; link++) begin : g_output
    assign out_data[32*link +: 32] = g_stage[STAGES].g_link[link].data;
  end

  assign out_valid = valid_stage[STAGES];
  assign credit_out = credit_stage[STAGES];

endmodule
