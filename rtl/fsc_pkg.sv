// Sajama-FSC shared definitions
package fsc_pkg;

  // sizing
  localparam int LANES = 4;
  localparam int TILES = 8;
  localparam int ENTRIES = 32;

  // word kinds
  localparam logic [1:0] KIND_SPLAT = 2'd0;
  localparam logic [1:0] KIND_PASS_END = 2'd1;
  localparam logic [1:0] KIND_FRAME_END = 2'd2;
  localparam logic [1:0] KIND_FRAME_START = 2'd3;
  localparam logic [1:0] KIND_PASS_START = 2'd3;

  // rate codes
  localparam logic [1:0] RATE_FULL = 2'd0;
  localparam logic [1:0] RATE_HALF = 2'd1;
  localparam logic [1:0] RATE_QUARTER = 2'd2;
  localparam logic [1:0] RATE_CULLED = 2'd3;

  // link depths
  localparam int FEED_CREDITS = 8;
  localparam int DRAIN_CREDITS = 8;

  // committed configuration
  typedef struct packed {
    logic [6:0] blocks_x;
    logic [7:0] blocks_y;
    logic signed [11:0] gaze_x;
    logic signed [11:0] gaze_y;
    logic [11:0] r_full;
    logic [11:0] r_half;
    logic [11:0] r_quarter;
    logic [29:0] background;
    logic [11:0] edge_threshold;
  } config_t;

  // per-frame settings for the filter
  typedef struct packed {
    logic [6:0] blocks_x;
    logic [7:0] blocks_y;
    logic [29:0] background;
    logic [11:0] edge_threshold;
  } frame_info_t;

  // run of blocks for the filter
  typedef struct packed {
    logic [1:0] rate;
    logic [12:0] count;
  } block_info_t;

endpackage
