// Blend arithmetic reference model
package fsc_blend_model;

  typedef logic [29:0] rgb10_t;
  typedef logic [127:0] word_t;

  // Hold an entry, UQ0.12
  typedef struct {
    int transmittance;
    int colour[3];
  } entry_t;

  localparam int CLEAR_TRANSMITTANCE = 4095;
  localparam int CHANNEL_MAX = 4095;

  // Tabulate exp(-k/8)
  localparam int EXP_TABLE[65] = '{
    4096, 3615, 3190, 2815, 2484, 2192, 1935, 1707,
    1507, 1330, 1174, 1036,  914,  807,  712,  628,
     554,  489,  432,  381,  336,  297,  262,  231,
     204,  180,  159,  140,  124,  109,   96,   85,
      75,   66,   58,   52,   46,   40,   35,   31,
      28,   24,   21,   19,   17,   15,   13,   12,
      10,    9,    8,    7,    6,    5,    5,    4,
       4,    3,    3,    3,    2,    2,    2,    2,
       1
  };

  // Round to nearest, ties to even
  function automatic longint rne(input longint value, input int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift <= 0) begin
      return value;
    end
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half) begin
      return quotient + 1;
    end
    if (remainder == half) begin
      return quotient + (quotient & 1);
    end
    return quotient;
  endfunction

  function automatic longint sat(input longint value, input longint limit);
    return (value > limit) ? limit : value;
  endfunction

  function automatic longint magnitude(input longint value);
    return (value < 0) ? -value : value;
  endfunction

  // Read splat fields
  function automatic int centre_x(input word_t splat);
    return int'($signed(splat[15:0]));
  endfunction

  function automatic int centre_y(input word_t splat);
    return int'($signed(splat[31:16]));
  endfunction

  function automatic int conic_a(input word_t splat);
    return int'($signed(splat[47:32]));
  endfunction

  function automatic int conic_b(input word_t splat);
    return int'($signed(splat[63:48]));
  endfunction

  function automatic int conic_c(input word_t splat);
    return int'($signed(splat[79:64]));
  endfunction

  function automatic int opacity(input word_t splat);
    return int'(splat[87:80]);
  endfunction

  function automatic int colour(input word_t splat, input int channel);
    return int'(splat[88 + 10 * channel +: 10]);
  endfunction

  function automatic int radius(input word_t splat);
    return int'(splat[125:118]);
  endfunction

  function automatic int kind(input word_t word);
    return int'(word[127:126]);
  endfunction

  function automatic int channel_of(input rgb10_t value, input int channel);
    return int'(value[10 * channel +: 10]);
  endfunction

  // Offset to the sample point
  function automatic int offset_x(input logic signed [15:0] x0, input int step, input word_t splat, input int entry);
    return int'(x0) + 16 * step * (entry % 8) - centre_x(splat);
  endfunction

  function automatic int offset_y(input logic signed [15:0] y0, input int step, input word_t splat, input int entry);
    return int'(y0) + 16 * step * (entry / 8) - centre_y(splat);
  endfunction

  // Test the footprint
  function automatic bit covers(input logic signed [15:0] x0, input logic signed [15:0] y0, input int step, input word_t splat, input int entry);
    longint reach;
    reach = 16 * radius(splat);
    return magnitude(offset_x(x0, step, splat, entry)) <= reach
        && magnitude(offset_y(y0, step, splat, entry)) <= reach;
  endfunction

  function automatic bit overlaps(input logic signed [15:0] x0, input logic signed [15:0] y0, input int step, input word_t splat);
    for (int entry = 0; entry < 32; entry++) begin
      if (covers(x0, y0, step, splat, entry)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Interpolate exp(-q)
  function automatic int exp_of(input longint g);
    longint k;
    longint f;
    if (g <= 0) begin
      return 4096;
    end
    if (g >= 65536) begin
      return 0;
    end
    k = g / 1024;
    f = g % 1024;
    return int'(EXP_TABLE[k] - rne((EXP_TABLE[k] - EXP_TABLE[k + 1]) * f, 10));
  endfunction

  // Sum the exponent g
  function automatic longint exponent_of(input int dx, input int dy, input word_t splat);
    longint dx2;
    longint dy2;
    longint dxy;
    longint ta;
    longint tb;
    longint tc;
    dx2 = rne(longint'(dx) * dx, 4);
    dy2 = rne(longint'(dy) * dy, 4);
    dxy = rne(longint'(dx) * dy, 4);
    ta = rne(conic_a(splat) * dx2, 4);
    tc = rne(conic_c(splat) * dy2, 4);
    tb = rne(conic_b(splat) * dxy, 4);
    return ta + tc + 2 * tb;
  endfunction

  // Weigh opacity by exp(-q)
  function automatic int alpha_of(input logic signed [15:0] x0, input logic signed [15:0] y0, input int step, input word_t splat, input int entry);
    longint g;
    g = exponent_of(offset_x(x0, step, splat, entry), offset_y(y0, step, splat, entry), splat);
    return int'(rne(longint'(opacity(splat)) * exp_of(g), 8));
  endfunction

  // Clear an entry
  function automatic void clear_entry(output entry_t state);
    state.transmittance = CLEAR_TRANSMITTANCE;
    for (int channel = 0; channel < 3; channel++) begin
      state.colour[channel] = 0;
    end
  endfunction

  // Apply one operation
  function automatic void blend_entry(inout entry_t state, input int alpha, input word_t splat);
    longint weight;
    weight = rne(longint'(state.transmittance) * alpha, 12);
    state.transmittance = int'(state.transmittance - weight);
    for (int channel = 0; channel < 3; channel++) begin
      state.colour[channel] = int'(sat(state.colour[channel] + rne(colour(splat, channel) * weight, 10), CHANNEL_MAX));
    end
  endfunction

  // Blend in arrival order
  function automatic void blend_state(input logic signed [15:0] x0, input logic signed [15:0] y0, input int step, input word_t splats[$], output entry_t state[32]);
    for (int entry = 0; entry < 32; entry++) begin
      clear_entry(state[entry]);
    end
    // Skip words other than splats, so that a tile's whole feed for the pass may be passed in.
    foreach (splats[index]) begin
      if (kind(splats[index]) != 0) begin
        continue;
      end
      for (int entry = 0; entry < 32; entry++) begin
        if (covers(x0, y0, step, splats[index], entry)) begin
          blend_entry(state[entry], alpha_of(x0, y0, step, splats[index], entry), splats[index]);
        end
      end
    end
  endfunction

  // Resolve against the background
  function automatic rgb10_t resolve(input entry_t state, input rgb10_t background);
    rgb10_t result;
    longint sum;
    for (int channel = 0; channel < 3; channel++) begin
      sum = sat(state.colour[channel] + rne(longint'(state.transmittance) * channel_of(background, channel), 10), CHANNEL_MAX);
      result[10 * channel +: 10] = 10'(sat(rne(sum, 2), 1023));
    end
    return result;
  endfunction

  // Blend and resolve a bin
  function automatic void blend_bin(input logic signed [15:0] x0, input logic signed [15:0] y0, input int step, input rgb10_t background, input word_t splats[$], output rgb10_t result[32]);
    entry_t state[32];
    blend_state(x0, y0, step, splats, state);
    for (int entry = 0; entry < 32; entry++) begin
      result[entry] = resolve(state[entry], background);
    end
  endfunction

endpackage
