// Five-tap residue filter (1, 4, 6, 4, 1) across the subcarriers of one antenna.
// The window of pairs advances on every input pair, and after an
// antenna-symbol's last pair also on empty steps until that pair has passed the
// center. Each advance reduces the taps of the center pair to two carry-save
// rows, with empty slots and slots of another antenna-symbol taken as zero, and
// the rows are added into the output register in the next cycle. At two lanes
// pair j comes out two cycles after pair j + 1 arrives and the last pair three
// cycles after it arrives, so a pause only delays the output.
module fhtx_residue_filter
  import fhtx_pkg::RESIDUE_W, fhtx_pkg::FILTERED_W, fhtx_pkg::csa_sum, fhtx_pkg::csa_carry;
#(
  parameter int LANES = 2,
  parameter int TAG_W = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  in_valid,
  input  logic [LANES*34-1:0]   in_residue,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic [TAG_W-1:0]      in_tag,
  output logic                  out_valid,
  output logic [LANES*42-1:0]   out_filtered,
  output logic [TAG_W-1:0]      out_tag
);

  // Window of pairs, input slot last
  localparam int AHEAD = (2 + LANES - 1) / LANES;
  localparam int SLOTS = 2 * AHEAD + 1;
  localparam int SUBCARRIERS = SLOTS * LANES;
  localparam int PAIR_W = LANES * 2 * RESIDUE_W;

  logic [SLOTS-2:0] window_valid_q;
  logic [SLOTS-2:0] window_first_q;
  logic [PAIR_W-1:0] window_residue_q [SLOTS-1];
  logic [TAG_W-1:0] window_tag_q [SLOTS-1];
  logic [1:0] drain_q;

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_first;
  logic [SLOTS-1:0] slot_used;
  logic [AHEAD-1:0] keep_left;
  logic [PAIR_W-1:0] slot_residue [SLOTS];
  logic [TAG_W-1:0] slot_tag [SLOTS];
  logic [RESIDUE_W-1:0] residue_i [SUBCARRIERS];
  logic [RESIDUE_W-1:0] residue_q [SUBCARRIERS];
  logic [2*LANES*42-1:0] rows;
  logic advance;

  // Taps in carry-save form, sum row low
  function automatic logic [2*FILTERED_W-1:0] tap_rows(
    input logic [RESIDUE_W-1:0] r0,
    input logic [RESIDUE_W-1:0] r1,
    input logic [RESIDUE_W-1:0] r2,
    input logic [RESIDUE_W-1:0] r3,
    input logic [RESIDUE_W-1:0] r4
  );
    logic [31:0] w0;
    logic [31:0] w1;
    logic [31:0] w2;
    logic [31:0] w3;
    logic [31:0] w4;
    logic [31:0] s1 [2];
    logic [31:0] c1 [2];
    logic [31:0] s2;
    logic [31:0] c2;
    w0 = {{(32 - RESIDUE_W){r0[RESIDUE_W-1]}}, r0};
    w1 = {{(32 - RESIDUE_W){r1[RESIDUE_W-1]}}, r1};
    w2 = {{(32 - RESIDUE_W){r2[RESIDUE_W-1]}}, r2};
    w3 = {{(32 - RESIDUE_W){r3[RESIDUE_W-1]}}, r3};
    w4 = {{(32 - RESIDUE_W){r4[RESIDUE_W-1]}}, r4};
    s1[0] = csa_sum(w0, w1 << 2, w2 << 2);
    c1[0] = csa_carry(w0, w1 << 2, w2 << 2);
    s1[1] = csa_sum(w2 << 1, w3 << 2, w4);
    c1[1] = csa_carry(w2 << 1, w3 << 2, w4);
    s2 = csa_sum(s1[0], c1[0], s1[1]);
    c2 = csa_carry(s1[0], c1[0], s1[1]);
    return {FILTERED_W'(csa_carry(s2, c2, c1[1])), FILTERED_W'(csa_sum(s2, c2, c1[1]))};
  endfunction

  // Window slots, input last
  always_comb begin
    for (int p = 0; p < SLOTS - 1; p++) begin
      slot_valid[p] = window_valid_q[p];
      slot_first[p] = window_first_q[p];
      slot_residue[p] = window_residue_q[p];
      slot_tag[p] = window_tag_q[p];
    end
    slot_valid[SLOTS-1] = in_valid;
    slot_first[SLOTS-1] = in_valid && in_first;
    slot_residue[SLOTS-1] = in_residue;
    slot_tag[SLOTS-1] = in_tag;
  end

  // Slots left of the center were zeroed as they moved, which keeps the masks
  // off the adder inputs from registers. Slots on the right are masked once an
  // antenna-symbol starts between them and the center.
  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      slot_used[p] = (p <= AHEAD) || slot_valid[p];
      for (int q = AHEAD + 1; q <= p; q++) begin
        if (slot_first[q]) begin
          slot_used[p] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        residue_i[p*LANES+lane] = slot_used[p] ? slot_residue[p][2*RESIDUE_W*lane +: RESIDUE_W] : '0;
        residue_q[p*LANES+lane] = slot_used[p] ? slot_residue[p][2*RESIDUE_W*lane+RESIDUE_W +: RESIDUE_W] : '0;
      end
    end
  end

  // A slot moving left of the center keeps its value only if it is valid and
  // no antenna-symbol starts between it and the new center
  always_comb begin
    for (int p = 0; p < AHEAD; p++) begin
      keep_left[p] = slot_valid[p+1];
      for (int q = p + 2; q <= AHEAD + 1; q++) begin
        if (slot_first[q]) begin
          keep_left[p] = 1'b0;
        end
      end
    end
  end

  // Taps
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rows[84*lane +: 2*FILTERED_W] = tap_rows(
        residue_i[AHEAD*LANES+lane-2],
        residue_i[AHEAD*LANES+lane-1],
        residue_i[AHEAD*LANES+lane],
        residue_i[AHEAD*LANES+lane+1],
        residue_i[AHEAD*LANES+lane+2]);
      rows[84*lane+2*FILTERED_W +: 2*FILTERED_W] = tap_rows(
        residue_q[AHEAD*LANES+lane-2],
        residue_q[AHEAD*LANES+lane-1],
        residue_q[AHEAD*LANES+lane],
        residue_q[AHEAD*LANES+lane+1],
        residue_q[AHEAD*LANES+lane+2]);
    end
  end

  assign advance = in_valid || (drain_q != 2'd0);

  // Window shift and drain count
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int p = 0; p < SLOTS - 1; p++) begin
        if (p < AHEAD && !keep_left[p]) begin
          window_residue_q[p] <= '0;
        end else begin
          window_residue_q[p] <= slot_residue[p+1];
        end
        window_tag_q[p] <= slot_tag[p+1];
      end
    end

    if (rst) begin
      window_valid_q <= '0;
      window_first_q <= '0;
      drain_q <= 2'd0;
    end else if (advance) begin
      window_valid_q <= slot_valid[SLOTS-1:1];
      window_first_q <= slot_first[SLOTS-1:1];
      if (in_valid && in_last) begin
        drain_q <= 2'(AHEAD);
      end else if (drain_q != 2'd0) begin
        drain_q <= drain_q - 2'd1;
      end
    end

    if (!rst) begin
      assert (!(in_valid && drain_q == 2'(AHEAD) && !in_first))
        else $error("residue filter: pair after an antenna-symbol's last pair without in_first");
      assert (!(in_valid && in_first && in_last))
        else $error("residue filter: in_first and in_last on one pair");
    end
  end

  // Carry-save register, then the output register
  logic [2*LANES*42-1:0] rows_q;
  logic [TAG_W-1:0] rows_tag_q;
  logic rows_valid_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      rows_q <= rows;
      rows_tag_q <= slot_tag[AHEAD];
    end

    if (rst) begin
      rows_valid_q <= 1'b0;
    end else begin
      rows_valid_q <= advance && slot_valid[AHEAD];
    end
  end

  for (genvar value = 0; value < 2 * LANES; value++) begin : g_add
    always_ff @(posedge clk) begin
      if (rows_valid_q) begin
        out_filtered[FILTERED_W*value +: FILTERED_W] <= rows_q[2*FILTERED_W*value +: FILTERED_W] + rows_q[2*FILTERED_W*value+FILTERED_W +: FILTERED_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rows_valid_q) begin
      out_tag <= rows_tag_q;
    end

    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= rows_valid_q;
    end
  end

endmodule
