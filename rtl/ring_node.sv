// Register ring node
module ring_node (
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic reg_access,
  output logic reg_write,
  output logic [7:0] reg_address,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data
);

  logic header_next;
  logic word_valid;
  logic word_header;
  logic [15:0] word;
  logic header_done;
  logic [5:0] header_hops;
  logic header_hit;
  logic [15:0] forward_header;
  logic access_pending;

  // Tell headers from data words
  // Runs of valid words alternate header and data, so a gap restarts on a header. The count goes
  // on through the reset, while the input is ignored, so that a header is taken only where a
  // packet starts. A data word is taken only after its header was.
  always_ff @(posedge ring_clk) begin
    header_next <= !(ring_in_valid && header_next);
  end

  // Input stage
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_header <= 1'b0;
    end else begin
      word_valid <= ring_in_valid && (header_next || word_header);
      word_header <= ring_in_valid && header_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    word <= ring_in_data;
  end

  // Decode the header
  assign header_done = word[15];
  assign header_hops = word[13:8];
  assign header_hit = word_header && !header_done && (header_hops == 6'd0);

  // Count down the hops or mark the packet done
  always_comb begin
    forward_header = word;
    if (!header_done && (header_hops != 6'd0)) begin
      forward_header[13:8] = header_hops - 6'd1;
    end
    if (header_hit) begin
      forward_header[15] = 1'b1;
    end
  end

  // Hold the access for the data word
  // The header's fields are kept every cycle, and only the cycle after a hit uses them.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else begin
      access_pending <= header_hit;
    end
  end

  always_ff @(posedge ring_clk) begin
    reg_write <= word[14];
    reg_address <= word[7:0];
  end

  assign reg_access = access_pending && word_valid;
  assign reg_write_data = word;

  // Output stage
  // At the reset's first edge, a data word whose header has left still leaves, and a header
  // whose data word the reset ignores does not.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= word_valid && !word_header;
    end else begin
      ring_out_valid <= word_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (word_header) begin
      ring_out_data <= forward_header;
    end else if (reg_access && !reg_write) begin
      ring_out_data <= reg_read_data;
    end else begin
      ring_out_data <= word;
    end
  end

endmodule
