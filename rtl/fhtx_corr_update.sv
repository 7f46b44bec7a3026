// Correction update, c_new = sat8(c + raz(mu * f, 18)), and the pair's error sum.
// We add c * 2^18 and the rounding constant as a ninth row of the mu * f
// product, so the top bits of one sum are c + delta. The constant is 2^18 - 1
// for a positive f and zero for a negative one, which turns the floor of the
// shift into rounding away from zero. The four stages end in the carry-save rows,
// the saturated values, their squares and the error sum.
module fhtx_corr_update
  import fhtx_pkg::CORR_W, fhtx_pkg::FILTERED_W, fhtx_pkg::csa_sum, fhtx_pkg::csa_carry;
#(
  parameter int LANES = 2,
  parameter int TAG_W = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  in_valid,
  input  logic [LANES*42-1:0]   in_filtered,
  input  logic [LANES*16-1:0]   in_corr,
  input  logic [7:0]            in_mu,
  input  logic [TAG_W-1:0]      in_tag,
  output logic                  out_valid,
  output logic [LANES*16-1:0]   out_corr_new,
  output logic [17:0]           out_err,
  output logic [TAG_W-1:0]      out_tag
);

  localparam int VALUES = 2 * LANES;
  localparam int ROUND_SHIFT = 18;
  localparam int UNSAT_W = 12;
  localparam int SQUARE_W = 15;

  logic signed [FILTERED_W-1:0] filtered [VALUES];
  logic signed [CORR_W-1:0] corr [VALUES];
  logic [63:0] carry_save [VALUES];
  logic [ROUND_SHIFT:0] low [VALUES];

  logic [UNSAT_W-1:0] sum_row_q [VALUES];
  logic [UNSAT_W-1:0] carry_row_q [VALUES];
  logic carry_in_q [VALUES];
  logic [TAG_W-1:0] rows_tag_q;
  logic rows_valid_q;

  logic [UNSAT_W-1:0] unsaturated [VALUES];
  logic [CORR_W-1:0] corr_new [VALUES];

  logic [CORR_W-1:0] corr_new_q [VALUES];
  logic [TAG_W-1:0] corr_new_tag_q;
  logic corr_new_valid_q;

  logic [SQUARE_W-1:0] square [VALUES];

  logic [LANES*16-1:0] square_corr_q;
  logic [SQUARE_W-1:0] square_q [VALUES];
  logic [TAG_W-1:0] square_tag_q;
  logic square_valid_q;

  logic [31:0] err;

  // c * 2^18 + mu * f + rounding in carry-save form, carry row above the sum row
  function automatic logic [63:0] corr_rows(
    input logic signed [FILTERED_W-1:0] f,
    input logic signed [CORR_W-1:0] c,
    input logic [7:0] mu
  );
    logic [31:0] rows [9];
    logic [31:0] f_wide;
    logic [31:0] s1 [3];
    logic [31:0] c1 [3];
    logic [31:0] s2 [2];
    logic [31:0] c2 [2];
    logic [31:0] s3;
    logic [31:0] c3;
    logic [31:0] s4;
    logic [31:0] c4;
    f_wide = {{(32 - FILTERED_W){f[FILTERED_W-1]}}, f};
    for (int b = 0; b < 8; b++) begin
      rows[b] = mu[b] ? (f_wide << b) : 32'd0;
    end
    rows[8] = {{(32 - CORR_W - ROUND_SHIFT){c[CORR_W-1]}}, c, f[FILTERED_W-1] ? 18'h00000 : 18'h3ffff};
    for (int g = 0; g < 3; g++) begin
      s1[g] = csa_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
      c1[g] = csa_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    s2[0] = csa_sum(s1[0], c1[0], s1[1]);
    c2[0] = csa_carry(s1[0], c1[0], s1[1]);
    s2[1] = csa_sum(c1[1], s1[2], c1[2]);
    c2[1] = csa_carry(c1[1], s1[2], c1[2]);
    s3 = csa_sum(s2[0], c2[0], s2[1]);
    c3 = csa_carry(s2[0], c2[0], s2[1]);
    s4 = csa_sum(s3, c3, c2[1]);
    c4 = csa_carry(s3, c3, c2[1]);
    return {c4, s4};
  endfunction

  function automatic logic [CORR_W-1:0] sat8(input logic [UNSAT_W-1:0] value);
    logic [UNSAT_W-CORR_W:0] top;
    top = value[UNSAT_W-1:CORR_W-1];
    if (top == '0 || top == '1) begin
      return value[CORR_W-1:0];
    end
    return value[UNSAT_W-1] ? 8'h80 : 8'h7f;
  endfunction

  // Square from the one's complement magnitude m, plus 2m + 1 when c is negative
  function automatic logic [SQUARE_W-1:0] square_of(input logic [CORR_W-1:0] c);
    logic [6:0] m;
    logic [31:0] rows [8];
    logic [31:0] s1 [2];
    logic [31:0] c1 [2];
    logic [31:0] s2 [2];
    logic [31:0] c2 [2];
    logic [31:0] s3;
    logic [31:0] c3;
    m = c[6:0] ^ {7{c[7]}};
    for (int b = 0; b < 7; b++) begin
      rows[b] = m[b] ? (32'(m) << b) : 32'd0;
    end
    rows[7] = c[7] ? {24'd0, m, 1'b1} : 32'd0;
    for (int g = 0; g < 2; g++) begin
      s1[g] = csa_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
      c1[g] = csa_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    s2[0] = csa_sum(s1[0], c1[0], s1[1]);
    c2[0] = csa_carry(s1[0], c1[0], s1[1]);
    s2[1] = csa_sum(c1[1], rows[6], rows[7]);
    c2[1] = csa_carry(c1[1], rows[6], rows[7]);
    s3 = csa_sum(s2[0], c2[0], s2[1]);
    c3 = csa_carry(s2[0], c2[0], s2[1]);
    return SQUARE_W'(csa_sum(s3, c3, c2[1]) + csa_carry(s3, c3, c2[1]));
  endfunction

  // Unpack, value 2i is I and 2i + 1 is Q of lane i
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      filtered[2*lane] = in_filtered[42*lane +: FILTERED_W];
      filtered[2*lane+1] = in_filtered[42*lane+FILTERED_W +: FILTERED_W];
      corr[2*lane] = in_corr[16*lane +: CORR_W];
      corr[2*lane+1] = in_corr[16*lane+CORR_W +: CORR_W];
    end
  end

  // Product, correction and rounding rows, with the carry out of the low bits
  always_comb begin
    for (int v = 0; v < VALUES; v++) begin
      carry_save[v] = corr_rows(filtered[v], corr[v], in_mu);
      low[v] = {1'b0, carry_save[v][ROUND_SHIFT-1:0]} + {1'b0, carry_save[v][32 +: ROUND_SHIFT]};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int v = 0; v < VALUES; v++) begin
        sum_row_q[v] <= carry_save[v][ROUND_SHIFT +: UNSAT_W];
        carry_row_q[v] <= carry_save[v][32+ROUND_SHIFT +: UNSAT_W];
        carry_in_q[v] <= low[v][ROUND_SHIFT];
      end
      rows_tag_q <= in_tag;
    end
    if (rst) begin
      rows_valid_q <= 1'b0;
    end else begin
      rows_valid_q <= in_valid;
    end
  end

  // Add and saturate
  always_comb begin
    for (int v = 0; v < VALUES; v++) begin
      unsaturated[v] = sum_row_q[v] + carry_row_q[v] + UNSAT_W'(carry_in_q[v]);
      corr_new[v] = sat8(unsaturated[v]);
    end
  end

  always_ff @(posedge clk) begin
    if (rows_valid_q) begin
      for (int v = 0; v < VALUES; v++) begin
        corr_new_q[v] <= corr_new[v];
      end
      corr_new_tag_q <= rows_tag_q;
    end
    if (rst) begin
      corr_new_valid_q <= 1'b0;
    end else begin
      corr_new_valid_q <= rows_valid_q;
    end
  end

  // Squares
  always_comb begin
    for (int v = 0; v < VALUES; v++) begin
      square[v] = square_of(corr_new_q[v]);
    end
  end

  always_ff @(posedge clk) begin
    if (corr_new_valid_q) begin
      for (int lane = 0; lane < LANES; lane++) begin
        square_corr_q[16*lane +: CORR_W] <= corr_new_q[2*lane];
        square_corr_q[16*lane+CORR_W +: CORR_W] <= corr_new_q[2*lane+1];
      end
      for (int v = 0; v < VALUES; v++) begin
        square_q[v] <= square[v];
      end
      square_tag_q <= corr_new_tag_q;
    end
    if (rst) begin
      square_valid_q <= 1'b0;
    end else begin
      square_valid_q <= corr_new_valid_q;
    end
  end

  // Error sum of the pair
  always_comb begin
    err = '0;
    for (int v = 0; v < VALUES; v++) begin
      err = err + 32'(square_q[v]);
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid_q) begin
      out_corr_new <= square_corr_q;
      out_err <= err[17:0];
      out_tag <= square_tag_q;
    end
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= square_valid_q;
    end
  end

endmodule
