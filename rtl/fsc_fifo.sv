// Clock-gated FIFO
module fsc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic push_valid,
  output logic push_ready,
  input  logic [WIDTH-1:0] push_data,
  output logic pop_valid,
  input  logic pop_ready,
  output logic [WIDTH-1:0] pop_data
);

  localparam int POINTER = $clog2(DEPTH);

  logic [WIDTH-1:0] slot_data [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0] count;
  logic push;
  logic pop;

  assign push_ready = (count != DEPTH[POINTER:0]);
  assign pop_valid = (count != '0);
  assign push = push_valid && push_ready;
  assign pop = pop_valid && pop_ready;

  // Count and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + {{POINTER{1'b0}}, push} - {{POINTER{1'b0}}, pop};
    end
  end

  // Read the head
  // With a depth that is not a power of two the pointer has codes past the last slot. They never
  // occur, but an array read would give x for them, which the equivalence check would then take
  // as free. The mux below reads the last slot for every such code instead.
  if (DEPTH == 2 ** POINTER) begin : g_read
    assign pop_data = slot_data[read_pointer];
  end else begin : g_read_last
    always_comb begin
      pop_data = slot_data[DEPTH - 1];
      for (int slot = 0; slot < DEPTH - 1; slot++) begin
        if (read_pointer == POINTER'(slot)) begin
          pop_data = slot_data[slot];
        end
      end
    end
  end

  // Entries, one clock gate each
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic entry_clk;
    logic entry_write;
    logic [WIDTH-1:0] entry_data;

    assign entry_write = push && (write_pointer == POINTER'(slot));

    fsc_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign slot_data[slot] = entry_data;
  end

endmodule
