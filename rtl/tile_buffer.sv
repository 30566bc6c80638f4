// Tile buffer
module tile_buffer
  import fsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // drain links
  input  logic [TILES-1:0] drain_valid,
  input  logic [32*TILES-1:0] drain_data,
  output logic [TILES-1:0] drain_credit,

  // filter read, data the cycle after
  input  logic read_valid,
  input  logic [2:0] read_tile,
  input  logic [7:0] read_address,
  output logic [59:0] read_data,

  // bin pointers per tile, modulo 32
  output logic [TILES-1:0][4:0] ready_pointer,
  input  logic [TILES-1:0][4:0] free_pointer
);

  logic [2:0] read_tile_q;
  logic [TILES-1:0][63:0] bank_data;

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

  for (genvar k = 0; k < TILES; k++) begin : g_bank
    logic fifo_valid;
    logic fifo_room;
    logic [29:0] fifo_data;
    logic [4:0] beat;
    logic [4:0] fill_pointer;
    logic [4:0] occupied;
    logic [29:0] low_entry;
    logic low_clk;
    logic bank_read;
    logic bank_write;
    logic slot_open;
    logic pop;
    logic credit;

    // Receive FIFO
    fsc_fifo #(
      .WIDTH(30),
      .DEPTH(DRAIN_CREDITS)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .push_valid(drain_valid[k]),
      .push_ready(fifo_room),
      .push_data(drain_data[32*k +: 30]),
      .pop_valid(fifo_valid),
      .pop_ready(pop),
      .pop_data(fifo_data)
    );

    // Pop a beat
    // The first beat of a bin waits for a free slot, and the second beat of a
    // word waits while the filter reads this bank.
    assign occupied = fill_pointer - free_pointer[k];
    assign slot_open = (beat != 5'd0) || (occupied != 5'd16);
    assign bank_read = read_valid && (read_tile == 3'(k));
    assign pop = fifo_valid && slot_open && !(beat[0] && bank_read);
    assign bank_write = pop && beat[0];

    // Beat and bin counters
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat <= '0;
        fill_pointer <= '0;
        credit <= 1'b0;
      end else begin
        credit <= pop;
        if (pop) begin
          beat <= beat + 5'd1;
        end
        if (pop && (beat == 5'd31)) begin
          fill_pointer <= fill_pointer + 5'd1;
        end
      end
    end

    // Even entry of the word
    fsc_clock_gate u_low_gate (
      .clk(clk),
      .enable(pop && !beat[0]),
      .test_enable(scan_en),
      .gated_clk(low_clk)
    );

    always_ff @(posedge low_clk) begin
      low_entry <= fifo_data;
    end

    // Bin store
    fsc_sram_256x64 u_sram (
      .clk(clk),
      .enable(bank_read || bank_write),
      .write(bank_write),
      .address(bank_read ? read_address : {fill_pointer[3:0], beat[4:1]}),
      .write_data({4'd0, fifo_data, low_entry}),
      .read_data(bank_data[k])
    );

    assign drain_credit[k] = credit;
    assign ready_pointer[k] = fill_pointer;

    // Link checks
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!drain_valid[k] || fifo_room)
          else $error("tile_buffer: drain beat without a credit on link %0d", k);
        assert (occupied <= 5'd16)
          else $error("tile_buffer: filter freed an unwritten bin of tile %0d", k);
      end
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    read_tile_q <= read_tile;
  end

  assign read_data = bank_data[read_tile_q][59:0];

endmodule
