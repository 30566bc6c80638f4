// Feed bus pipeline
module feed_pipe #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [7:0] in_valid,
  input  logic [127:0] in_data,
  output logic [7:0] out_valid,
  output logic [127:0] out_data,
  input  logic [7:0] credit_in,
  output logic [7:0] credit_out
);

  logic [7:0] valid_stage [STAGES+1];
  logic [7:0] credit_stage [STAGES+1];

  assign valid_stage[0] = in_valid;
  assign credit_stage[0] = credit_in;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    logic data_clk;
    logic [127:0] data_source;
    logic [127:0] data;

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

    // Feed word, loaded when any tile takes it
    fsc_clock_gate u_gate (
      .clk(clk),
      .enable(|valid_stage[stage-1]),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    if (stage == 1) begin : g_first
      assign data_source = in_data;
    end else begin : g_next
      assign data_source = g_stage[stage-1].data;
    end

    always_ff @(posedge data_clk) begin
      data <= data_source;
    end
  end

  assign out_valid = valid_stage[STAGES];
  assign out_data = g_stage[STAGES].data;
  assign credit_out = credit_stage[STAGES];

endmodule
