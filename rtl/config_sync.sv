// Configuration and status crossing
module config_sync (
  input  logic clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic cfg_req,
  input  logic cfg_reload,
  output logic cfg_ack,
  output logic cfg_new,
  output fsc_pkg::config_t cfg_data,
  input  logic [15:0] status_in,
  input  fsc_pkg::config_t committed,
  input  logic committed_valid,
  input  logic committed_new,
  output logic committed_taken,
  output logic [15:0] status_out
);

  logic [5:0] settle_count;
  logic settled;
  logic config_request;
  logic config_reload;
  logic config_start;
  logic config_ack_seen;
  logic status_request;
  logic [15:0] status_held;
  logic status_start;
  logic status_ack_seen;
  logic config_request_seen;
  logic config_ack;
  logic config_load;
  logic snapshot_clk;
  fsc_pkg::config_t snapshot;
  logic snapshot_new;
  logic status_request_seen;
  logic status_ack;
  logic status_load;

  // Core side

  // Wait after a core reset
  // Both requests stay low for 63 cycles after the reset. A request that the
  // reset cut can still be caught by the ring side up to three ring_clk cycles
  // later, and the data held with it must not change before then. With the
  // 16-cycle minimum reset this waits about 58 ns against 30 ns.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settle_count <= 6'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 6'd1;
    end
  end

  assign settled = &settle_count;

  // Configuration request
  // A request, once raised, stays up until it is acknowledged.
  assign config_start = cfg_req && !config_request && !config_ack_seen && settled;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      config_request <= 1'b0;
    end else if (config_start) begin
      config_request <= 1'b1;
    end else if (config_ack_seen && !cfg_req) begin
      config_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (config_start) begin
      config_reload <= cfg_reload;
    end
  end

  fsc_synchronizer u_sync_config_ack (
    .clk(clk),
    .rst_n(core_rst_n),
    .data_in(config_ack),
    .data_out(config_ack_seen)
  );

  assign cfg_ack = config_request && config_ack_seen;
  assign cfg_new = snapshot_new;
  assign cfg_data = snapshot;

  // Status request
  assign status_start = !status_request && !status_ack_seen && settled;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
    end else if (status_start) begin
      status_request <= 1'b1;
    end else if (status_ack_seen) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_start) begin
      status_held <= status_in;
    end
  end

  fsc_synchronizer u_sync_status_ack (
    .clk(clk),
    .rst_n(core_rst_n),
    .data_in(status_ack),
    .data_out(status_ack_seen)
  );

  // Ring side

  // Configuration acknowledge
  fsc_synchronizer u_sync_config_request (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .data_in(config_request),
    .data_out(config_request_seen)
  );

  assign config_load = ring_rst_n && config_request_seen && !config_ack;
  assign committed_taken = config_load && committed_valid && committed_new;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_ack <= 1'b0;
    end else if (config_load) begin
      config_ack <= 1'b1;
    end else if (!config_request_seen) begin
      config_ack <= 1'b0;
    end
  end

  // Load the snapshot
  // It has no reset, so that neither reset changes it while the core may sample it.
  fsc_clock_gate u_snapshot_gate (
    .clk(ring_clk),
    .enable(config_load),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= committed;
    snapshot_new <= committed_valid && (committed_new || config_reload);
  end

  // Status copy
  fsc_synchronizer u_sync_status_request (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .data_in(status_request),
    .data_out(status_request_seen)
  );

  assign status_load = ring_rst_n && status_request_seen && !status_ack;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
    end else if (status_load) begin
      status_ack <= 1'b1;
    end else if (!status_request_seen) begin
      status_ack <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_out <= 16'd0;
    end else if (status_load) begin
      status_out <= status_held;
    end
  end

endmodule
