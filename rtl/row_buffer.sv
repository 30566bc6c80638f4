// Row buffer
module row_buffer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // read of one word (two pixels), right pixel the cycle after
  input  logic read_valid,
  input  logic [9:0] read_word,
  output logic [29:0] read_pixel,

  // write of one word, one cycle late at most
  input  logic write_valid,
  input  logic [9:0] write_word,
  input  logic [59:0] write_data
);

  localparam int BANKS = 4;

  logic pending_valid;
  logic [9:0] pending_word;
  logic [59:0] pending_data;
  logic pending_clk;
  logic write_blocked;
  logic [1:0] read_bank_q;
  logic [BANKS-1:0][63:0] bank_data;

  // Hold a blocked write
  // Reads win their bank. The filter never reads one bank in two consecutive
  // cycles, so a held write always goes in the next cycle.
  assign write_blocked = write_valid && read_valid && (read_word[1:0] == write_word[1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= write_blocked;
    end
  end

  fsc_clock_gate u_pending_gate (
    .clk(clk),
    .enable(write_blocked),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_word <= write_word;
    pending_data <= write_data;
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

  // Banks, word w in bank w mod 4
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic bank_read;
    logic bank_pending;
    logic bank_new;
    logic bank_write;

    assign bank_read = read_valid && (read_word[1:0] == 2'(k));
    assign bank_pending = pending_valid && (pending_word[1:0] == 2'(k));
    assign bank_new = write_valid && (write_word[1:0] == 2'(k));
    assign bank_write = !bank_read && (bank_pending || bank_new);

    fsc_sram_256x64 u_sram (
      .clk(clk),
      .enable(bank_read || bank_write),
      .write(bank_write),
      .address(bank_read ? read_word[9:2] : (bank_pending ? pending_word[9:2] : write_word[9:2])),
      .write_data({4'd0, bank_pending ? pending_data : write_data}),
      .read_data(bank_data[k])
    );

    // Write order checks
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(bank_read && bank_pending))
          else $error("row_buffer: held write blocked twice in bank %0d", k);
        assert (!(bank_pending && bank_new))
          else $error("row_buffer: two writes for bank %0d", k);
      end
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    read_bank_q <= read_word[1:0];
  end

  assign read_pixel = bank_data[read_bank_q][59:30];

endmodule
