// Configuration registers
module config_regs (
  input  logic ring_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic reg_access,
  input  logic reg_write,
  input  logic [7:0] reg_address,
  input  logic [15:0] reg_write_data,
  output logic [15:0] reg_read_data,
  output fsc_pkg::config_t committed,
  output logic committed_valid,
  output logic committed_new,
  input  logic committed_taken,
  input  logic [15:0] core_status
);

  // Register addresses
  localparam logic [7:0] ADDRESS_BLOCKS_X = 8'h00;
  localparam logic [7:0] ADDRESS_BLOCKS_Y = 8'h01;
  localparam logic [7:0] ADDRESS_GAZE_X = 8'h02;
  localparam logic [7:0] ADDRESS_GAZE_Y = 8'h03;
  localparam logic [7:0] ADDRESS_R_FULL = 8'h04;
  localparam logic [7:0] ADDRESS_R_HALF = 8'h05;
  localparam logic [7:0] ADDRESS_R_QUARTER = 8'h06;
  localparam logic [7:0] ADDRESS_BG_RED = 8'h07;
  localparam logic [7:0] ADDRESS_BG_GREEN = 8'h08;
  localparam logic [7:0] ADDRESS_BG_BLUE = 8'h09;
  localparam logic [7:0] ADDRESS_EDGE_THRESHOLD = 8'h0A;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h0B;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0C;

  fsc_pkg::config_t staging;
  logic write;
  logic commit;
  logic commit_clk;
  logic [6:0] blocks_x_clamped;
  logic [7:0] blocks_y_clamped;

  assign write = reg_access && reg_write;
  assign commit = write && rst_n && (reg_address == ADDRESS_COMMIT);

  // Clamp the block counts
  always_comb begin
    if (reg_write_data == 16'd0) begin
      blocks_x_clamped = 7'd1;
    end else if (reg_write_data > 16'd64) begin
      blocks_x_clamped = 7'd64;
    end else begin
      blocks_x_clamped = reg_write_data[6:0];
    end
  end

  always_comb begin
    if (reg_write_data == 16'd0) begin
      blocks_y_clamped = 8'd1;
    end else if (reg_write_data > 16'd128) begin
      blocks_y_clamped = 8'd128;
    end else begin
      blocks_y_clamped = reg_write_data[7:0];
    end
  end

  // Staging registers
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      staging.blocks_x <= 7'd64;
      staging.blocks_y <= 8'd128;
      staging.gaze_x <= 12'sd0;
      staging.gaze_y <= 12'sd0;
      staging.r_full <= 12'd256;
      staging.r_half <= 12'd512;
      staging.r_quarter <= 12'd1024;
      staging.background <= 30'd0;
      staging.edge_threshold <= 12'd4095;
    end else if (write) begin
      case (reg_address)
        ADDRESS_BLOCKS_X: staging.blocks_x <= blocks_x_clamped;
        ADDRESS_BLOCKS_Y: staging.blocks_y <= blocks_y_clamped;
        ADDRESS_GAZE_X: staging.gaze_x <= reg_write_data[11:0];
        ADDRESS_GAZE_Y: staging.gaze_y <= reg_write_data[11:0];
        ADDRESS_R_FULL: staging.r_full <= reg_write_data[11:0];
        ADDRESS_R_HALF: staging.r_half <= reg_write_data[11:0];
        ADDRESS_R_QUARTER: staging.r_quarter <= reg_write_data[11:0];
        ADDRESS_BG_RED: staging.background[9:0] <= reg_write_data[9:0];
        ADDRESS_BG_GREEN: staging.background[19:10] <= reg_write_data[9:0];
        ADDRESS_BG_BLUE: staging.background[29:20] <= reg_write_data[9:0];
        ADDRESS_EDGE_THRESHOLD: staging.edge_threshold <= reg_write_data[11:0];
        default: begin
        end
      endcase
    end
  end

  // Committed copy
  // It has no reset, so a commit cut by a ring reset is taken whole or not at all.
  fsc_clock_gate u_commit_gate (
    .clk(ring_clk),
    .enable(commit),
    .test_enable(scan_en),
    .gated_clk(commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    committed <= staging;
  end

  // Committed-valid and not-taken bits
  // A commit in the cycle that the core takes the older copy stays new.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      committed_valid <= 1'b0;
      committed_new <= 1'b0;
    end else if (commit) begin
      committed_valid <= 1'b1;
      committed_new <= 1'b1;
    end else if (committed_taken) begin
      committed_new <= 1'b0;
    end
  end

  // Read back
  always_comb begin
    case (reg_address)
      ADDRESS_BLOCKS_X: reg_read_data = {9'd0, staging.blocks_x};
      ADDRESS_BLOCKS_Y: reg_read_data = {8'd0, staging.blocks_y};
      ADDRESS_GAZE_X: reg_read_data = {4'd0, staging.gaze_x};
      ADDRESS_GAZE_Y: reg_read_data = {4'd0, staging.gaze_y};
      ADDRESS_R_FULL: reg_read_data = {4'd0, staging.r_full};
      ADDRESS_R_HALF: reg_read_data = {4'd0, staging.r_half};
      ADDRESS_R_QUARTER: reg_read_data = {4'd0, staging.r_quarter};
      ADDRESS_BG_RED: reg_read_data = {6'd0, staging.background[9:0]};
      ADDRESS_BG_GREEN: reg_read_data = {6'd0, staging.background[19:10]};
      ADDRESS_BG_BLUE: reg_read_data = {6'd0, staging.background[29:20]};
      ADDRESS_EDGE_THRESHOLD: reg_read_data = {4'd0, staging.edge_threshold};
      ADDRESS_COMMIT: reg_read_data = {14'd0, committed_new, committed_valid};
      ADDRESS_STATUS: reg_read_data = core_status;
      default: reg_read_data = 16'd0;
    endcase
  end

endmodule
