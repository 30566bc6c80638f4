// Accumulator file
module accum_file
  import fsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // Lane stages
  input  logic [LANES-1:0][4:0] e5_entry,
  input  logic [LANES-1:0] r_valid,
  input  logic [LANES-1:0][4:0] r_entry,
  input  logic [LANES-1:0] b1_valid,
  input  logic [LANES-1:0][4:0] b1_entry,
  input  logic [LANES-1:0] b2_valid,
  input  logic [LANES-1:0][4:0] b2_entry,
  input  logic [LANES-1:0][11:0] b2_transmittance,
  input  logic [LANES-1:0] w_valid,
  input  logic [LANES-1:0][4:0] w_entry,
  input  logic [LANES-1:0][11:0] w_transmittance,
  input  logic [LANES-1:0][35:0] w_colour,

  // Operands and forwarding selects for the lanes' muxes
  output logic [LANES-1:0][11:0] held_transmittance,
  output logic [LANES-1:0] select_transmittance_own,
  output logic [LANES-1:0][LANES-1:0] select_transmittance_b2,
  output logic [LANES-1:0][35:0] carried_colour,
  output logic [LANES-1:0] select_colour_own,
  output logic [LANES-1:0][LANES-1:0] select_colour_w,

  // Sweep
  input  logic [4:0] drain_entry,
  output logic [11:0] drain_transmittance,
  output logic [35:0] drain_colour,
  input  logic clear_valid,
  input  logic [4:0] clear_entry
);

  localparam logic [11:0] CLEAR_TRANSMITTANCE = 12'd4095;

  logic [ENTRIES-1:0][11:0] transmittance;
  logic [ENTRIES-1:0][35:0] colour;

  // Write the entries, one clock gate each
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [LANES-1:0] lane_hit;
    logic clear_hit;
    logic [11:0] write_transmittance;
    logic [35:0] write_colour;
    logic entry_clk;
    logic [11:0] stored_transmittance;
    logic [35:0] stored_colour;

    // Take the clear value in reset and from the clear port, else the lane's write
    always_comb begin
      write_transmittance = CLEAR_TRANSMITTANCE;
      write_colour = '0;
      if (rst_n && !clear_hit) begin
        write_transmittance = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          write_transmittance = write_transmittance | (w_transmittance[lane] & {12{lane_hit[lane]}});
          write_colour = write_colour | (w_colour[lane] & {36{lane_hit[lane]}});
        end
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_hit
      assign lane_hit[lane] = w_valid[lane] && (w_entry[lane] == 5'(entry));
    end

    assign clear_hit = clear_valid && (clear_entry == 5'(entry));

    fsc_clock_gate u_gate (
      .clk(clk),
      .enable((lane_hit != '0) || clear_hit || !rst_n),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_transmittance <= write_transmittance;
      stored_colour <= write_colour;
    end

    assign transmittance[entry] = stored_transmittance;
    assign colour[entry] = stored_colour;
  end

  // Read for the drain
  assign drain_transmittance = transmittance[drain_entry];
  assign drain_colour = colour[drain_entry];

  // Forwarding selects
  // Each select is registered in the stage before its use, and the newest
  // result wins (B2 over W over the file). The B1 and B2 muxes themselves sit
  // in the lanes, so that each one-cycle loop runs from register to register
  // with a single AND-OR level in front of the arithmetic.
  logic [LANES-1:0][LANES-1:0] read_near;
  logic [LANES-1:0][LANES-1:0] read_far;
  logic [LANES-1:0][LANES-1:0] blend_near;
  logic [LANES-1:0][LANES-1:0] blend_far;
  logic [LANES-1:0][LANES-1:0] colour_far;
  logic [LANES-1:0][LANES-1:0] select_read_b2;
  logic [LANES-1:0][LANES-1:0] select_read_w;
  logic [LANES-1:0] select_read_file;
  logic [LANES-1:0][LANES-1:0] select_read_colour_w;
  logic [LANES-1:0] select_read_colour_file;
  logic [LANES-1:0][LANES-1:0] select_update_w;
  logic [LANES-1:0] select_update_own;

  // Match each lane's entry against the stages it meets next cycle
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int source = 0; source < LANES; source++) begin
        read_near[lane][source] = b1_valid[source] && (e5_entry[lane] == b1_entry[source]);
        read_far[lane][source] = b2_valid[source] && (e5_entry[lane] == b2_entry[source]);
        blend_near[lane][source] = b1_valid[source] && (r_entry[lane] == b1_entry[source]);
        blend_far[lane][source] = b2_valid[source] && (r_entry[lane] == b2_entry[source]);
        colour_far[lane][source] = b2_valid[source] && (b1_entry[lane] == b2_entry[source]);
      end
    end
  end

  // Register the selects
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      select_read_b2[lane] <= read_near[lane];
      select_read_w[lane] <= (read_near[lane] == '0) ? read_far[lane] : '0;
      select_read_file[lane] <= (read_near[lane] == '0) && (read_far[lane] == '0);
      select_read_colour_w[lane] <= read_far[lane];
      select_read_colour_file[lane] <= (read_far[lane] == '0);
      select_transmittance_b2[lane] <= blend_near[lane];
      select_transmittance_own[lane] <= (blend_near[lane] == '0);
      select_update_w[lane] <= blend_far[lane];
      select_update_own[lane] <= (blend_far[lane] == '0);
      select_colour_w[lane] <= colour_far[lane];
      select_colour_own[lane] <= (colour_far[lane] == '0);
    end
  end

  // Build each lane's operands
  for (genvar lane = 0; lane < LANES; lane++) begin : g_port
    logic [11:0] read_transmittance;
    logic [35:0] read_colour;
    logic [35:0] held_colour;
    logic [35:0] updated_colour;

    // R: take T from B2, W or the file, and C from W or the file
    always_comb begin
      read_transmittance = transmittance[r_entry[lane]] & {12{select_read_file[lane]}};
      read_colour = colour[r_entry[lane]] & {36{select_read_colour_file[lane]}};
      for (int source = 0; source < LANES; source++) begin
        read_transmittance = read_transmittance
                           | (b2_transmittance[source] & {12{select_read_b2[lane][source]}})
                           | (w_transmittance[source] & {12{select_read_w[lane][source]}});
        read_colour = read_colour | (w_colour[source] & {36{select_read_colour_w[lane][source]}});
      end
    end

    tile_stage #(.WIDTH(48)) u_read (
      .clk(clk),
      .test_enable(test_enable),
      .load(r_valid[lane]),
      .data_in({read_transmittance, read_colour}),
      .data_out({held_transmittance[lane], held_colour})
    );

    // B1: take C from W
    always_comb begin
      updated_colour = held_colour & {36{select_update_own[lane]}};
      for (int source = 0; source < LANES; source++) begin
        updated_colour = updated_colour | (w_colour[source] & {36{select_update_w[lane][source]}});
      end
    end

    tile_stage #(.WIDTH(36)) u_carry (
      .clk(clk),
      .test_enable(test_enable),
      .load(b1_valid[lane]),
      .data_in(updated_colour),
      .data_out(carried_colour[lane])
    );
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

  // Check the clear port against lane writes
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && clear_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(w_valid[lane] && (w_entry[lane] == clear_entry)))
          else $error("clear port and lane %0d write entry %0d in one cycle", lane, clear_entry);
      end
    end
  end

endmodule
