// Block and bin walker of one frame
module block_walker (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic open,
  input  logic [6:0] blocks_x,
  input  logic [7:0] blocks_y,
  output logic radius_load,
  input  logic map_ready,
  output logic block_valid,
  output logic signed [11:0] centre_x,
  output logic signed [11:0] centre_y,
  input  logic rate_valid,
  input  logic [1:0] rate,
  output logic pass_complete,
  output logic schedule_done,
  output logic [3:0] pass_size,
  output logic [7:0][11:0] pass_x,
  output logic [7:0][11:0] pass_y,
  output logic [7:0][1:0] pass_rate,
  input  logic pass_take,
  input  logic frame_info_valid,
  output logic block_info_valid,
  input  logic block_info_ready,
  output fsc_pkg::block_info_t block_info
);

  import fsc_pkg::*;

  localparam int RATE_DEPTH = 8;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_INIT,
    WALK_RUN,
    WALK_DONE
  } walk_t;

  walk_t walk;
  logic [5:0] last_column;
  logic [6:0] last_row;
  logic signed [11:0] left_edge;
  logic signed [11:0] top_edge;

  // issue side
  logic [5:0] issue_column;
  logic [6:0] issue_row;
  logic issued_all;
  logic [3:0] outstanding;

  // rate queue
  logic [1:0] rate_queue [RATE_DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] queued;
  logic [1:0] head;
  logic pop;

  // bin side
  logic [5:0] block_column;
  logic [6:0] block_row;
  logic signed [11:0] origin_x;
  logic signed [11:0] origin_y;
  logic walked_all;
  logic [3:0] bin;
  logic [3:0] fill;
  logic [13:0] run;
  logic output_free;
  logic room;
  logic last_bin;
  logic [4:0] offset_x;
  logic [3:0] offset_y;
  logic signed [11:0] bin_x;
  logic signed [11:0] bin_y;
  logic emit;
  logic push_block;
  logic push_run;
  logic close_run;

  assign last_column = 6'(blocks_x - 7'd1);
  assign last_row = 7'(blocks_y - 8'd1);
  assign left_edge = -(12'(blocks_x) <<< 4);
  assign top_edge = -(12'(blocks_y) <<< 3);

  // Step through the walk phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk <= WALK_IDLE;
    end else if (open) begin
      walk <= WALK_INIT;
    end else if (walk == WALK_INIT) begin
      walk <= WALK_RUN;
    end else if ((walk == WALK_RUN) && walked_all && (run == 14'd0 || push_run)) begin
      walk <= WALK_DONE;
    end
  end

  assign radius_load = (walk == WALK_INIT);

  // Issue block centres to the ring map
  assign block_valid = (walk == WALK_RUN) && map_ready && !issued_all && !outstanding[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_column <= '0;
      issue_row <= '0;
      issued_all <= 1'b0;
      centre_x <= '0;
      centre_y <= '0;
    end else if (walk == WALK_INIT) begin
      issue_column <= '0;
      issue_row <= '0;
      issued_all <= 1'b0;
      centre_x <= left_edge + 12'sd16;
      centre_y <= top_edge + 12'sd8;
    end else if (block_valid) begin
      if (issue_column == last_column) begin
        issue_column <= '0;
        centre_x <= left_edge + 12'sd16;
        if (issue_row == last_row) begin
          issued_all <= 1'b1;
        end else begin
          issue_row <= issue_row + 7'd1;
          centre_y <= centre_y + 12'sd16;
        end
      end else begin
        issue_column <= issue_column + 6'd1;
        centre_x <= centre_x + 12'sd32;
      end
    end
  end

  // Queue the rates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      queued <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      outstanding <= outstanding + {3'd0, block_valid} - {3'd0, pop};
      queued <= queued + {3'd0, rate_valid} - {3'd0, pop};
      if (rate_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rate_valid) begin
      rate_queue[write_pointer] <= rate;
    end
  end

  assign head = rate_queue[read_pointer];

  // Place the bin within its block
  always_comb begin
    case (head)
      RATE_FULL: begin
        offset_x = {bin[1:0], 3'b000};
        offset_y = {bin[3:2], 2'b00};
        last_bin = (bin == 4'd15);
      end
      RATE_HALF: begin
        offset_x = {bin[0], 4'b0001};
        offset_y = {bin[1], 3'b001};
        last_bin = (bin == 4'd3);
      end
      default: begin
        offset_x = 5'd3;
        offset_y = 4'd3;
        last_bin = 1'b1;
      end
    endcase
  end

  assign bin_x = origin_x + 12'(offset_x);
  assign bin_y = origin_y + 12'(offset_y);

  // Take one block step a cycle
  // A culled run is pushed only when a bin slot is free, so that every entry
  // waiting in the output register belongs to the pass being built.
  assign output_free = (!block_info_valid || block_info_ready) && !frame_info_valid;
  assign room = !fill[3];
  assign close_run = (run != 14'd0) && output_free;
  assign push_run = (walk == WALK_RUN) && close_run
                 && (walked_all || ((queued != 4'd0) && (head != RATE_CULLED) && room));
  assign emit = (walk == WALK_RUN) && !walked_all && (queued != 4'd0) && (head != RATE_CULLED)
             && (run == 14'd0) && room && (output_free || (bin != 4'd0));
  assign push_block = emit && (bin == 4'd0);
  assign pop = (walk == WALK_RUN) && !walked_all && (queued != 4'd0)
            && ((head == RATE_CULLED) || (emit && last_bin));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_column <= '0;
      block_row <= '0;
      origin_x <= '0;
      origin_y <= '0;
      walked_all <= 1'b0;
      bin <= '0;
      run <= '0;
    end else if (walk == WALK_INIT) begin
      block_column <= '0;
      block_row <= '0;
      origin_x <= left_edge;
      origin_y <= top_edge;
      walked_all <= 1'b0;
      bin <= '0;
      run <= '0;
    end else begin
      if (push_run) begin
        run <= '0;
      end else if (pop && (head == RATE_CULLED)) begin
        run <= run + 14'd1;
      end
      if (emit) begin
        bin <= last_bin ? 4'd0 : bin + 4'd1;
      end
      if (pop) begin
        if (block_column == last_column) begin
          block_column <= '0;
          origin_x <= left_edge;
          if (block_row == last_row) begin
            walked_all <= 1'b1;
          end else begin
            block_row <= block_row + 7'd1;
            origin_y <= origin_y + 12'sd16;
          end
        end else begin
          block_column <= block_column + 6'd1;
          origin_x <= origin_x + 12'sd32;
        end
      end
    end
  end

  // Push entries for the filter
  // A run of 8192 blocks, a whole screen, is pushed with a count of 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_info_valid <= 1'b0;
      block_info <= '0;
    end else if (push_run) begin
      block_info_valid <= 1'b1;
      block_info.rate <= RATE_CULLED;
      block_info.count <= run[12:0];
    end else if (push_block) begin
      block_info_valid <= 1'b1;
      block_info.rate <= head;
      block_info.count <= 13'd1;
    end else if (block_info_ready) begin
      block_info_valid <= 1'b0;
    end
  end

  // Fill the next pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (open || pass_take) begin
      fill <= '0;
    end else if (emit) begin
      fill <= fill + 4'd1;
    end
  end

  assign pass_size = fill;
  assign pass_complete = fill[3] || ((walk == WALK_DONE) && (fill != 4'd0));
  assign schedule_done = (walk == WALK_DONE) && (fill == 4'd0);

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic slot_clk;
    logic signed [11:0] slot_x;
    logic signed [11:0] slot_y;
    logic [1:0] slot_rate;

    fsc_clock_gate u_gate (
      .clk(clk),
      .enable(emit && (fill[2:0] == 3'(slot))),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_x <= bin_x;
      slot_y <= bin_y;
      slot_rate <= head;
    end

    assign pass_x[slot] = slot_x;
    assign pass_y[slot] = slot_y;
    assign pass_rate[slot] = slot_rate;
  end

endmodule
