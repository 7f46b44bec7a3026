// Booth digits of the unscaled layer levels of one grid word
module fhtx_constellation_map (
  input  logic [38:0] grid_word,
  output logic [35:0] digits_i,
  output logic [35:0] digits_q,
  output logic [35:0] digits_q_negated
);

  localparam int DIGIT_W = 9;
  localparam int ENTRIES = 256;

  // Level on one axis from its bits, most significant first. With d bits per
  // axis, b(axis + 2t) sits in axis_bits[d-1-t] for both axes.
  function automatic int level(int code, logic [3:0] axis_bits);
    int bits_per_axis;
    int amplitude;
    bits_per_axis = (code >= 1 && code <= 4) ? code : 0;
    if (bits_per_axis == 0) begin
      return 0;
    end
    amplitude = 1;
    for (int t = bits_per_axis - 1; t >= 1; t--) begin
      amplitude = (1 << (bits_per_axis - t)) - (1 - 2 * int'(axis_bits[bits_per_axis - 1 - t])) * amplitude;
    end
    return (1 - 2 * int'(axis_bits[bits_per_axis - 1])) * amplitude;
  endfunction

  // Table key is {layer enabled, modulation code, axis bits}
  function automatic logic [ENTRIES*DIGIT_W-1:0] digit_table(bit negate);
    logic [ENTRIES*DIGIT_W-1:0] table_bits;
    int value;
    table_bits = '0;
    for (int key = 0; key < ENTRIES; key++) begin
      value = (key >= 128) ? level((key >> 4) & 7, 4'(key)) : 0;
      if (negate) begin
        value = -value;
      end
      table_bits[key*DIGIT_W +: DIGIT_W] = DIGIT_W'(fhtx_pkg::booth_encode(32'(value), 3));
    end
    return table_bits;
  endfunction

  localparam logic [ENTRIES*DIGIT_W-1:0] DIGITS = digit_table(1'b0);
  localparam logic [ENTRIES*DIGIT_W-1:0] DIGITS_NEGATED = digit_table(1'b1);

  logic [2:0] code;
  logic [3:0] mask;

  assign code = grid_word[34:32];
  assign mask = grid_word[38:35];

  // We read the tables as an AND-OR of decoded codes and axis bits, not by
  // index. An indexed constant becomes a ROM in synthesis, which then takes in
  // the grid register in front of it and puts the bank select and the lookup
  // in one cycle. A code of d bits per axis decodes only the low d axis bits.
  function automatic logic [DIGIT_W-1:0] lookup(logic [ENTRIES*DIGIT_W-1:0] table_bits, logic enabled,
                                                logic [2:0] code_bits, logic [3:0] axis);
    logic [DIGIT_W-1:0] found;
    logic [DIGIT_W-1:0] level_digits;
    found = '0;
    for (int bits = 1; bits <= 4; bits++) begin
      level_digits = '0;
      for (int value = 0; value < (1 << bits); value++) begin
        if (4'(axis & 4'((1 << bits) - 1)) == 4'(value)) begin
          level_digits = level_digits | table_bits[(128 + 16 * bits + value)*DIGIT_W +: DIGIT_W];
        end
      end
      if (code_bits == 3'(bits)) begin
        found = found | level_digits;
      end
    end
    return enabled ? found : '0;
  endfunction

  // I takes the odd index bits, Q the even ones
  for (genvar layer = 0; layer < 4; layer++) begin : g_layer
    logic [7:0] index;
    logic [3:0] axis_i;
    logic [3:0] axis_q;

    assign index = grid_word[8*layer +: 8];
    assign axis_i = {index[7], index[5], index[3], index[1]};
    assign axis_q = {index[6], index[4], index[2], index[0]};

    assign digits_i[DIGIT_W*layer +: DIGIT_W] = lookup(DIGITS, mask[layer], code, axis_i);
    assign digits_q[DIGIT_W*layer +: DIGIT_W] = lookup(DIGITS, mask[layer], code, axis_q);
    assign digits_q_negated[DIGIT_W*layer +: DIGIT_W] = lookup(DIGITS_NEGATED, mask[layer], code, axis_q);
  end

endmodule
