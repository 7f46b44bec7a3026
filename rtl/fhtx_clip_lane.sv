// Clip lane: adds the stored correction to the precoded value, which gives
// the output y in the first stage, and then works out the clipping residue
// off the latency path. The clip path squares |y|, compares it with T^2,
// normalizes it, and forms g = T / sqrt(n) from a seed table and one Newton
// step. The residue comes from one signed product y (g - 2^16), so that the
// clipped value and the subtraction of y share a single carry-save tree.
// Every carry-propagate add of the clip path has a stage of its own.
module fhtx_clip_lane #(
  parameter int TAG_W = 1,
  parameter bit SIDEBAND = 1'b1
) (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic [2*fhtx_pkg::PRE_W-1:0] in_p,
  input  logic [15:0] in_corr,
  input  logic [14:0] in_threshold,
  input  logic [TAG_W-1:0] in_tag,
  output logic y_valid,
  output logic [31:0] y,
  output logic [TAG_W-1:0] y_tag,
  output logic peak_valid,
  output logic peak,
  output logic [TAG_W-1:0] peak_tag,
  output logic res_valid,
  output logic [33:0] res_residue,
  output logic [15:0] res_corr,
  output logic [TAG_W-1:0] res_tag
);

  import fhtx_pkg::*;

  // Seed r0 = round(2^8 / sqrt((i + 0.5) / 64)) in integer form: the
  // smallest r with (2r + 1)^2 (2i + 1) > 2^25. Indices below 16 only occur
  // for n = 0, which is never a peak.
  function automatic int seed(int index);
    int r;
    if (index < 16) begin
      return 0;
    end
    r = 256;
    while (longint'(2 * r + 1) * longint'(2 * r + 1) * longint'(2 * index + 1) <= 64'd33554432) begin
      r++;
    end
    return r;
  endfunction

  // Per seed index: Booth digits of r0^2, and -r0
  function automatic logic [64*30-1:0] seed_square_digits();
    logic [64*30-1:0] table_bits;
    for (int index = 0; index < 64; index++) begin
      table_bits[30*index +: 30] = 30'(booth_encode(32'(seed(index) * seed(index)), 10));
    end
    return table_bits;
  endfunction

  function automatic logic [64*10-1:0] seed_negated();
    logic [64*10-1:0] table_bits;
    for (int index = 0; index < 64; index++) begin
      table_bits[10*index +: 10] = 10'(-seed(index));
    end
    return table_bits;
  endfunction

  // Per seed index: 3 r0 2^16 together with the Booth constant of r0 u
  function automatic logic [64*27-1:0] seed_newton_row();
    logic [64*27-1:0] table_bits;
    for (int index = 0; index < 64; index++) begin
      table_bits[27*index +: 27] = 27'(64'(3 * seed(index)) * 64'd65536 + booth_offset(10, 10));
    end
    return table_bits;
  endfunction

  localparam logic [64*30-1:0] SEED_SQUARE_DIGITS = seed_square_digits();
  localparam logic [64*10-1:0] SEED_NEGATED = seed_negated();
  localparam logic [64*27-1:0] SEED_NEWTON_ROW = seed_newton_row();

  // Digits of r0^2 as an AND-OR of decoded indices. Read by index, the table
  // becomes a ROM that takes in the mantissa register in front of it and
  // moves the lookup back into the normalization stage.
  function automatic logic [29:0] seed_square_lookup(logic [5:0] index);
    logic [29:0] found;
    found = '0;
    for (int entry = 0; entry < 64; entry++) begin
      found = found | ({30{index == 6'(entry)}} & SEED_SQUARE_DIGITS[30*entry +: 30]);
    end
    return found;
  endfunction

  // Stage 1: correction add and the start of T^2
  logic [31:0] y_next;
  logic valid_s1_q;
  logic [TAG_W-1:0] tag_s1_q;
  logic [15:0] corr_s1_q;
  logic [31:0] y_s1_q;
  logic [14:0] threshold_s1_q;
  logic [9*30-1:0] threshold_rows;
  logic [3*30-1:0] threshold_cut_rows;
  logic [3*30-1:0] threshold_rows_s1_q;

  for (genvar part = 0; part < 2; part++) begin : g_correction_add
    logic [19:0] high;
    logic round_up;
    logic [19:0] corr_scaled;
    logic above;
    logic below;
    logic signed [19:0] limited;

    assign high = in_p[part*PRE_W +: 20];
    assign round_up = in_p[part*PRE_W + 20];
    assign corr_scaled = 20'(signed'({in_corr[8*part +: 8], 6'b0}));

    // P = sat16(high + round_up) is limited first, then y = sat16(P + c 64).
    assign above = ~high[19] & ((high[18:15] != 4'b0000) | ((&high[14:0]) & round_up));
    assign below = high[19] & (high[18:15] != 4'b1111);

    always_comb begin
      if (above) begin
        limited = 20'sd32767 + signed'(corr_scaled);
      end else if (below) begin
        limited = -20'sd32768 + signed'(corr_scaled);
      end else begin
        limited = signed'(high + corr_scaled + 20'(round_up));
      end
    end

    assign y_next[16*part +: 16] = (limited > 20'sd32767) ? 16'h7fff :
                                   (limited < -20'sd32768) ? 16'h8000 : limited[15:0];
  end

  // T is unsigned, so its top Booth digit is never negative and the row for
  // that digit's +1 is left out.
  fhtx_booth_rows #(.MULTIPLICAND_W(16), .DIGITS(8), .WIDTH(30)) u_threshold_rows (
    .digits(24'(booth_encode(32'(in_threshold), 8))),
    .multiplicand({1'b0, in_threshold}),
    .rows(threshold_rows)
  );

  fhtx_csa_tree #(.ROWS(9), .WIDTH(30), .LEVELS(3)) u_threshold_first (
    .in_rows({30'(booth_offset(16, 8)), threshold_rows[0 +: 8*30]}),
    .out_rows(threshold_cut_rows)
  );

  always_ff @(posedge clk) begin
    corr_s1_q <= in_corr;
    y_s1_q <= y_next;
    threshold_s1_q <= in_threshold;
    threshold_rows_s1_q <= threshold_cut_rows;
  end

  assign y_valid = valid_s1_q;
  assign y = y_s1_q;
  assign y_tag = tag_s1_q;

  // Stage 2: squares of y_I and y_Q in one tree, T^2 added
  logic [19*32-1:0] square_rows;
  logic [9*32-1:0] square_cut_rows;
  logic [2*30-1:0] threshold_final_rows;
  logic valid_s2_q;
  logic [TAG_W-1:0] tag_s2_q;
  logic [15:0] corr_s2_q;
  logic [31:0] y_s2_q;
  logic [14:0] threshold_s2_q;
  logic [9*32-1:0] square_s2_q;
  logic [29:0] threshold_square_s2_q;

  for (genvar part = 0; part < 2; part++) begin : g_square
    fhtx_booth_rows #(.MULTIPLICAND_W(16), .DIGITS(8), .WIDTH(32)) u_square_rows (
      .digits(24'(booth_encode(32'(signed'(y_s1_q[16*part +: 16])), 8))),
      .multiplicand(y_s1_q[16*part +: 16]),
      .rows(square_rows[part*9*32 +: 9*32])
    );
  end

  assign square_rows[18*32 +: 32] = 32'(64'(2) * booth_offset(16, 8));

  fhtx_csa_tree #(.ROWS(19), .WIDTH(32), .LEVELS(2)) u_square_first (
    .in_rows(square_rows),
    .out_rows(square_cut_rows)
  );

  fhtx_csa_tree #(.ROWS(3), .WIDTH(30), .LEVELS(1)) u_threshold_second (
    .in_rows(threshold_rows_s1_q),
    .out_rows(threshold_final_rows)
  );

  always_ff @(posedge clk) begin
    corr_s2_q <= corr_s1_q;
    y_s2_q <= y_s1_q;
    threshold_s2_q <= threshold_s1_q;
    square_s2_q <= square_cut_rows;
    threshold_square_s2_q <= threshold_final_rows[0 +: 30] + threshold_final_rows[30 +: 30];
  end

  // Stage 3: n = y_I^2 + y_Q^2
  logic [2*32-1:0] square_final_rows;
  logic valid_s3_q;
  logic [TAG_W-1:0] tag_s3_q;
  logic [15:0] corr_s3_q;
  logic [31:0] y_s3_q;
  logic [14:0] threshold_s3_q;
  logic [29:0] threshold_square_s3_q;
  logic [31:0] magnitude_s3_q;

  fhtx_csa_tree #(.ROWS(9), .WIDTH(32), .LEVELS(csa_depth(9))) u_square_second (
    .in_rows(square_s2_q),
    .out_rows(square_final_rows)
  );

  always_ff @(posedge clk) begin
    corr_s3_q <= corr_s2_q;
    y_s3_q <= y_s2_q;
    threshold_s3_q <= threshold_s2_q;
    threshold_square_s3_q <= threshold_square_s2_q;
    magnitude_s3_q <= square_final_rows[0 +: 32] + square_final_rows[32 +: 32];
  end

  // Stage 4: peak compare and normalization. n 4^k with the largest k up to
  // 15 that stays below 2^32, where k is the count of leading zero bit pairs.
  // We find k one bit at a time, from 8 pairs down to one, so that each
  // shift step can start before the lower bits of k are known.
  logic [3:0] shift;
  logic [31:0] shifted_16;
  logic [31:0] shifted_8;
  logic [31:0] shifted_4;
  logic [31:0] magnitude_shifted;
  logic valid_s4_q;
  logic [TAG_W-1:0] tag_s4_q;
  logic [15:0] corr_s4_q;
  logic [31:0] y_s4_q;
  logic [14:0] threshold_s4_q;
  logic peak_s4_q;
  logic [3:0] shift_s4_q;
  logic [15:0] mantissa_s4_q;

  assign shift[3] = (magnitude_s3_q[31:16] == '0);
  assign shifted_16 = shift[3] ? {magnitude_s3_q[15:0], 16'd0} : magnitude_s3_q;
  assign shift[2] = (shifted_16[31:24] == '0);
  assign shifted_8 = shift[2] ? {shifted_16[23:0], 8'd0} : shifted_16;
  assign shift[1] = (shifted_8[31:28] == '0);
  assign shifted_4 = shift[1] ? {shifted_8[27:0], 4'd0} : shifted_8;
  assign shift[0] = (shifted_4[31:30] == '0);
  assign magnitude_shifted = shift[0] ? {shifted_4[29:0], 2'd0} : shifted_4;

  always_ff @(posedge clk) begin
    corr_s4_q <= corr_s3_q;
    y_s4_q <= y_s3_q;
    threshold_s4_q <= threshold_s3_q;
    peak_s4_q <= magnitude_s3_q > {2'b00, threshold_square_s3_q};
    shift_s4_q <= shift;
    mantissa_s4_q <= magnitude_shifted[31:16];
  end

  assign peak_valid = valid_s4_q;
  assign peak = peak_s4_q;
  assign peak_tag = tag_s4_q;

  // Stage 5: Booth rows of m16 r0^2, seed index is the top six bits of m16
  logic [5:0] seed_index;
  logic [11*34-1:0] scale_rows;
  logic valid_s5_q;
  logic [TAG_W-1:0] tag_s5_q;
  logic [15:0] corr_s5_q;
  logic [31:0] y_s5_q;
  logic [14:0] threshold_s5_q;
  logic peak_s5_q;
  logic [3:0] shift_s5_q;
  logic [9:0] seed_negated_s5_q;
  logic [26:0] seed_row_s5_q;
  logic [10*34-1:0] scale_s5_q;

  assign seed_index = mantissa_s4_q[15:10];

  // r0^2 is unsigned, so its top digit is never negative
  fhtx_booth_rows #(.MULTIPLICAND_W(17), .DIGITS(10), .WIDTH(34)) u_scale_rows (
    .digits(seed_square_lookup(seed_index)),
    .multiplicand({1'b0, mantissa_s4_q}),
    .rows(scale_rows)
  );

  always_ff @(posedge clk) begin
    corr_s5_q <= corr_s4_q;
    y_s5_q <= y_s4_q;
    threshold_s5_q <= threshold_s4_q;
    peak_s5_q <= peak_s4_q;
    shift_s5_q <= shift_s4_q;
    seed_negated_s5_q <= SEED_NEGATED[10*seed_index +: 10];
    seed_row_s5_q <= SEED_NEWTON_ROW[27*seed_index +: 27];
    scale_s5_q <= scale_rows[0 +: 10*34];
  end

  // Stage 6: u = (m16 r0^2) >> 16
  logic [2*34-1:0] scale_final_rows;
  logic [33:0] scale_product;
  logic valid_s6_q;
  logic [TAG_W-1:0] tag_s6_q;
  logic [15:0] corr_s6_q;
  logic [31:0] y_s6_q;
  logic [14:0] threshold_s6_q;
  logic peak_s6_q;
  logic [3:0] shift_s6_q;
  logic [9:0] seed_negated_s6_q;
  logic [26:0] seed_row_s6_q;
  logic [17:0] scaled_s6_q;

  fhtx_csa_tree #(.ROWS(11), .WIDTH(34), .LEVELS(csa_depth(11))) u_scale_tree (
    .in_rows({34'(booth_offset(17, 10)), scale_s5_q}),
    .out_rows(scale_final_rows)
  );

  assign scale_product = scale_final_rows[0 +: 34] + scale_final_rows[34 +: 34];

  always_ff @(posedge clk) begin
    corr_s6_q <= corr_s5_q;
    y_s6_q <= y_s5_q;
    threshold_s6_q <= threshold_s5_q;
    peak_s6_q <= peak_s5_q;
    shift_s6_q <= shift_s5_q;
    seed_negated_s6_q <= seed_negated_s5_q;
    seed_row_s6_q <= seed_row_s5_q;
    scaled_s6_q <= scale_product[33:16];
  end

  // Stage 7: r1 = r0 (3 2^16 - u) >> 10, as 3 r0 2^16 + (-r0) u in carry-save form
  logic [11*27-1:0] newton_rows;
  logic [4*27-1:0] newton_cut_rows;
  logic valid_s7_q;
  logic [TAG_W-1:0] tag_s7_q;
  logic [15:0] corr_s7_q;
  logic [31:0] y_s7_q;
  logic [14:0] threshold_s7_q;
  logic peak_s7_q;
  logic [3:0] shift_s7_q;
  logic [4*27-1:0] newton_s7_q;

  // u is unsigned, so its top digit is never negative and the row for that
  // digit's +1 is left out.
  fhtx_booth_rows #(.MULTIPLICAND_W(10), .DIGITS(10), .WIDTH(27)) u_newton_rows (
    .digits(30'(booth_encode(32'(scaled_s6_q), 10))),
    .multiplicand(seed_negated_s6_q),
    .rows(newton_rows)
  );

  fhtx_csa_tree #(.ROWS(11), .WIDTH(27), .LEVELS(3)) u_newton_first (
    .in_rows({seed_row_s6_q, newton_rows[0 +: 10*27]}),
    .out_rows(newton_cut_rows)
  );

  always_ff @(posedge clk) begin
    corr_s7_q <= corr_s6_q;
    y_s7_q <= y_s6_q;
    threshold_s7_q <= threshold_s6_q;
    peak_s7_q <= peak_s6_q;
    shift_s7_q <= shift_s6_q;
    newton_s7_q <= newton_cut_rows;
  end

  // Stage 8: r1 added
  logic [2*27-1:0] newton_final_rows;
  logic [26:0] newton_product;
  logic valid_s8_q;
  logic [TAG_W-1:0] tag_s8_q;
  logic [15:0] corr_s8_q;
  logic [31:0] y_s8_q;
  logic [14:0] threshold_s8_q;
  logic peak_s8_q;
  logic [3:0] shift_s8_q;
  logic [16:0] reciprocal_s8_q;

  fhtx_csa_tree #(.ROWS(4), .WIDTH(27), .LEVELS(2)) u_newton_second (
    .in_rows(newton_s7_q),
    .out_rows(newton_final_rows)
  );

  assign newton_product = newton_final_rows[0 +: 27] + newton_final_rows[27 +: 27];

  always_ff @(posedge clk) begin
    corr_s8_q <= corr_s7_q;
    y_s8_q <= y_s7_q;
    threshold_s8_q <= threshold_s7_q;
    peak_s8_q <= peak_s7_q;
    shift_s8_q <= shift_s7_q;
    reciprocal_s8_q <= newton_product[26:10];
  end

  // Stage 9: T r1 in carry-save form
  logic [10*32-1:0] gain_rows;
  logic [4*32-1:0] gain_cut_rows;
  logic valid_s9_q;
  logic [TAG_W-1:0] tag_s9_q;
  logic [15:0] corr_s9_q;
  logic [31:0] y_s9_q;
  logic peak_s9_q;
  logic [3:0] shift_s9_q;
  logic [4*32-1:0] gain_s9_q;

  // r1 is unsigned, so its top digit is never negative and the row for that
  // digit's +1 is left out.
  fhtx_booth_rows #(.MULTIPLICAND_W(16), .DIGITS(9), .WIDTH(32)) u_gain_rows (
    .digits(27'(booth_encode(32'(reciprocal_s8_q), 9))),
    .multiplicand({1'b0, threshold_s8_q}),
    .rows(gain_rows)
  );

  fhtx_csa_tree #(.ROWS(10), .WIDTH(32), .LEVELS(3)) u_gain_first (
    .in_rows({32'(booth_offset(16, 9)), gain_rows[0 +: 9*32]}),
    .out_rows(gain_cut_rows)
  );

  always_ff @(posedge clk) begin
    corr_s9_q <= corr_s8_q;
    y_s9_q <= y_s8_q;
    peak_s9_q <= peak_s8_q;
    shift_s9_q <= shift_s8_q;
    gain_s9_q <= gain_cut_rows;
  end

  // Stage 10: T r1 added and shifted right by the upper bits of 15 - k
  logic [2*32-1:0] gain_final_rows;
  logic [31:0] gain_product;
  logic [3:0] gain_shift;
  logic valid_s10_q;
  logic [TAG_W-1:0] tag_s10_q;
  logic [15:0] corr_s10_q;
  logic [31:0] y_s10_q;
  logic peak_s10_q;
  logic [1:0] gain_shift_s10_q;
  logic [31:0] gain_partial_s10_q;

  fhtx_csa_tree #(.ROWS(4), .WIDTH(32), .LEVELS(2)) u_gain_second (
    .in_rows(gain_s9_q),
    .out_rows(gain_final_rows)
  );

  assign gain_product = gain_final_rows[0 +: 32] + gain_final_rows[32 +: 32];
  // 15 - k in four bits
  assign gain_shift = ~shift_s9_q;

  always_ff @(posedge clk) begin
    corr_s10_q <= corr_s9_q;
    y_s10_q <= y_s9_q;
    peak_s10_q <= peak_s9_q;
    gain_shift_s10_q <= gain_shift[1:0];
    gain_partial_s10_q <= gain_product >> {gain_shift[3:2], 2'b00};
  end

  // Stage 11: rest of the shift, g = min(65535, T r1 >> (15 - k)), encoded as g - 2^16
  logic [31:0] gain_shifted;
  logic [15:0] gain;
  logic valid_s11_q;
  logic [TAG_W-1:0] tag_s11_q;
  logic [15:0] corr_s11_q;
  logic [31:0] y_s11_q;
  logic [26:0] gain_digits_s11_q;

  assign gain_shifted = gain_partial_s10_q >> gain_shift_s10_q;
  assign gain = (gain_shifted[31:16] != '0) ? 16'hffff : gain_shifted[15:0];

  // Zero digits make the residue zero for an element below the threshold.
  always_ff @(posedge clk) begin
    corr_s11_q <= corr_s10_q;
    y_s11_q <= y_s10_q;
    gain_digits_s11_q <= peak_s10_q ? 27'(booth_encode({15'h7fff, 1'b1, gain}, 9)) : '0;
  end

  // Stage 12: y (g - 2^16) + 2^15 - [y < 0] in carry-save form
  logic valid_s12_q;
  logic [TAG_W-1:0] tag_s12_q;
  logic [15:0] corr_s12_q;
  logic [2*4*33-1:0] residue_s12_q;

  for (genvar part = 0; part < 2; part++) begin : g_residue
    logic [10*33-1:0] product_rows;
    logic [4*33-1:0] residue_cut_rows;

    fhtx_booth_rows #(.MULTIPLICAND_W(16), .DIGITS(9), .WIDTH(33)) u_residue_rows (
      .digits(gain_digits_s11_q),
      .multiplicand(y_s11_q[16*part +: 16]),
      .rows(product_rows)
    );

    // The top digit's row is clear at bit 0, so the rounding bit for a
    // positive y goes there.
    fhtx_csa_tree #(.ROWS(11), .WIDTH(33), .LEVELS(3)) u_residue_first (
      .in_rows({33'(booth_offset(16, 9) + 64'(32767)), product_rows[9*33 +: 33] | {32'd0, ~y_s11_q[16*part + 15]}, product_rows[0 +: 9*33]}),
      .out_rows(residue_cut_rows)
    );

    always_ff @(posedge clk) begin
      residue_s12_q[4*33*part +: 4*33] <= residue_cut_rows;
    end
  end

  always_ff @(posedge clk) begin
    corr_s12_q <= corr_s11_q;
  end

  // Stage 13: r = rha(y g, 16) - y
  logic valid_s13_q;
  logic [TAG_W-1:0] tag_s13_q;
  logic [15:0] corr_s13_q;
  logic [33:0] residue_s13_q;

  for (genvar part = 0; part < 2; part++) begin : g_residue_add
    logic [2*33-1:0] residue_final_rows;
    logic [32:0] residue_sum;

    fhtx_csa_tree #(.ROWS(4), .WIDTH(33), .LEVELS(2)) u_residue_second (
      .in_rows(residue_s12_q[4*33*part +: 4*33]),
      .out_rows(residue_final_rows)
    );

    assign residue_sum = residue_final_rows[0 +: 33] + residue_final_rows[33 +: 33];

    always_ff @(posedge clk) begin
      residue_s13_q[17*part +: 17] <= residue_sum[32:16];
    end
  end

  always_ff @(posedge clk) begin
    corr_s13_q <= corr_s12_q;
  end

  // Valid and tag of every stage. Only lane 0's are read (fhtx.sv), so a lane built with
  // SIDEBAND = 0 has none of these stages and drives its valid and tag outputs at 0.
  if (SIDEBAND) begin : g_sideband
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_s1_q <= 1'b0;
        valid_s2_q <= 1'b0;
        valid_s3_q <= 1'b0;
        valid_s4_q <= 1'b0;
        valid_s5_q <= 1'b0;
        valid_s6_q <= 1'b0;
        valid_s7_q <= 1'b0;
        valid_s8_q <= 1'b0;
        valid_s9_q <= 1'b0;
        valid_s10_q <= 1'b0;
        valid_s11_q <= 1'b0;
        valid_s12_q <= 1'b0;
        valid_s13_q <= 1'b0;
      end else begin
        valid_s1_q <= in_valid;
        valid_s2_q <= valid_s1_q;
        valid_s3_q <= valid_s2_q;
        valid_s4_q <= valid_s3_q;
        valid_s5_q <= valid_s4_q;
        valid_s6_q <= valid_s5_q;
        valid_s7_q <= valid_s6_q;
        valid_s8_q <= valid_s7_q;
        valid_s9_q <= valid_s8_q;
        valid_s10_q <= valid_s9_q;
        valid_s11_q <= valid_s10_q;
        valid_s12_q <= valid_s11_q;
        valid_s13_q <= valid_s12_q;
      end
    end

    always_ff @(posedge clk) begin
      tag_s1_q <= in_tag;
      tag_s2_q <= tag_s1_q;
      tag_s3_q <= tag_s2_q;
      tag_s4_q <= tag_s3_q;
      tag_s5_q <= tag_s4_q;
      tag_s6_q <= tag_s5_q;
      tag_s7_q <= tag_s6_q;
      tag_s8_q <= tag_s7_q;
      tag_s9_q <= tag_s8_q;
      tag_s10_q <= tag_s9_q;
      tag_s11_q <= tag_s10_q;
      tag_s12_q <= tag_s11_q;
      tag_s13_q <= tag_s12_q;
    end
  end else begin : g_no_sideband
    assign valid_s1_q = 1'b0;
    assign valid_s2_q = 1'b0;
    assign valid_s3_q = 1'b0;
    assign valid_s4_q = 1'b0;
    assign valid_s5_q = 1'b0;
    assign valid_s6_q = 1'b0;
    assign valid_s7_q = 1'b0;
    assign valid_s8_q = 1'b0;
    assign valid_s9_q = 1'b0;
    assign valid_s10_q = 1'b0;
    assign valid_s11_q = 1'b0;
    assign valid_s12_q = 1'b0;
    assign valid_s13_q = 1'b0;
    assign tag_s1_q = '0;
    assign tag_s2_q = '0;
    assign tag_s3_q = '0;
    assign tag_s4_q = '0;
    assign tag_s5_q = '0;
    assign tag_s6_q = '0;
    assign tag_s7_q = '0;
    assign tag_s8_q = '0;
    assign tag_s9_q = '0;
    assign tag_s10_q = '0;
    assign tag_s11_q = '0;
    assign tag_s12_q = '0;
    assign tag_s13_q = '0;
  end

  assign res_valid = valid_s13_q;
  assign res_residue = residue_s13_q;
  assign res_corr = corr_s13_q;
  assign res_tag = tag_s13_q;

endmodule
