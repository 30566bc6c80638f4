// Ring map of block rates
module ring_map (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic radius_load,
  output logic ready,
  input  logic block_valid,
  input  logic signed [11:0] centre_x,
  input  logic signed [11:0] centre_y,
  input  logic signed [11:0] gaze_x,
  input  logic signed [11:0] gaze_y,
  input  logic [11:0] r_full,
  input  logic [11:0] r_half,
  input  logic [11:0] r_quarter,
  output logic rate_valid,
  output logic [1:0] rate
);

  import fsc_pkg::*;

  // Operand kinds down the pipeline
  typedef enum logic [1:0] {
    OP_NONE,
    OP_BLOCK,
    OP_RADII,
    OP_QUARTER
  } operand_t;

  logic [1:0] setup;
  operand_t issue_kind;
  logic signed [12:0] delta_x;
  logic signed [12:0] delta_y;
  logic [11:0] issue_a;
  logic [11:0] issue_b;
  operand_t square_kind;
  logic [11:0] square_a;
  logic [11:0] square_b;
  operand_t partial_kind;
  logic [11:0] upper_a;
  logic [11:0] cross_a;
  logic [11:0] lower_a;
  logic [11:0] upper_b;
  logic [11:0] cross_b;
  logic [11:0] lower_b;
  logic [23:0] sum_a;
  logic [23:0] sum_b;
  logic distance_valid;
  logic [24:0] distance;
  logic [23:0] full_limit;
  logic [23:0] half_limit;
  logic [23:0] quarter_limit;
  logic square_clk;
  logic partial_clk;
  logic distance_clk;
  logic radii_clk;
  logic quarter_clk;

  // Square the radii through the block path at frame start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup <= 2'd0;
    end else if (radius_load) begin
      setup <= 2'd1;
    end else if (setup == 2'd1) begin
      setup <= 2'd2;
    end else begin
      setup <= 2'd0;
    end
  end

  assign ready = (setup == 2'd0) && !radius_load;

  // Measure from the gaze point
  assign delta_x = 13'(centre_x) - 13'(gaze_x);
  assign delta_y = 13'(centre_y) - 13'(gaze_y);

  always_comb begin
    issue_kind = OP_NONE;
    issue_a = delta_x[12] ? 12'(-delta_x) : delta_x[11:0];
    issue_b = delta_y[12] ? 12'(-delta_y) : delta_y[11:0];
    if (setup == 2'd1) begin
      issue_kind = OP_RADII;
      issue_a = r_full;
      issue_b = r_half;
    end else if (setup == 2'd2) begin
      issue_kind = OP_QUARTER;
      issue_a = r_quarter;
      issue_b = 12'd0;
    end else if (block_valid) begin
      issue_kind = OP_BLOCK;
    end
  end

  // Register the operands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_kind <= OP_NONE;
    end else begin
      square_kind <= issue_kind;
    end
  end

  fsc_clock_gate u_square_gate (
    .clk(clk),
    .enable(issue_kind != OP_NONE),
    .test_enable(scan_en),
    .gated_clk(square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_a <= issue_a;
    square_b <= issue_b;
  end

  // Form partial squares on six-bit halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_kind <= OP_NONE;
    end else begin
      partial_kind <= square_kind;
    end
  end

  fsc_clock_gate u_partial_gate (
    .clk(clk),
    .enable(square_kind != OP_NONE),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    upper_a <= square_a[11:6] * square_a[11:6];
    cross_a <= square_a[11:6] * square_a[5:0];
    lower_a <= square_a[5:0] * square_a[5:0];
    upper_b <= square_b[11:6] * square_b[11:6];
    cross_b <= square_b[11:6] * square_b[5:0];
    lower_b <= square_b[5:0] * square_b[5:0];
  end

  // Sum the squares
  assign sum_a = {upper_a, 12'd0} + {4'd0, cross_a, 7'd0} + {12'd0, lower_a};
  assign sum_b = {upper_b, 12'd0} + {4'd0, cross_b, 7'd0} + {12'd0, lower_b};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      distance_valid <= 1'b0;
    end else begin
      distance_valid <= (partial_kind == OP_BLOCK);
    end
  end

  fsc_clock_gate u_distance_gate (
    .clk(clk),
    .enable(partial_kind == OP_BLOCK),
    .test_enable(scan_en),
    .gated_clk(distance_clk)
  );

  always_ff @(posedge distance_clk) begin
    distance <= {1'b0, sum_a} + {1'b0, sum_b};
  end

  // Keep the squared radii
  fsc_clock_gate u_radii_gate (
    .clk(clk),
    .enable(partial_kind == OP_RADII),
    .test_enable(scan_en),
    .gated_clk(radii_clk)
  );

  always_ff @(posedge radii_clk) begin
    full_limit <= sum_a;
    half_limit <= sum_b;
  end

  fsc_clock_gate u_quarter_gate (
    .clk(clk),
    .enable(partial_kind == OP_QUARTER),
    .test_enable(scan_en),
    .gated_clk(quarter_clk)
  );

  always_ff @(posedge quarter_clk) begin
    quarter_limit <= sum_a;
  end

  // Pick the first ring that holds the block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_valid <= 1'b0;
      rate <= RATE_CULLED;
    end else begin
      rate_valid <= distance_valid;
      if (distance_valid) begin
        if (distance < {1'b0, full_limit}) begin
          rate <= RATE_FULL;
        end else if (distance < {1'b0, half_limit}) begin
          rate <= RATE_HALF;
        end else if (distance < {1'b0, quarter_limit}) begin
          rate <= RATE_QUARTER;
        end else begin
          rate <= RATE_CULLED;
        end
      end
    end
  end

endmodule
