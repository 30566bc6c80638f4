// Held configurations of the core
module feeder_config (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic cfg_req,
  output logic cfg_reload,
  input  logic cfg_ack,
  input  logic cfg_new,
  input  fsc_pkg::config_t cfg_data,
  input  logic fetch,
  output logic idle,
  output logic holds,
  output logic [7:0] newest_number,
  input  logic [7:0] number,
  output fsc_pkg::config_t selected,
  output logic miss
);

  import fsc_pkg::*;

  typedef enum logic [1:0] {
    XFER_IDLE,
    XFER_REQUEST,
    XFER_RELEASE
  } transfer_t;

  transfer_t transfer;
  logic pending;
  logic raise;
  logic take;
  logic [1:0] slot_valid;
  logic newest;
  logic target;
  logic [7:0] slot_number [2];
  config_t slot_config [2];
  logic match0;
  logic match1;
  logic use_slot1;

  // Start a transfer only while the ring side has released its acknowledge
  assign raise = (transfer == XFER_IDLE) && (pending || !holds) && !cfg_ack;
  assign take = (transfer == XFER_REQUEST) && cfg_ack && cfg_new;
  assign target = !newest;
  assign idle = (transfer == XFER_IDLE) && !pending;

  // Run the four-phase transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer <= XFER_IDLE;
      pending <= 1'b0;
      cfg_req <= 1'b0;
      cfg_reload <= 1'b0;
    end else begin
      if (fetch) begin
        pending <= 1'b1;
      end
      case (transfer)
        XFER_IDLE: begin
          if (raise) begin
            transfer <= XFER_REQUEST;
            pending <= 1'b0;
            cfg_req <= 1'b1;
            cfg_reload <= !holds;
          end
        end
        XFER_REQUEST: begin
          if (cfg_ack) begin
            transfer <= XFER_RELEASE;
            cfg_req <= 1'b0;
          end
        end
        default: begin
          if (!cfg_ack) begin
            transfer <= XFER_IDLE;
          end
        end
      endcase
    end
  end

  // Number the copies and track the newest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holds <= 1'b0;
      slot_valid <= 2'b00;
      newest <= 1'b1;
      newest_number <= 8'd0;
    end else if (take) begin
      holds <= 1'b1;
      slot_valid[target] <= 1'b1;
      newest <= target;
      newest_number <= newest_number + 8'd1;
    end
  end

  // Store the copies, one clock gate each
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic slot_clk;
    logic [7:0] held_number;
    config_t held_config;

    fsc_clock_gate u_gate (
      .clk(clk),
      .enable(take && (target == 1'(slot))),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held_number <= newest_number + 8'd1;
      held_config <= cfg_data;
    end

    assign slot_number[slot] = held_number;
    assign slot_config[slot] = held_config;
  end

  // Select by number, else take the newest
  assign match0 = slot_valid[0] && (slot_number[0] == number);
  assign match1 = slot_valid[1] && (slot_number[1] == number);
  assign use_slot1 = !match0 && (match1 || newest);
  assign miss = !match0 && !match1;
  assign selected = use_slot1 ? slot_config[1] : slot_config[0];

endmodule
