// Mutant 17 beyond the grid store: a grid word that the precoder takes as invalid is made
// unknown (X), and the xprop pass of m17_unknowns.tcl tracks it. The precoder with both
// lanes, the residue filter, the compressor and the sequencer are checked one by one, each
// with the inputs that the unit before it guarantees, where data may be unknown only while
// its valid flag is low. All of them run on one clock here, though the precoder, the lanes
// and the compressor have gated clocks in the design, since each is judged at its own edges
// against its own inputs alone.
module m17_datapath
  import fhtx_pkg::*;
(
  input logic clk,
  input logic rst,

  // Precoder and lanes
  input logic grid_valid,
  input logic [77:0] grid_word,
  input logic [127:0] weight,
  input logic [14:0] threshold,
  input logic [TAG_W-1:0] grid_tag,
  input logic [31:0] corr,

  // Residue filter
  input logic residue_valid,
  input logic [67:0] residue,
  input logic residue_first,
  input logic residue_last,
  input logic [47:0] residue_tag,

  // Compressor
  input logic y_valid,
  input logic [63:0] y,
  input logic y_first,
  input logic [63:0] header,
  input logic commit_valid,
  input logic commit,
  input logic fifo_ready,

  // Sequencer
  input logic sym_strobe,
  input logic grid_done,
  input logic grid_done_bank,
  input logic grid_new_slot,
  input logic malformed,
  input logic [2:0] staged_pass_limit,
  input logic [59:0] staged_threshold,
  input logic [79:0] staged_allowance,
  input logic [31:0] staged_mu,
  input logic peak_valid,
  input logic peak,
  input logic [TAG_W-1:0] peak_tag,
  input logic symbol_done,
  input logic entry_valid,
  input logic decision_valid,
  input logic writeback_idle,
  input logic [5:0] fifo_count
);

  // Judged from the first reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  always_comb begin
    if (!reset_seen) assume (rst);
  end

  // Precoder and lanes, with the tag as the top builds it
  logic [77:0] grid;
  logic [TAG_W+14:0] precoder_tag;
  logic precoder_valid;
  logic [83:0] precoder_p;
  logic [TAG_W+14:0] precoder_out_tag;

  // The precoder drops a word taken during reset, and the grid check judges none there
  assign grid = (grid_valid && !rst) ? grid_word : 'x;

  always_comb begin
    precoder_tag = {threshold, grid_tag};
    precoder_tag[TAG_CODE +: 3] = grid[34:32];
  end

  fhtx_precoder #(
    .LANES(2),
    .TAG_W(TAG_W + 15)
  ) u_precoder (
    .clk(clk), .rst(rst), .in_valid(grid_valid), .in_grid(grid), .in_weight(weight),
    .in_tag(precoder_tag), .out_valid(precoder_valid), .out_p(precoder_p),
    .out_tag(precoder_out_tag)
  );

  logic [1:0] lane_y_valid;
  logic [31:0] lane_y [2];
  logic [TAG_W-1:0] lane_y_tag [2];
  logic [1:0] lane_peak_valid;
  logic [1:0] lane_peak;
  logic [TAG_W-1:0] lane_peak_tag [2];
  logic [1:0] lane_res_valid;
  logic [33:0] lane_residue [2];
  logic [15:0] lane_res_corr [2];
  logic [TAG_W-1:0] lane_res_tag [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    fhtx_clip_lane #(
      .TAG_W(TAG_W)
    ) u_lane (
      .clk(clk), .rst(rst), .in_valid(precoder_valid), .in_p(precoder_p[42*lane +: 42]),
      .in_corr(corr[16*lane +: 16]), .in_threshold(precoder_out_tag[TAG_W +: 15]),
      .in_tag(precoder_out_tag[TAG_W-1:0]), .y_valid(lane_y_valid[lane]), .y(lane_y[lane]),
      .y_tag(lane_y_tag[lane]), .peak_valid(lane_peak_valid[lane]), .peak(lane_peak[lane]),
      .peak_tag(lane_peak_tag[lane]), .res_valid(lane_res_valid[lane]),
      .res_residue(lane_residue[lane]), .res_corr(lane_res_corr[lane]),
      .res_tag(lane_res_tag[lane])
    );
  end

  // Residue filter
  logic filter_valid;
  logic [83:0] filtered;
  logic [47:0] filter_tag;

`ifdef FILTER_LEFT_KEPT
  fhtx_residue_filter_mfilter_left_kept #(
`else
  fhtx_residue_filter #(
`endif
    .LANES(2),
    .TAG_W(48)
  ) u_filter (
    .clk(clk), .rst(rst), .in_valid(residue_valid),
    .in_residue(residue_valid ? residue : 'x), .in_first(residue_first),
    .in_last(residue_last), .in_tag(residue_valid ? residue_tag : 'x),
    .out_valid(filter_valid), .out_filtered(filtered), .out_tag(filter_tag)
  );

  // Compressor and output FIFO
  logic fifo_valid;
  logic [63:0] fifo_data;
  logic fifo_last;
  logic fifo_commit;
  logic [5:0] compressor_fifo_count;
  logic compressor_symbol_done;

  fhtx_compressor #(
    .LANES(2)
  ) u_compressor (
    .clk(clk), .rst(rst), .in_valid(y_valid), .in_y(y_valid ? y : 'x), .in_first(y_first),
    .in_header(header), .commit_valid(commit_valid), .commit(commit),
    .fifo_valid(fifo_valid), .fifo_ready(fifo_ready), .fifo_data(fifo_data),
    .fifo_last(fifo_last), .fifo_commit(fifo_commit), .fifo_count(compressor_fifo_count),
    .symbol_done(compressor_symbol_done)
  );

  // Sequencer
  logic [1:0] bank_free;
  logic [59:0] active_threshold;
  logic [79:0] active_allowance;
  logic [31:0] active_mu;
  logic symbol_start;
  logic new_slot;
  logic weight_fetch;
  logic [7:0] weight_fetch_address;
  logic weight_fetch_half;
  logic weight_advance;
  logic read;
  logic read_bank;
  logic [10:0] read_address;
  logic [12:0] read_pair;
  logic [TAG_W-1:0] read_tag;
  logic read_pass_end;
  logic pass_start;
  logic [3:0] pass_antennas;
  logic pass_one;
  logic [63:0] sequencer_header;
  logic sequencer_commit_valid;
  logic sequencer_commit;
  logic busy;
  logic [79:0] counters;

  fhtx_sequencer #(
    .LANES(2)
  ) u_sequencer (
    .clk(clk), .rst(rst), .sym_strobe(sym_strobe), .grid_done(grid_done),
    .grid_done_bank(grid_done_bank), .grid_new_slot(grid_new_slot), .bank_free(bank_free),
    .malformed(malformed), .staged_pass_limit(staged_pass_limit),
    .staged_threshold(staged_threshold), .staged_allowance(staged_allowance),
    .staged_mu(staged_mu), .threshold(active_threshold), .allowance(active_allowance),
    .mu(active_mu), .symbol_start(symbol_start), .new_slot(new_slot),
    .weight_fetch(weight_fetch), .weight_fetch_address(weight_fetch_address),
    .weight_fetch_half(weight_fetch_half), .weight_advance(weight_advance), .read(read),
    .read_bank(read_bank), .read_address(read_address), .read_pair(read_pair),
    .read_tag(read_tag), .read_pass_end(read_pass_end), .pass_start(pass_start),
    .pass_antennas(pass_antennas), .pass_one(pass_one), .header(sequencer_header),
    .peak_valid(peak_valid), .peak(peak_valid ? peak : 'x),
    .peak_tag(peak_valid ? peak_tag : 'x), .commit_valid(sequencer_commit_valid),
    .commit(sequencer_commit), .symbol_done(symbol_done), .entry_valid(entry_valid),
    .decision_valid(decision_valid), .writeback_idle(writeback_idle),
    .fifo_count(fifo_count), .busy(busy), .counters(counters)
  );

  // Outputs of each unit, known wherever the next unit reads them
  logic [131:0] lane_y_out;
  logic [109:0] lane_residue_out;
  logic [9:0] lane_peak_out;
  logic [132:0] filter_out;
  logic [5:0] lane_flags;
  logic [73:0] compressor_out;
  logic [423:0] sequencer_out;

  assign lane_y_out = {lane_y[1], lane_y[0], lane_y_tag[0]};
  assign lane_residue_out = {lane_residue[1], lane_residue[0], lane_res_corr[1], lane_res_corr[0],
                            lane_res_tag[0]};
  assign lane_peak_out = {lane_peak[1], lane_peak[0], lane_peak_tag[0]};
  assign lane_flags = {lane_y_valid[0], lane_res_valid[0], lane_peak_valid[0], lane_y_tag[0][TAG_FIRST],
                       lane_res_tag[0][TAG_FIRST], lane_res_tag[0][TAG_LAST]};
  assign filter_out = {filter_valid, filtered, filter_tag};
  assign compressor_out = {fifo_valid, fifo_data, fifo_last, fifo_commit, compressor_fifo_count,
                           compressor_symbol_done};
  assign sequencer_out = {bank_free, active_threshold, active_allowance, active_mu, symbol_start,
                          new_slot, weight_fetch, weight_fetch_address, weight_fetch_half,
                          weight_advance, read, read_bank, read_address, read_pair, read_tag,
                          read_pass_end, pass_start, pass_antennas, pass_one, sequencer_header,
                          sequencer_commit_valid, sequencer_commit, busy, counters};

  always_comb begin
    if (reset_seen) begin
      assert ((^lane_flags) !== 1'bx);
      assert (!lane_y_valid[0] || (^lane_y_out) !== 1'bx);
      assert (!lane_res_valid[0] || (^lane_residue_out) !== 1'bx);
      assert (!lane_peak_valid[0] || (^lane_peak_out) !== 1'bx);
      assert ((^filter_out) !== 1'bx);
      assert ((^compressor_out) !== 1'bx);
      assert ((^sequencer_out) !== 1'bx);
    end
  end

`ifndef FILTER_LEFT_KEPT
  // Invariants for the induction, each proved with the rest. A stage register may hold an
  // unknown only while its valid flag is low, and no other register ever does. The bad
  // input is judged on the outputs alone.
  logic [3:0] precoder_valid_flags;
  logic [12:0] lane_valid_flags [2];

  assign precoder_valid_flags = {u_precoder.valid_s4_q, u_precoder.valid_s3_q, u_precoder.valid_s2_q,
                                 u_precoder.valid_s1_q};

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_state
    assign lane_valid_flags[lane] = {g_lane[lane].u_lane.valid_s13_q, g_lane[lane].u_lane.valid_s12_q,
                                     g_lane[lane].u_lane.valid_s11_q, g_lane[lane].u_lane.valid_s10_q,
                                     g_lane[lane].u_lane.valid_s9_q, g_lane[lane].u_lane.valid_s8_q,
                                     g_lane[lane].u_lane.valid_s7_q, g_lane[lane].u_lane.valid_s6_q,
                                     g_lane[lane].u_lane.valid_s5_q, g_lane[lane].u_lane.valid_s4_q,
                                     g_lane[lane].u_lane.valid_s3_q, g_lane[lane].u_lane.valid_s2_q,
                                     g_lane[lane].u_lane.valid_s1_q};

    // Both lanes judged by lane 0's flags, as the units after them are
    always_comb begin
      if (reset_seen) begin
        assert ((^lane_valid_flags[lane]) !== 1'bx);
        assert (!lane_valid_flags[0][0] || (^{g_lane[lane].u_lane.tag_s1_q,
            g_lane[lane].u_lane.corr_s1_q, g_lane[lane].u_lane.y_s1_q,
            g_lane[lane].u_lane.threshold_s1_q, g_lane[lane].u_lane.threshold_rows_s1_q}) !== 1'bx);
        assert (!lane_valid_flags[0][1] || (^{g_lane[lane].u_lane.tag_s2_q,
            g_lane[lane].u_lane.corr_s2_q, g_lane[lane].u_lane.y_s2_q,
            g_lane[lane].u_lane.threshold_s2_q, g_lane[lane].u_lane.square_s2_q,
            g_lane[lane].u_lane.threshold_square_s2_q}) !== 1'bx);
        assert (!lane_valid_flags[0][2] || (^{g_lane[lane].u_lane.tag_s3_q,
            g_lane[lane].u_lane.corr_s3_q, g_lane[lane].u_lane.y_s3_q,
            g_lane[lane].u_lane.threshold_s3_q, g_lane[lane].u_lane.threshold_square_s3_q,
            g_lane[lane].u_lane.magnitude_s3_q}) !== 1'bx);
        assert (!lane_valid_flags[0][3] || (^{g_lane[lane].u_lane.tag_s4_q,
            g_lane[lane].u_lane.corr_s4_q, g_lane[lane].u_lane.y_s4_q,
            g_lane[lane].u_lane.threshold_s4_q, g_lane[lane].u_lane.peak_s4_q,
            g_lane[lane].u_lane.shift_s4_q, g_lane[lane].u_lane.mantissa_s4_q}) !== 1'bx);
        assert (!lane_valid_flags[0][4] || (^{g_lane[lane].u_lane.tag_s5_q,
            g_lane[lane].u_lane.corr_s5_q, g_lane[lane].u_lane.y_s5_q,
            g_lane[lane].u_lane.threshold_s5_q, g_lane[lane].u_lane.peak_s5_q,
            g_lane[lane].u_lane.shift_s5_q, g_lane[lane].u_lane.seed_negated_s5_q,
            g_lane[lane].u_lane.seed_row_s5_q, g_lane[lane].u_lane.scale_s5_q}) !== 1'bx);
        assert (!lane_valid_flags[0][5] || (^{g_lane[lane].u_lane.tag_s6_q,
            g_lane[lane].u_lane.corr_s6_q, g_lane[lane].u_lane.y_s6_q,
            g_lane[lane].u_lane.threshold_s6_q, g_lane[lane].u_lane.peak_s6_q,
            g_lane[lane].u_lane.shift_s6_q, g_lane[lane].u_lane.seed_negated_s6_q,
            g_lane[lane].u_lane.seed_row_s6_q, g_lane[lane].u_lane.scaled_s6_q}) !== 1'bx);
        assert (!lane_valid_flags[0][6] || (^{g_lane[lane].u_lane.tag_s7_q,
            g_lane[lane].u_lane.corr_s7_q, g_lane[lane].u_lane.y_s7_q,
            g_lane[lane].u_lane.threshold_s7_q, g_lane[lane].u_lane.peak_s7_q,
            g_lane[lane].u_lane.shift_s7_q, g_lane[lane].u_lane.newton_s7_q}) !== 1'bx);
        assert (!lane_valid_flags[0][7] || (^{g_lane[lane].u_lane.tag_s8_q,
            g_lane[lane].u_lane.corr_s8_q, g_lane[lane].u_lane.y_s8_q,
            g_lane[lane].u_lane.threshold_s8_q, g_lane[lane].u_lane.peak_s8_q,
            g_lane[lane].u_lane.shift_s8_q, g_lane[lane].u_lane.reciprocal_s8_q}) !== 1'bx);
        assert (!lane_valid_flags[0][8] || (^{g_lane[lane].u_lane.tag_s9_q,
            g_lane[lane].u_lane.corr_s9_q, g_lane[lane].u_lane.y_s9_q,
            g_lane[lane].u_lane.peak_s9_q, g_lane[lane].u_lane.shift_s9_q,
            g_lane[lane].u_lane.gain_s9_q}) !== 1'bx);
        assert (!lane_valid_flags[0][9] || (^{g_lane[lane].u_lane.tag_s10_q,
            g_lane[lane].u_lane.corr_s10_q, g_lane[lane].u_lane.y_s10_q,
            g_lane[lane].u_lane.peak_s10_q, g_lane[lane].u_lane.gain_shift_s10_q,
            g_lane[lane].u_lane.gain_partial_s10_q}) !== 1'bx);
        assert (!lane_valid_flags[0][10] || (^{g_lane[lane].u_lane.tag_s11_q,
            g_lane[lane].u_lane.corr_s11_q, g_lane[lane].u_lane.y_s11_q,
            g_lane[lane].u_lane.gain_digits_s11_q}) !== 1'bx);
        assert (!lane_valid_flags[0][11] || (^{g_lane[lane].u_lane.tag_s12_q,
            g_lane[lane].u_lane.corr_s12_q, g_lane[lane].u_lane.residue_s12_q}) !== 1'bx);
        assert (!lane_valid_flags[0][12] || (^{g_lane[lane].u_lane.tag_s13_q,
            g_lane[lane].u_lane.corr_s13_q, g_lane[lane].u_lane.residue_s13_q}) !== 1'bx);
      end
    end

    // Precoder stages of the lane
    always_comb begin
      if (reset_seen) begin
        assert (!u_precoder.valid_s1_q || (^{u_precoder.g_lane[lane].modulation_s1_q,
            u_precoder.g_lane[lane].g_part[0].tree_s1_q,
            u_precoder.g_lane[lane].g_part[1].tree_s1_q}) !== 1'bx);
        assert (!u_precoder.valid_s2_q || (^{u_precoder.g_lane[lane].modulation_s2_q,
            u_precoder.g_lane[lane].g_part[0].sum_s2_q,
            u_precoder.g_lane[lane].g_part[1].sum_s2_q}) !== 1'bx);
        assert (!u_precoder.valid_s3_q || (^{u_precoder.g_lane[lane].g_part[0].scale_s3_q,
            u_precoder.g_lane[lane].g_part[1].scale_s3_q}) !== 1'bx);
        assert (!u_precoder.valid_s4_q || (^{u_precoder.g_lane[lane].g_part[0].acc_s4_q,
            u_precoder.g_lane[lane].g_part[1].acc_s4_q}) !== 1'bx);
      end
    end
  end

  for (genvar entry = 0; entry < 6; entry++) begin : g_collect_state
    always_comb begin
      if (reset_seen) begin
        assert ((^u_compressor.collect_q[entry]) !== 1'bx);
      end
    end
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_store_state
    always_comb begin
      if (reset_seen) begin
        assert ((^u_compressor.u_fifo.store_q[entry]) !== 1'bx);
      end
    end
  end

  always_comb begin
    if (reset_seen) begin
      // Precoder tags and flags
      assert ((^precoder_valid_flags) !== 1'bx);
      assert (!u_precoder.valid_s1_q || (^u_precoder.tag_s1_q) !== 1'bx);
      assert (!u_precoder.valid_s2_q || (^u_precoder.tag_s2_q) !== 1'bx);
      assert (!u_precoder.valid_s3_q || (^u_precoder.tag_s3_q) !== 1'bx);
      assert (!u_precoder.valid_s4_q || (^u_precoder.tag_s4_q) !== 1'bx);

      // Residue filter
      assert ((^{u_filter.window_valid_q, u_filter.window_first_q, u_filter.drain_q,
                 u_filter.rows_valid_q}) !== 1'bx);
      assert ((^u_filter.window_residue_q[0]) !== 1'bx);
      assert (!u_filter.window_valid_q[1] || (^u_filter.window_residue_q[1]) !== 1'bx);
      assert (!u_filter.window_valid_q[0] || (^u_filter.window_tag_q[0]) !== 1'bx);
      assert (!u_filter.window_valid_q[1] || (^u_filter.window_tag_q[1]) !== 1'bx);
      assert (!u_filter.rows_valid_q || (^{u_filter.rows_q, u_filter.rows_tag_q}) !== 1'bx);

      // Compressor and output FIFO
      assert ((^{u_compressor.magnitude_or_q, u_compressor.pair_count_q, u_compressor.prb_count_q,
                 u_compressor.expect_first_q, u_compressor.prb_done_q, u_compressor.prb_odd_q,
                 u_compressor.prb_final_q, u_compressor.buffer_q, u_compressor.tail_q,
                 u_compressor.beats_left_q, u_compressor.final_q, u_compressor.header_q,
                 u_compressor.header_pending_q}) !== 1'bx);
      assert ((^{u_compressor.u_fifo.write_pointer_q, u_compressor.u_fifo.read_pointer_q,
                 u_compressor.u_fifo.store_count_q, u_compressor.u_fifo.commit_queue_q,
                 u_compressor.u_fifo.commit_write_q, u_compressor.u_fifo.commit_read_q,
                 u_compressor.u_fifo.commit_count_q, u_compressor.u_fifo.head_valid,
                 u_compressor.u_fifo.head_data, u_compressor.u_fifo.head_last,
                 u_compressor.u_fifo.head_commit, u_compressor.u_fifo.count}) !== 1'bx);

      // Sequencer
      assert ((^{u_sequencer.state_q, u_sequencer.complete_q, u_sequencer.new_slot_q,
                 u_sequencer.next_bank_q, u_sequencer.run_bank_q, u_sequencer.running_q,
                 u_sequencer.pass_q, u_sequencer.committed_q, u_sequencer.symbol_number_q,
                 u_sequencer.pass_limit_q, u_sequencer.threshold_q, u_sequencer.allowance_q,
                 u_sequencer.mu_q, u_sequencer.read_pass_q, u_sequencer.mask_q,
                 u_sequencer.antenna_count_q, u_sequencer.done_count_q, u_sequencer.commit_count_q,
                 u_sequencer.pass_handled_q, u_sequencer.wait_q, u_sequencer.antenna_q,
                 u_sequencer.pair_q, u_sequencer.prb_pair_q, u_sequencer.group_pair_q,
                 u_sequencer.group_q, u_sequencer.q_q, u_sequencer.phase_q, u_sequencer.slot_read_q,
                 u_sequencer.paused_q, u_sequencer.read_q, u_sequencer.read_address_q,
                 u_sequencer.read_pair_q, u_sequencer.read_tag_q, u_sequencer.read_pass_end_q,
                 u_sequencer.weight_fetch_q, u_sequencer.weight_fetch_address_q,
                 u_sequencer.weight_fetch_half_q, u_sequencer.weight_advance_q,
                 u_sequencer.pass_start_q, u_sequencer.header_q, u_sequencer.peak_flag_q,
                 u_sequencer.commit_valid_q, u_sequencer.commit_q, u_sequencer.symbols_q,
                 u_sequencer.drops_q, u_sequencer.late_grid_q, u_sequencer.overrun_q,
                 u_sequencer.malformed_q, u_sequencer.strobe_held_q, u_sequencer.pairs_in_flight_q,
                 u_sequencer.prbs_in_flight_q, u_sequencer.drain_cycles_q}) !== 1'bx);
    end
  end
`endif

endmodule
