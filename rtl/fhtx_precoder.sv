// Precoder: forms acc = sum over the layers of W x for each lane. Since all
// four layers of a subcarrier share one modulation, x = u L with one step u,
// and we sum W L first from the small integer levels L (three Booth digits
// each) and scale by u afterwards. The sum of W L stays in carry-save form,
// and both of its rows are scaled by u as a few shifted copies in a second
// tree. The stages are cut for placed timing: the first holds the grid
// wires, the lookup and the Booth rows, and the last holds the final levels
// and the carry-propagate add. Rounding and saturation are left to the clip
// lane's correction add.
module fhtx_precoder #(
  parameter int LANES = 2,
  parameter int TAG_W = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic [LANES*39-1:0] in_grid,
  input  logic [127:0] in_weight,
  input  logic [TAG_W-1:0] in_tag,
  output logic out_valid,
  output logic [LANES*2*fhtx_pkg::PRE_W-1:0] out_p,
  output logic [TAG_W-1:0] out_tag
);

  import fhtx_pkg::*;

  // The sum of W L is kept to the full 35 bits, so that both of its
  // carry-save rows can be scaled separately and still add up modulo 2^35.
  localparam int ACC_W = 35;
  localparam int PRODUCT_ROWS = 4;
  localparam int SUM_ROWS = 8 * PRODUCT_ROWS + 1;
  localparam int TERMS = 6;
  localparam int SCALE_ROWS = 2 * TERMS + 1;
  localparam int SCALE_LEVELS = csa_depth(SCALE_ROWS) - 3;
  localparam int SCALE_CUT_ROWS = csa_rows(SCALE_ROWS, SCALE_LEVELS);
  // Bits below 15 of the final sum only give the carry and the tie.
  localparam int DROP_W = 15;

  localparam logic [63:0] SUM_CONSTANT = 64'(8) * booth_offset(16, 3);

  function automatic int step(int code);
    case (code)
      1: return 11585;
      2: return 5181;
      3: return 2528;
      4: return 1257;
      default: return 0;
    endcase
  endfunction

  // Term of u in non-adjacent form as {used, negative, shift}. No step has
  // more than six nonzero digits.
  function automatic logic [5:0] step_term(int code, int term);
    int value;
    int digit;
    int position;
    int found;
    value = step(code);
    position = 0;
    found = 0;
    while (value != 0) begin
      if (value % 2 != 0) begin
        digit = 2 - (value % 4);
        if (found == term) begin
          return {1'b1, digit < 0, 4'(position)};
        end
        found++;
        value = value - digit;
      end
      value = value / 2;
      position++;
    end
    return '0;
  endfunction

  // 2^14 - 1 for rounding, plus the +1 of every negated copy
  function automatic logic [ACC_W-1:0] scale_constant(int code);
    logic [63:0] total;
    logic [5:0] term_bits;
    total = 64'(16383);
    for (int term = 0; term < TERMS; term++) begin
      term_bits = step_term(code, term);
      if (term_bits[5] && term_bits[4]) begin
        total = total + (64'd2 << term_bits[3:0]);
      end
    end
    return ACC_W'(total);
  endfunction

  localparam logic [5*ACC_W-1:0] SCALE_CONSTANTS = {
    scale_constant(4), scale_constant(3), scale_constant(2), scale_constant(1), scale_constant(0)
  };

  // Valid and tag
  logic valid_s1_q;
  logic valid_s2_q;
  logic valid_s3_q;
  logic valid_s4_q;
  logic [TAG_W-1:0] tag_s1_q;
  logic [TAG_W-1:0] tag_s2_q;
  logic [TAG_W-1:0] tag_s3_q;
  logic [TAG_W-1:0] tag_s4_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s1_q <= 1'b0;
      valid_s2_q <= 1'b0;
      valid_s3_q <= 1'b0;
      valid_s4_q <= 1'b0;
    end else begin
      valid_s1_q <= in_valid;
      valid_s2_q <= valid_s1_q;
      valid_s3_q <= valid_s2_q;
      valid_s4_q <= valid_s3_q;
    end
  end

  always_ff @(posedge clk) begin
    tag_s1_q <= in_tag;
    tag_s2_q <= tag_s1_q;
    tag_s3_q <= tag_s2_q;
    tag_s4_q <= tag_s3_q;
  end

  assign out_valid = valid_s4_q;
  assign out_tag = tag_s4_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [35:0] digits_i;
    logic [35:0] digits_q;
    logic [35:0] digits_q_negated;
    logic [4:1] modulation_s1_q;
    logic [4:1] modulation_s2_q;

    fhtx_constellation_map u_map (
      .grid_word(in_grid[39*lane +: 39]),
      .digits_i(digits_i),
      .digits_q(digits_q),
      .digits_q_negated(digits_q_negated)
    );

    always_ff @(posedge clk) begin
      for (int code = 1; code <= 4; code++) begin
        modulation_s1_q[code] <= (in_grid[39*lane + 32 +: 3] == 3'(code));
      end
      modulation_s2_q <= modulation_s1_q;
    end

    // S_I = sum W_I L_I + W_Q (-L_Q), S_Q = sum W_I L_Q + W_Q L_I
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [SUM_ROWS*ACC_W-1:0] product_rows;
      logic [SUM_ROWS*ACC_W-1:0] tree_s1_q;
      logic [2*ACC_W-1:0] sum_rows;
      logic [2*ACC_W-1:0] sum_s2_q;
      logic [SCALE_ROWS*ACC_W-1:0] scale_rows;
      logic [ACC_W-1:0] constant_row;
      logic [SCALE_CUT_ROWS*ACC_W-1:0] scale_cut_rows;
      logic [SCALE_CUT_ROWS*ACC_W-1:0] scale_s3_q;
      logic [2*ACC_W-1:0] final_rows;
      logic [ACC_W-1:0] total;
      logic round_up;
      logic [PRE_W-1:0] acc_s4_q;

      for (genvar layer = 0; layer < 4; layer++) begin : g_layer
        logic [8:0] digits_w_i;
        logic [8:0] digits_w_q;

        if (part == 0) begin : g_in_phase
          assign digits_w_i = digits_i[9*layer +: 9];
          assign digits_w_q = digits_q_negated[9*layer +: 9];
        end else begin : g_quadrature
          assign digits_w_i = digits_q[9*layer +: 9];
          assign digits_w_q = digits_i[9*layer +: 9];
        end

        fhtx_booth_rows #(.MULTIPLICAND_W(16), .DIGITS(3), .WIDTH(ACC_W)) u_rows_w_i (
          .digits(digits_w_i),
          .multiplicand(in_weight[32*layer +: 16]),
          .rows(product_rows[(2*layer)*PRODUCT_ROWS*ACC_W +: PRODUCT_ROWS*ACC_W])
        );

        fhtx_booth_rows #(.MULTIPLICAND_W(16), .DIGITS(3), .WIDTH(ACC_W)) u_rows_w_q (
          .digits(digits_w_q),
          .multiplicand(in_weight[32*layer+16 +: 16]),
          .rows(product_rows[(2*layer+1)*PRODUCT_ROWS*ACC_W +: PRODUCT_ROWS*ACC_W])
        );
      end

      assign product_rows[8*PRODUCT_ROWS*ACC_W +: ACC_W] = SUM_CONSTANT[ACC_W-1:0];

      // Stage 1: lookup and Booth rows
      always_ff @(posedge clk) begin
        tree_s1_q <= product_rows;
      end

      // Stage 2: the sum
      fhtx_csa_tree #(.ROWS(SUM_ROWS), .WIDTH(ACC_W), .LEVELS(csa_depth(SUM_ROWS))) u_sum_tree (
        .in_rows(tree_s1_q),
        .out_rows(sum_rows)
      );

      always_ff @(posedge clk) begin
        sum_s2_q <= sum_rows;
      end

      // Stage 3: u S as signed shifted copies of both rows of S, reduced to six rows
      for (genvar term = 0; term < TERMS; term++) begin : g_term
        for (genvar row = 0; row < 2; row++) begin : g_row
          logic [ACC_W-1:0] source;
          logic [4:1][ACC_W-1:0] choice;

          assign source = sum_s2_q[row*ACC_W +: ACC_W];

          for (genvar code = 1; code <= 4; code++) begin : g_code
            localparam logic [5:0] TERM = step_term(code, term);
            if (TERM[5] && TERM[4]) begin : g_negative
              assign choice[code] = {ACC_W{modulation_s2_q[code]}} & (~source << TERM[3:0]);
            end else if (TERM[5]) begin : g_positive
              assign choice[code] = {ACC_W{modulation_s2_q[code]}} & (source << TERM[3:0]);
            end else begin : g_unused
              assign choice[code] = '0;
            end
          end

          assign scale_rows[(2*term+row)*ACC_W +: ACC_W] = choice[1] | choice[2] | choice[3] | choice[4];
        end
      end

      always_comb begin
        constant_row = SCALE_CONSTANTS[0 +: ACC_W];
        for (int code = 1; code <= 4; code++) begin
          if (modulation_s2_q[code]) begin
            constant_row = SCALE_CONSTANTS[code*ACC_W +: ACC_W];
          end
        end
      end

      assign scale_rows[2*TERMS*ACC_W +: ACC_W] = constant_row;

      fhtx_csa_tree #(.ROWS(SCALE_ROWS), .WIDTH(ACC_W), .LEVELS(SCALE_LEVELS)) u_scale_first (
        .in_rows(scale_rows),
        .out_rows(scale_cut_rows)
      );

      always_ff @(posedge clk) begin
        scale_s3_q <= scale_cut_rows;
      end

      // Stage 4: last three levels, the add and the round-up bit. The dropped
      // bits are a tie exactly when the two rows are complements there.
      fhtx_csa_tree #(.ROWS(SCALE_CUT_ROWS), .WIDTH(ACC_W), .LEVELS(csa_depth(SCALE_CUT_ROWS))) u_scale_second (
        .in_rows(scale_s3_q),
        .out_rows(final_rows)
      );

      assign total = final_rows[0 +: ACC_W] + final_rows[ACC_W +: ACC_W];
      assign round_up = ~total[ACC_W-1] & (&(final_rows[0 +: DROP_W] ^ final_rows[ACC_W +: DROP_W]));

      always_ff @(posedge clk) begin
        acc_s4_q <= {round_up, total[ACC_W-1:DROP_W]};
      end

      assign out_p[(2*lane+part)*PRE_W +: PRE_W] = acc_s4_q;
    end
  end

endmodule
