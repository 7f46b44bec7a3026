// Block floating point compressor with the output FIFO.
// We collect a PRB by counting valid pairs from in_first, then find the exponent
// and cut the 9-bit mantissas in the cycle after its last pair. The 28-byte record
// goes into a 256-bit beat buffer, behind the last 4 bytes of the PRB before it
// when it is odd, and leaves as 3 or 4 beats, with the header beat slotted in
// whenever no record is being sent. A PRB's first beat reaches the FIFO head
// COMPRESSOR_LATENCY cycles after its first pair when the FIFO is empty.
module fhtx_compressor
  import fhtx_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  in_valid,
  input  logic [LANES*32-1:0]   in_y,
  input  logic                  in_first,
  input  logic [63:0]           in_header,
  input  logic                  commit_valid,
  input  logic                  commit,
  output logic                  fifo_valid,
  input  logic                  fifo_ready,
  output logic [63:0]           fifo_data,
  output logic                  fifo_last,
  output logic                  fifo_commit,
  output logic [5:0]            fifo_count,
  output logic                  symbol_done
);

  localparam int PAIRS_PER_PRB = 12 / LANES;
  localparam int PAIR_COUNT_W = $clog2(PAIRS_PER_PRB);
  localparam int PAIR_W = LANES * 32;
  localparam int RECORD_W = 28 * 8;
  localparam int BUFFER_W = 4 * 64;

  // Collection
  logic [PAIR_W-1:0] collect_q [PAIRS_PER_PRB];
  logic [6:0] magnitude_or_q;
  logic [PAIR_COUNT_W-1:0] pair_count_q;
  logic [8:0] prb_count_q;
  logic prb_done_q;
  logic prb_odd_q;
  logic prb_final_q;

  logic [PAIR_COUNT_W-1:0] pair_index;
  logic [8:0] prb_index;
  logic prb_complete;
  logic [6:0] magnitude_or;

  // Record
  logic [7:0] exponent_select;
  logic [2:0] exponent;
  logic [RECORD_W-1:0] record;

  // Beat buffer
  logic [BUFFER_W-1:0] buffer_q;
  logic [31:0] tail_q;
  logic [2:0] beats_left_q;
  logic final_q;
  logic [63:0] header_q;
  logic header_pending_q;

  logic emit_record;
  logic emit_header;
  logic push_valid;
  logic [63:0] push_data;
  logic push_last;

  // OR of the one's complement magnitudes (bits 14:8) of a pair
  function automatic logic [6:0] pair_magnitude(input logic [PAIR_W-1:0] pair);
    logic [6:0] result;
    result = '0;
    for (int v = 0; v < 2 * LANES; v++) begin
      result = result | (pair[16*v+8 +: 7] ^ {7{pair[16*v+15]}});
    end
    return result;
  endfunction

  function automatic logic [8:0] mantissa(input logic [15:0] value, input logic [7:0] select);
    logic [8:0] result;
    result = '0;
    for (int e = 0; e < 8; e++) begin
      if (select[e]) begin
        result = result | value[e +: 9];
      end
    end
    return result;
  endfunction

  assign pair_index = in_first ? '0 : pair_count_q;
  assign prb_index = in_first ? 9'd0 : prb_count_q;
  assign prb_complete = (pair_index == PAIR_COUNT_W'(PAIRS_PER_PRB - 1));
  assign magnitude_or = ((pair_index == '0) ? 7'd0 : magnitude_or_q) | pair_magnitude(in_y);

  // Collect pairs and count PRBs
  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int p = 0; p < PAIRS_PER_PRB - 1; p++) begin
        collect_q[p] <= collect_q[p+1];
      end
      collect_q[PAIRS_PER_PRB-1] <= in_y;
      magnitude_or_q <= magnitude_or;
      prb_odd_q <= prb_index[0];
      prb_final_q <= (prb_index == 9'(NUM_PRBS - 1));
    end

    if (rst) begin
      pair_count_q <= '0;
      prb_count_q <= 9'd0;
      prb_done_q <= 1'b0;
    end else begin
      prb_done_q <= in_valid && prb_complete;
      if (in_valid) begin
        if (prb_complete) begin
          pair_count_q <= '0;
          prb_count_q <= (prb_index == 9'(NUM_PRBS - 1)) ? 9'd0 : prb_index + 9'd1;
        end else begin
          pair_count_q <= pair_index + 1'b1;
        end
      end
    end
  end

  // Exponent from the running OR of the magnitudes, which has the same leading
  // one as their maximum
  always_comb begin
    exponent_select = 8'd1;
    exponent = 3'd0;
    for (int e = 1; e < 8; e++) begin
      if (magnitude_or_q[e-1]) begin
        exponent_select = 8'd1 << e;
        exponent = 3'(e);
      end
    end
  end

  // Record, exponent byte first, then I and Q of each subcarrier MSB first
  always_comb begin
    record[RECORD_W-1 -: 8] = {5'd0, exponent};
    for (int s = 0; s < 12; s++) begin
      record[RECORD_W-9-18*s -: 9] = mantissa(collect_q[s/LANES][32*(s%LANES) +: 16], exponent_select);
      record[RECORD_W-18-18*s -: 9] = mantissa(collect_q[s/LANES][32*(s%LANES)+16 +: 16], exponent_select);
    end
  end

  // Beat buffer and header. The header turns pending in the cycle after
  // in_first, when the last record of the previous antenna-symbol is already in
  // the buffer and PRB 0 is still five pairs away, so it always lands between
  // the two.
  assign emit_record = (beats_left_q != 3'd0);
  assign emit_header = !emit_record && header_pending_q;
  assign push_valid = emit_record || emit_header;
  assign push_data = emit_record ? buffer_q[BUFFER_W-1 -: 64] : header_q;
  assign push_last = emit_record && (beats_left_q == 3'd1) && final_q;
  assign symbol_done = push_valid && push_last;

  always_ff @(posedge clk) begin
    if (prb_done_q) begin
      buffer_q <= prb_odd_q ? {tail_q, record} : {record, 32'd0};
      final_q <= prb_final_q;
      if (!prb_odd_q) begin
        tail_q <= record[31:0];
      end
    end else if (emit_record) begin
      buffer_q <= buffer_q << 64;
    end

    if (in_valid && in_first) begin
      header_q <= in_header;
    end

    if (rst) begin
      beats_left_q <= 3'd0;
      header_pending_q <= 1'b0;
    end else begin
      if (prb_done_q) begin
        beats_left_q <= (prb_odd_q || prb_final_q) ? 3'd4 : 3'd3;
      end else if (emit_record) begin
        beats_left_q <= beats_left_q - 3'd1;
      end
      if (in_valid && in_first) begin
        header_pending_q <= 1'b1;
      end else if (emit_header) begin
        header_pending_q <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // Framing checks. expect_first_q is for these checks alone.
  logic expect_first_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_first_q <= 1'b1;
    end else if (in_valid) begin
      expect_first_q <= prb_complete && (prb_index == 9'(NUM_PRBS - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(in_valid && (in_first != expect_first_q)))
        else $error("compressor: in_first out of place");
      assert (!(prb_done_q && emit_record))
        else $error("compressor: record ready before the previous one has left");
    end
  end
`endif

  fhtx_out_fifo u_fifo (
    .clk          (clk),
    .rst          (rst),
    .push_valid   (push_valid),
    .push_data    (push_data),
    .push_last    (push_last),
    .commit_valid (commit_valid),
    .commit       (commit),
    .head_valid   (fifo_valid),
    .head_ready   (fifo_ready),
    .head_data    (fifo_data),
    .head_last    (fifo_last),
    .head_commit  (fifo_commit),
    .count        (fifo_count)
  );

endmodule
