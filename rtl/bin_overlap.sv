// Footprint test of one bin
module bin_overlap (
  input  logic signed [11:0] bin_x,
  input  logic signed [11:0] bin_y,
  input  logic [1:0] rate,
  input  logic [2:0] hit_x,
  input  logic [2:0] hit_y,
  input  logic signed [12:0] high_x,
  input  logic signed [12:0] high_y,
  input  logic [2:0][12:0] first_x,
  input  logic [2:0][12:0] first_y,
  output logic covered
);

  import fsc_pkg::*;

  logic lattice;
  logic signed [12:0] bound_x;
  logic signed [12:0] bound_y;

  // Pick the lattice hit and span start by rate
  always_comb begin
    case (rate)
      RATE_FULL: begin
        lattice = hit_x[0] && hit_y[0];
        bound_x = $signed(first_x[0]);
        bound_y = $signed(first_y[0]);
      end
      RATE_HALF: begin
        lattice = hit_x[1] && hit_y[1];
        bound_x = $signed(first_x[1]);
        bound_y = $signed(first_y[1]);
      end
      default: begin
        lattice = hit_x[2] && hit_y[2];
        bound_x = $signed(first_x[2]);
        bound_y = $signed(first_y[2]);
      end
    endcase
  end

  // Compare the bin's sample columns and rows with the span
  assign covered = lattice
                && (13'(bin_x) < high_x) && (bound_x <= 13'(bin_x))
                && (13'(bin_y) < high_y) && (bound_y <= 13'(bin_y));

endmodule
