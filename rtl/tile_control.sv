// Tile control
module tile_control
  import fsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // Feed FIFO head
  input  logic head_valid,
  input  logic [127:0] head_data,
  output logic head_pop,

  // Lane issue
  output logic [LANES-1:0] issue_valid,
  output logic [LANES-1:0][4:0] issue_entry,
  output logic [LANES-1:0][12:0] issue_dx,
  output logic [LANES-1:0][12:0] issue_dy,
  output logic [LANES-1:0][47:0] issue_conic,
  output logic [LANES-1:0][7:0] issue_opacity,
  output logic [LANES-1:0][29:0] issue_rgb,

  // Lane state
  input  logic [LANES-1:0] retire_valid,
  input  logic [LANES-1:0][4:0] retire_entry,
  input  logic [LANES-1:0] lane_busy,

  // Sweep
  output logic sweep_start,
  output logic [29:0] background,
  input  logic sweep_busy
);

  // Count of set bits as a thermometer (bit m set when the count exceeds m)
  typedef logic [LANES:0] tally_t;
  typedef logic [ENTRIES-1:0][LANES:0] tallies_t;

  // Queue slot payload
  localparam int PAYLOAD_BITS = 8 * 13 + 4 * 13 + 48 + 8 + 30;

  typedef struct packed {
    logic [7:0][12:0] dx;
    logic [3:0][12:0] dy;
    logic [47:0] conic;
    logic [7:0] opacity;
    logic [29:0] rgb;
  } payload_t;

  // Add two saturating tallies
  function automatic tally_t tally_add(input tally_t low, input tally_t high);
    tally_t sum;
    for (int m = 0; m <= LANES; m++) begin
      sum[m] = low[m] | high[m];
      for (int part = 1; part <= m; part++) begin
        sum[m] = sum[m] | (low[part - 1] & high[m - part]);
      end
    end
    return sum;
  endfunction

  // Count the set bits up to each position (Sklansky tree)
  function automatic tallies_t prefix_tally(input logic [ENTRIES-1:0] mask);
    tallies_t tally;
    logic [4:0] source;
    for (int position = 0; position < ENTRIES; position++) begin
      tally[position] = tally_t'(mask[position]);
    end
    for (int level = 0; (1 << level) < ENTRIES; level++) begin
      for (int position = 0; position < ENTRIES; position++) begin
        if (((position >> level) & 1) == 1) begin
          source = 5'(((position >> (level + 1)) << (level + 1)) + (1 << level) - 1);
          tally[position] = tally_add(tally[source], tally[position]);
        end
      end
    end
    return tally;
  endfunction

  // OR the bits up to each position
  function automatic logic [ENTRIES-1:0] prefix_or(input logic [ENTRIES-1:0] mask);
    logic [ENTRIES-1:0] result;
    logic [4:0] source;
    result = mask;
    for (int level = 0; (1 << level) < ENTRIES; level++) begin
      for (int position = 0; position < ENTRIES; position++) begin
        if (((position >> level) & 1) == 1) begin
          source = 5'(((position >> (level + 1)) << (level + 1)) + (1 << level) - 1);
          result[position] = result[position] | result[source];
        end
      end
    end
    return result;
  endfunction

  // Compare a tally with a count
  function automatic logic tally_is(input tally_t tally, input int count);
    if (count == 0) begin
      return !tally[0];
    end
    return tally[count - 1] && !tally[count];
  endfunction

  // Encode a one-hot entry mask
  function automatic logic [4:0] entry_index(input logic [ENTRIES-1:0] select);
    logic [4:0] index;
    index = '0;
    for (int position = 0; position < ENTRIES; position++) begin
      index = index | (5'(position) & {5{select[position]}});
    end
    return index;
  endfunction

  // Hold the FIFO head
  logic word_valid;
  logic [127:0] word;
  logic word_load;
  logic word_leave;
  logic word_splat;
  logic word_end;
  logic word_start;
  logic pass_open;
  logic pass_apply;
  logic word_drop;
  logic queue_push;

  assign word_splat = (word[127:126] == KIND_SPLAT);
  assign word_end = (word[127:126] == KIND_PASS_END);
  assign word_start = (word[127:126] == KIND_PASS_START);

  logic head;
  logic [1:0] slot_valid;
  logic [1:0] slot_end;
  logic [1:0][ENTRIES-1:0] slot_mask;
  payload_t [1:0] slot_data;
  logic a_valid;
  logic a_end;
  logic [ENTRIES-1:0] a_mask;
  logic b_valid;
  logic b_end;
  logic [ENTRIES-1:0] b_mask;
  logic push_slot;

  // Name slot A by the head, the other slot is B
  assign a_valid = slot_valid[head];
  assign a_end = slot_end[head];
  assign a_mask = slot_mask[head];
  assign b_valid = slot_valid[!head];
  assign b_end = slot_end[!head];
  assign b_mask = slot_mask[!head];

  // Let a pass start only once the previous pass has been swept
  assign pass_apply = word_valid && word_start && !a_valid && !sweep_busy;
  assign word_drop = word_valid && !word_start && (!pass_open || !(word_splat || word_end));
  assign queue_push = word_valid && pass_open && (word_splat || word_end) && !b_valid;
  assign push_slot = a_valid ? !head : head;
  assign word_leave = pass_apply || word_drop || queue_push;
  assign word_load = head_valid && (!word_valid || word_leave);
  assign head_pop = word_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (word_load) begin
      word_valid <= 1'b1;
    end else if (word_leave) begin
      word_valid <= 1'b0;
    end
  end

  tile_stage #(.WIDTH(128)) u_word (
    .clk(clk),
    .test_enable(test_enable),
    .load(word_load),
    .data_in(head_data),
    .data_out(word)
  );

  // Open the pass and keep its origin, rate and background
  logic signed [15:0] origin_x;
  logic signed [15:0] origin_y;
  logic [1:0] rate;
  logic [ENTRIES-1:0] retired;
  logic [ENTRIES-1:0] retiring;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_open <= 1'b0;
    end else if (pass_apply) begin
      pass_open <= 1'b1;
    end else if (queue_push && word_end) begin
      pass_open <= 1'b0;
    end
  end

  tile_stage #(.WIDTH(16 + 16 + 2 + 30)) u_pass (
    .clk(clk),
    .test_enable(test_enable),
    .load(pass_apply),
    .data_in({word[15:0], word[31:16], word[33:32], word[63:34]}),
    .data_out({origin_x, origin_y, rate, background})
  );

  // Mark the entries that reach T = 0 in this pass
  always_comb begin
    retiring = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        retiring[entry] = retiring[entry] | (retire_valid[lane] && (retire_entry[lane] == 5'(entry)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_apply) begin
      retired <= '0;
    end else begin
      retired <= retired | retiring;
    end
  end

  // Find the entries that the splat covers
  logic signed [16:0] base_x;
  logic signed [16:0] base_y;
  logic signed [18:0] reach;
  logic signed [18:0] column_offset [8];
  logic signed [18:0] row_offset [4];
  logic [7:0] column_hit;
  logic [3:0] row_hit;
  logic [ENTRIES-1:0] word_mask;
  payload_t word_data;

  assign base_x = 17'(origin_x) - 17'($signed(word[15:0]));
  assign base_y = 17'(origin_y) - 17'($signed(word[31:16]));
  assign reach = $signed({7'd0, word[125:118], 4'd0});

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      column_offset[column] = 19'(base_x) + $signed(19'(column << (4 + rate)));
      column_hit[column] = (column_offset[column] <= reach) && (column_offset[column] >= -reach);
    end
    for (int row = 0; row < 4; row++) begin
      row_offset[row] = 19'(base_y) + $signed(19'(row << (4 + rate)));
      row_hit[row] = (row_offset[row] <= reach) && (row_offset[row] >= -reach);
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      word_mask[entry] = word_splat && column_hit[entry % 8] && row_hit[entry / 8] && !retired[entry];
    end
  end

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      word_data.dx[column] = column_offset[column][12:0];
    end
    for (int row = 0; row < 4; row++) begin
      word_data.dy[row] = row_offset[row][12:0];
    end
    word_data.conic = word[79:32];
    word_data.opacity = word[87:80];
    word_data.rgb = word[117:88];
  end

  // Pack slot A, then fill spare lanes from slot B
  // B's leading entries fill the lanes that A leaves in its last cycle, up to
  // the first entry that A issues in that cycle.
  tallies_t a_inclusive;
  tallies_t a_before;
  tallies_t b_before;
  logic [LANES-1:0][ENTRIES-1:0] b_slot;
  tally_t a_total;
  logic a_last;
  logic [ENTRIES-1:0] b_stop;
  logic fill;
  logic [LANES-1:0][ENTRIES-1:0] a_select;
  logic [LANES-1:0][ENTRIES-1:0] b_select;
  logic [ENTRIES-1:0] a_issue;
  logic [ENTRIES-1:0] b_issue;
  logic b_done;
  logic a_consume;
  logic [LANES-1:0] held_valid;
  logic lanes_idle;

  assign a_inclusive = prefix_tally(a_mask);
  assign b_before = prefix_tally({b_mask[ENTRIES-2:0], 1'b0});
  assign a_total = a_inclusive[ENTRIES-1];
  assign a_last = !a_total[LANES];
  assign b_stop = prefix_or(a_mask & b_mask);
  assign fill = a_last && a_total[0] && b_valid && !b_end;

  for (genvar position = 0; position < ENTRIES; position++) begin : g_before
    if (position == 0) begin : g_first
      assign a_before[position] = '0;
    end else begin : g_next
      assign a_before[position] = a_inclusive[position - 1];
    end
  end

  // Give lane k the entry with k set entries before it
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < ENTRIES; position++) begin
        b_slot[lane][position] = 1'b0;
        for (int count = 0; count <= lane; count++) begin
          b_slot[lane][position] = b_slot[lane][position] | (tally_is(a_total, count) && tally_is(b_before[position], lane - count));
        end
        a_select[lane][position] = a_mask[position] && tally_is(a_before[position], lane);
        b_select[lane][position] = fill && b_mask[position] && !b_stop[position] && b_slot[lane][position];
      end
    end
  end

  always_comb begin
    a_issue = '0;
    b_issue = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      a_issue = a_issue | a_select[lane];
      b_issue = b_issue | b_select[lane];
    end
  end

  // Sweep once every operation of the pass has written back
  assign lanes_idle = (lane_busy == '0) && (held_valid == '0);
  assign b_done = fill && (b_mask != '0) && ((b_mask & ~b_issue) == '0);
  assign sweep_start = a_valid && a_end && lanes_idle;
  assign a_consume = a_valid && (a_end ? lanes_idle : a_last);

  // Advance the queue of two slots
  // A word stays in its slot until it is consumed, and the head moves instead,
  // so that no wide register waits on the packer's late decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
    end else if (a_consume) begin
      head <= !head;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic is_a;
    logic push_here;

    assign is_a = (head == 1'(slot));
    assign push_here = queue_push && (push_slot == 1'(slot));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
        slot_end[slot] <= 1'b0;
        slot_mask[slot] <= '0;
      end else if (push_here) begin
        slot_valid[slot] <= 1'b1;
        slot_end[slot] <= word_end;
        slot_mask[slot] <= word_mask;
      end else begin
        slot_valid[slot] <= slot_valid[slot] && !(is_a ? a_consume : b_done);
        slot_mask[slot] <= slot_mask[slot] & ~(is_a ? a_issue : b_issue);
      end
    end

    tile_stage #(.WIDTH(PAYLOAD_BITS)) u_payload (
      .clk(clk),
      .test_enable(test_enable),
      .load(push_here),
      .data_in(word_data),
      .data_out(slot_data[slot])
    );
  end

  // Issue to the lanes
  // The packer registers each lane's entry and slot, and the operands are taken
  // from the slot a cycle later. A consumed slot is pushed again at the
  // earliest in that later cycle, so its payload is still in place.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_issue
    logic [ENTRIES-1:0] select;
    logic [7:0] column;
    logic [3:0] row;
    logic [4:0] held_entry;
    logic [7:0] held_column;
    logic [3:0] held_row;
    logic held_slot;
    payload_t source;
    logic [12:0] dx;
    logic [12:0] dy;

    assign select = a_select[lane] | b_select[lane];

    always_comb begin
      column = '0;
      row = '0;
      for (int position = 0; position < ENTRIES; position++) begin
        column[position % 8] = column[position % 8] | select[position];
        row[position / 8] = row[position / 8] | select[position];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid[lane] <= 1'b0;
      end else begin
        held_valid[lane] <= (select != '0);
      end
    end

    // Hold the pick on the free clock, as a gate enable this late would not close
    always_ff @(posedge clk) begin
      held_entry <= entry_index(select);
      held_column <= column;
      held_row <= row;
      held_slot <= (b_select[lane] != '0) ? !head : head;
    end

    assign source = slot_data[held_slot];

    always_comb begin
      dx = '0;
      dy = '0;
      for (int index = 0; index < 8; index++) begin
        dx = dx | (source.dx[index] & {13{held_column[index]}});
      end
      for (int index = 0; index < 4; index++) begin
        dy = dy | (source.dy[index] & {13{held_row[index]}});
      end
    end

    assign issue_valid[lane] = held_valid[lane];
    assign issue_entry[lane] = held_entry;
    assign issue_dx[lane] = dx;
    assign issue_dy[lane] = dy;
    assign issue_conic[lane] = source.conic;
    assign issue_opacity[lane] = source.opacity;
    assign issue_rgb[lane] = source.rgb;
  end

  // Note a reset
  // Simulation alone reads this bit. The checks below judge state, which means nothing until
  // reset has been sampled once, and synthesis drops the bit as only assertions read it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the queue invariants
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (a_valid || !b_valid)
        else $error("queue slot B holds a word while slot A is empty");
      assert ((a_valid && !a_end) || (a_mask == '0))
        else $error("queue slot A holds entries without a splat");
    end
  end

endmodule
