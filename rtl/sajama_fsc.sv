// Sajama-FSC top
module sajama_fsc (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic splat_in_valid,
  output logic splat_in_ready,
  input  logic [127:0] splat_in_data,
  output logic pix_out_valid,
  input  logic pix_out_ready,
  output logic [63:0] pix_out_data,
  input  logic ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  import fsc_pkg::*;

  logic core_rst_n;
  logic ring_sync_rst_n;
  logic tile_rst_n;

  logic ingress_valid;
  logic ingress_ready;
  logic [127:0] ingress_data;
  logic accept_open;

  logic [7:0] feed_valid;
  logic [127:0] feed_data;
  logic [7:0] feed_credit;
  logic [7:0] tile_feed_valid;
  logic [127:0] tile_feed_data;
  logic [7:0] tile_feed_credit;

  logic [7:0] tile_drain_valid;
  logic [255:0] tile_drain_data;
  logic [7:0] tile_drain_credit;
  logic [7:0] buffer_drain_valid;
  logic [255:0] buffer_drain_data;
  logic [7:0] buffer_drain_credit;

  logic cfg_req;
  logic cfg_reload;
  logic cfg_ack;
  logic cfg_new;
  config_t cfg_data;
  logic [15:0] core_status;
  logic [15:0] ring_status;

  logic reg_access;
  logic reg_write;
  logic [7:0] reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;
  config_t committed;
  logic committed_valid;
  logic committed_new;
  logic committed_taken;

  logic feeder_frame_valid;
  logic feeder_frame_ready;
  frame_info_t feeder_frame;
  logic feeder_block_valid;
  logic feeder_block_ready;
  block_info_t feeder_block;
  logic filter_frame_valid;
  logic filter_frame_ready;
  frame_info_t filter_frame;
  logic filter_block_valid;
  logic filter_block_ready;
  block_info_t filter_block;

  logic tile_read_valid;
  logic [2:0] tile_read_tile;
  logic [7:0] tile_read_address;
  logic [59:0] tile_read_data;
  logic [TILES-1:0][4:0] tile_ready_pointer;
  logic [TILES-1:0][4:0] tile_free_pointer;
  logic row_read_valid;
  logic [9:0] row_read_word;
  logic [29:0] row_read_pixel;
  logic row_write_valid;
  logic [9:0] row_write_word;
  logic [59:0] row_write_data;

  // Reset synchronizers
  fsc_reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .rst_out_n(core_rst_n)
  );

  fsc_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_in_n(ring_rst_n),
    .rst_out_n(ring_sync_rst_n)
  );

  // Spine copy of the tiles' reset
  always_ff @(posedge clk) begin
    tile_rst_n <= core_rst_n;
  end

  // Splat input
  splat_ingress u_splat_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .open(accept_open),
    .in_valid(splat_in_valid),
    .in_ready(splat_in_ready),
    .in_data(splat_in_data),
    .out_valid(ingress_valid),
    .out_ready(ingress_ready),
    .out_data(ingress_data)
  );

  splat_feeder u_splat_feeder (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(ingress_valid),
    .in_ready(ingress_ready),
    .in_data(ingress_data),
    .accept_open(accept_open),
    .feed_valid(feed_valid),
    .feed_data(feed_data),
    .feed_credit(feed_credit),
    .cfg_req(cfg_req),
    .cfg_reload(cfg_reload),
    .cfg_ack(cfg_ack),
    .cfg_new(cfg_new),
    .cfg_data(cfg_data),
    .status(core_status),
    .frame_info_valid(feeder_frame_valid),
    .frame_info_ready(feeder_frame_ready),
    .frame_info(feeder_frame),
    .block_info_valid(feeder_block_valid),
    .block_info_ready(feeder_block_ready),
    .block_info(feeder_block)
  );

  // Spine pipelines
  feed_pipe #(
    .STAGES(2)
  ) u_feed_pipe (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(feed_valid),
    .in_data(feed_data),
    .out_valid(tile_feed_valid),
    .out_data(tile_feed_data),
    .credit_in(tile_feed_credit),
    .credit_out(feed_credit)
  );

  drain_pipe #(
    .STAGES(3)
  ) u_drain_pipe (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(tile_drain_valid),
    .in_data(tile_drain_data),
    .out_valid(buffer_drain_valid),
    .out_data(buffer_drain_data),
    .credit_in(buffer_drain_credit),
    .credit_out(tile_drain_credit)
  );

  // Blend tiles
  blend_tile u_tile0 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .feed_valid(tile_feed_valid[0]),
    .feed_data(tile_feed_data),
    .feed_credit(tile_feed_credit[0]),
    .drain_valid(tile_drain_valid[0]),
    .drain_data(tile_drain_data[31:0]),
    .drain_credit(tile_drain_credit[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  blend_tile u_tile1 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .feed_valid(tile_feed_valid[1]),
    .feed_data(tile_feed_data),
    .feed_credit(tile_feed_credit[1]),
    .drain_valid(tile_drain_valid[1]),
    .drain_data(tile_drain_data[63:32]),
    .drain_credit(tile_drain_credit[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  blend_tile u_tile2 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .feed_valid(tile_feed_valid[2]),
    .feed_data(tile_feed_data),
    .feed_credit(tile_feed_credit[2]),
    .drain_valid(tile_drain_valid[2]),
    .drain_data(tile_drain_data[95:64]),
    .drain_credit(tile_drain_credit[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  blend_tile u_tile3 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .feed_valid(tile_feed_valid[3]),
    .feed_data(tile_feed_data),
    .feed_credit(tile_feed_credit[3]),
    .drain_valid(tile_drain_valid[3]),
    .drain_data(tile_drain_data[127:96]),
    .drain_credit(tile_drain_credit[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  blend_tile u_tile4 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .feed_valid(tile_feed_valid[4]),
    .feed_data(tile_feed_data),
    .feed_credit(tile_feed_credit[4]),
    .drain_valid(tile_drain_valid[4]),
    .drain_data(tile_drain_data[159:128]),
    .drain_credit(tile_drain_credit[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  blend_tile u_tile5 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .feed_valid(tile_feed_valid[5]),
    .feed_data(tile_feed_data),
    .feed_credit(tile_feed_credit[5]),
    .drain_valid(tile_drain_valid[5]),
    .drain_data(tile_drain_data[191:160]),
    .drain_credit(tile_drain_credit[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  blend_tile u_tile6 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .feed_valid(tile_feed_valid[6]),
    .feed_data(tile_feed_data),
    .feed_credit(tile_feed_credit[6]),
    .drain_valid(tile_drain_valid[6]),
    .drain_data(tile_drain_data[223:192]),
    .drain_credit(tile_drain_credit[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  blend_tile u_tile7 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .feed_valid(tile_feed_valid[7]),
    .feed_data(tile_feed_data),
    .feed_credit(tile_feed_credit[7]),
    .drain_valid(tile_drain_valid[7]),
    .drain_data(tile_drain_data[255:224]),
    .drain_credit(tile_drain_credit[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  // Filter queues
  fsc_fifo #(
    .WIDTH($bits(frame_info_t)),
    .DEPTH(4)
  ) u_frame_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .push_valid(feeder_frame_valid),
    .push_ready(feeder_frame_ready),
    .push_data(feeder_frame),
    .pop_valid(filter_frame_valid),
    .pop_ready(filter_frame_ready),
    .pop_data(filter_frame)
  );

  fsc_fifo #(
    .WIDTH($bits(block_info_t)),
    .DEPTH(64)
  ) u_block_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .push_valid(feeder_block_valid),
    .push_ready(feeder_block_ready),
    .push_data(feeder_block),
    .pop_valid(filter_block_valid),
    .pop_ready(filter_block_ready),
    .pop_data(filter_block)
  );

  // Tile buffer, filter and row buffer
  tile_buffer u_tile_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .drain_valid(buffer_drain_valid),
    .drain_data(buffer_drain_data),
    .drain_credit(buffer_drain_credit),
    .read_valid(tile_read_valid),
    .read_tile(tile_read_tile),
    .read_address(tile_read_address),
    .read_data(tile_read_data),
    .ready_pointer(tile_ready_pointer),
    .free_pointer(tile_free_pointer)
  );

  recon_filter u_recon_filter (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .frame_info_valid(filter_frame_valid),
    .frame_info_ready(filter_frame_ready),
    .frame_info(filter_frame),
    .block_info_valid(filter_block_valid),
    .block_info_ready(filter_block_ready),
    .block_info(filter_block),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(pix_out_ready),
    .pix_out_data(pix_out_data),
    .tile_read_valid(tile_read_valid),
    .tile_read_tile(tile_read_tile),
    .tile_read_address(tile_read_address),
    .tile_read_data(tile_read_data),
    .tile_ready_pointer(tile_ready_pointer),
    .tile_free_pointer(tile_free_pointer),
    .row_read_valid(row_read_valid),
    .row_read_word(row_read_word),
    .row_read_pixel(row_read_pixel),
    .row_write_valid(row_write_valid),
    .row_write_word(row_write_word),
    .row_write_data(row_write_data)
  );

  row_buffer u_row_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .read_valid(row_read_valid),
    .read_word(row_read_word),
    .read_pixel(row_read_pixel),
    .write_valid(row_write_valid),
    .write_word(row_write_word),
    .write_data(row_write_data)
  );

  // Register ring
  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .rst_n(ring_sync_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data)
  );

  config_regs u_config_regs (
    .ring_clk(ring_clk),
    .rst_n(ring_sync_rst_n),
    .scan_en(scan_en),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .committed(committed),
    .committed_valid(committed_valid),
    .committed_new(committed_new),
    .committed_taken(committed_taken),
    .core_status(ring_status)
  );

  // Configuration crossing
  config_sync u_config_sync (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_reload(cfg_reload),
    .cfg_ack(cfg_ack),
    .cfg_new(cfg_new),
    .cfg_data(cfg_data),
    .status_in(core_status),
    .committed(committed),
    .committed_valid(committed_valid),
    .committed_new(committed_new),
    .committed_taken(committed_taken),
    .status_out(ring_status)
  );

  // Top chains are stitched after placement
  assign scan_out[35:32] = '0;

endmodule
