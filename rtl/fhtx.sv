// fhtx engine: precoding, iterative peak clipping and block floating point compression
// of one carrier. The sequencer reads the grid one pair a cycle, the precoder and the
// clip lanes form y for the compressor, and the clip path filters the residue into new
// corrections, which the EVM checker accepts or freezes per PRB before they are written
// back. Every north and south port is registered beside its pin.
module fhtx
  import fhtx_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [63:0] sym_data,
  input  logic        sym_last,
  input  logic        sym_strobe,
  output logic        fh_valid,
  input  logic        fh_ready,
  output logic [63:0] fh_data,
  output logic        fh_last,
  output logic        fh_commit,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Only two lanes are built. One lane needs a sequencer that reads single
  // subcarriers, and three need the interleaved memory maps.
  if (LANES == 1) begin : g_one_lane
    $fatal(1, "LANES = 1 needs a sequencer that reads one subcarrier a cycle, which is not built");
  end else if (LANES == 3) begin : g_three_lanes
    $fatal(1, "LANES = 3 needs the interleaved grid and correction memory maps, which are not built");
  end else if (LANES != 2) begin : g_lanes_range
    $fatal(1, "LANES must be 1, 2 or 3");
  end

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // Main reset
  // port_rst closes sym_ready and fh_valid a cycle before rst reaches the logic behind
  // them, and both are released at the same edge. The clock gates open on port_rst,
  // since rst has a tree of thousands of loads and the gates are clocked early.
  logic port_rst;
  logic rst;

  fhtx_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_async(rst_n),
    .scan_mode(scan_mode),
    .port_rst(port_rst),
    .rst(rst)
  );

  // North port registers
  logic sym_valid_q;
  logic [63:0] sym_data_q;
  logic sym_last_q;
  logic sym_strobe_q;
  logic sym_ready_q;
  logic sym_ready_shown_q;
  logic loader_ready;
  logic beat_valid;

  always_ff @(posedge clk) begin
    sym_valid_q <= sym_valid;
    sym_data_q <= sym_data;
    sym_last_q <= sym_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sym_strobe_q <= 1'b0;
    end else begin
      sym_strobe_q <= sym_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      sym_ready_q <= 1'b0;
      sym_ready_shown_q <= 1'b0;
    end else begin
      sym_ready_q <= loader_ready;
      sym_ready_shown_q <= sym_ready_q;
    end
  end

  assign sym_ready = sym_ready_q;
  assign beat_valid = sym_valid_q & sym_ready_shown_q;

  // Loader
  logic loader_clk;
  logic loader_busy;
  logic [1:0] bank_free;
  logic grid_write;
  logic grid_write_bank;
  logic [10:0] grid_write_address;
  logic [70:0] grid_write_data;
  logic grid_done;
  logic grid_done_bank;
  logic grid_new_slot;
  logic weight_write;
  logic [7:0] weight_write_address;
  logic [255:0] weight_write_data;
  logic weight_start;
  logic weight_done;
  logic malformed;

  fhtx_clock_gate u_loader_gate (
    .clk(clk),
    .reset(port_rst),
    .enable(beat_valid | loader_busy),
    .scan_en(scan_en),
    .gated_clk(loader_clk)
  );

  fhtx_loader u_loader (
    .clk(loader_clk),
    .rst(rst),
    .beat_valid(beat_valid),
    .beat_data(sym_data_q),
    .beat_last(sym_last_q),
    .bank_free(bank_free),
    .ready(loader_ready),
    .busy(loader_busy),
    .grid_write(grid_write),
    .grid_write_bank(grid_write_bank),
    .grid_write_address(grid_write_address),
    .grid_write_data(grid_write_data),
    .grid_done(grid_done),
    .grid_done_bank(grid_done_bank),
    .grid_new_slot(grid_new_slot),
    .weight_write(weight_write),
    .weight_write_address(weight_write_address),
    .weight_write_data(weight_write_data),
    .weight_start(weight_start),
    .weight_done(weight_done),
    .malformed(malformed)
  );

  // Register port and crossings
  logic [2:0] pass_limit;
  logic [59:0] threshold;
  logic [79:0] allowance;
  logic [31:0] mu;
  logic config_write;
  logic snapshot_write;
  logic snapshot_busy;
  logic [79:0] host_counters;
  logic [79:0] counters;
  logic host_linked;
  logic engine_linked;
  logic config_host_clear;
  logic config_engine_clear;
  logic snapshot_host_clear;
  logic snapshot_engine_clear;
  logic [2:0] staged_pass_limit;
  logic [59:0] staged_threshold;
  logic [79:0] staged_allowance;
  logic [31:0] staged_mu;

  fhtx_regs #(
    .LANES(LANES)
  ) u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .pass_limit(pass_limit),
    .threshold(threshold),
    .allowance(allowance),
    .mu(mu),
    .config_write(config_write),
    .snapshot_write(snapshot_write),
    .snapshot_busy(snapshot_busy),
    .counters(host_counters)
  );

  fhtx_domain_link u_link (
    .hclk(hclk),
    .hresetn(hresetn),
    .host_toggles_clear(config_host_clear & snapshot_host_clear),
    .host_linked(host_linked),
    .clk(clk),
    .rst(rst),
    .engine_toggles_clear(config_engine_clear & snapshot_engine_clear),
    .engine_linked(engine_linked)
  );

  fhtx_cfg_handoff #(
    .LANES(LANES)
  ) u_cfg_handoff (
    .hclk(hclk),
    .hresetn(hresetn),
    .host_linked(host_linked),
    .config_write(config_write),
    .pass_limit(pass_limit),
    .threshold(threshold),
    .allowance(allowance),
    .mu(mu),
    .host_clear(config_host_clear),
    .clk(clk),
    .rst(rst),
    .engine_linked(engine_linked),
    .engine_clear(config_engine_clear),
    .staged_pass_limit(staged_pass_limit),
    .staged_threshold(staged_threshold),
    .staged_allowance(staged_allowance),
    .staged_mu(staged_mu)
  );

  fhtx_snapshot u_snapshot (
    .hclk(hclk),
    .hresetn(hresetn),
    .host_linked(host_linked),
    .snapshot_write(snapshot_write),
    .busy(snapshot_busy),
    .host_counters(host_counters),
    .host_clear(snapshot_host_clear),
    .clk(clk),
    .rst(rst),
    .engine_linked(engine_linked),
    .counters(counters),
    .engine_clear(snapshot_engine_clear)
  );

  // Sequencer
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
  logic [63:0] header;
  logic peak_valid;
  logic peak;
  logic [TAG_W-1:0] peak_tag;
  logic commit_valid;
  logic commit;
  logic symbol_done;
  logic entry_valid;
  logic decision_valid;
  logic writeback_idle;
  logic [5:0] fifo_count;
  logic pipeline_busy;

  fhtx_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .rst(rst),
    .sym_strobe(sym_strobe_q),
    .grid_done(grid_done),
    .grid_done_bank(grid_done_bank),
    .grid_new_slot(grid_new_slot),
    .bank_free(bank_free),
    .malformed(malformed),
    .staged_pass_limit(staged_pass_limit),
    .staged_threshold(staged_threshold),
    .staged_allowance(staged_allowance),
    .staged_mu(staged_mu),
    .threshold(active_threshold),
    .allowance(active_allowance),
    .mu(active_mu),
    .symbol_start(symbol_start),
    .new_slot(new_slot),
    .weight_fetch(weight_fetch),
    .weight_fetch_address(weight_fetch_address),
    .weight_fetch_half(weight_fetch_half),
    .weight_advance(weight_advance),
    .read(read),
    .read_bank(read_bank),
    .read_address(read_address),
    .read_pair(read_pair),
    .read_tag(read_tag),
    .read_pass_end(read_pass_end),
    .pass_start(pass_start),
    .pass_antennas(pass_antennas),
    .pass_one(pass_one),
    .header(header),
    .peak_valid(peak_valid),
    .peak(peak),
    .peak_tag(peak_tag),
    .commit_valid(commit_valid),
    .commit(commit),
    .symbol_done(symbol_done),
    .entry_valid(entry_valid),
    .decision_valid(decision_valid),
    .writeback_idle(writeback_idle),
    .fifo_count(fifo_count),
    .busy(pipeline_busy),
    .counters(counters)
  );

  // Grid and weight stores
  logic [LANES*39-1:0] grid;
  logic [127:0] weight;

  fhtx_grid_store #(
    .LANES(LANES)
  ) u_grid_store (
    .clk(clk),
    .rst(rst),
    .write(grid_write),
    .write_bank(grid_write_bank),
    .write_address(grid_write_address),
    .write_data(grid_write_data),
    .read(read),
    .read_bank(read_bank),
    .read_address(read_address),
    .grid(grid)
  );

  fhtx_weight_store u_weight_store (
    .clk(clk),
    .rst(rst),
    .write(weight_write),
    .write_address(weight_write_address),
    .write_data(weight_write_data),
    .message_start(weight_start),
    .message_done(weight_done),
    .symbol_start(symbol_start),
    .new_slot(new_slot),
    .fetch(weight_fetch),
    .fetch_address(weight_fetch_address),
    .fetch_half(weight_fetch_half),
    .advance(weight_advance),
    .weight(weight)
  );

  // Read valid and tag in step with the grid words
  logic [GRID_READ_LATENCY-1:0] grid_valid_q;
  logic [TAG_W-1:0] grid_tag_q [GRID_READ_LATENCY];
  logic [TAG_W+14:0] precoder_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      grid_valid_q <= '0;
    end else begin
      grid_valid_q <= {grid_valid_q[GRID_READ_LATENCY-2:0], read};
    end
  end

  always_ff @(posedge clk) begin
    grid_tag_q[0] <= read_tag;
    for (int i = 1; i < GRID_READ_LATENCY; i++) begin
      grid_tag_q[i] <= grid_tag_q[i-1];
    end
  end

  // The precoder carries the antenna's threshold with the pair, so the lanes get it
  // straight from a register.
  always_comb begin
    precoder_tag = {active_threshold[15*grid_tag_q[GRID_READ_LATENCY-1][TAG_ANTENNA +: 2] +: 15],
                    grid_tag_q[GRID_READ_LATENCY-1]};
    precoder_tag[TAG_CODE +: 3] = grid[34:32];
  end

  // Precoder and clip lanes
  logic precoder_clk;
  logic precoder_valid;
  logic [LANES*2*PRE_W-1:0] precoder_p;
  logic [TAG_W+14:0] precoder_out_tag;
  logic [LANES*16-1:0] corr;

  fhtx_clock_gate u_precoder_gate (
    .clk(clk),
    .reset(port_rst),
    .enable(pipeline_busy),
    .scan_en(scan_en),
    .gated_clk(precoder_clk)
  );

  fhtx_precoder #(
    .LANES(LANES),
    .TAG_W(TAG_W + 15)
  ) u_precoder (
    .clk(precoder_clk),
    .rst(rst),
    .in_valid(grid_valid_q[GRID_READ_LATENCY-1]),
    .in_grid(grid),
    .in_weight(weight),
    .in_tag(precoder_tag),
    .out_valid(precoder_valid),
    .out_p(precoder_p),
    .out_tag(precoder_out_tag)
  );

  // Both lanes are instantiated by name. At one lane the second gets zero inputs and
  // drives nothing, so synthesis removes it.
  // Lane 0's valid and tag stages mark the data of both lanes, so lane 1 is built
  // without them (SIDEBAND = 0).
  logic [1:0] lane_clk;
  logic [2*PRE_W-1:0] lane_p [2];
  logic [15:0] lane_corr [2];
  logic [1:0] y_valid;
  logic [31:0] lane_y [2];
  logic [TAG_W-1:0] y_tag [2];
  logic [1:0] lane_peak_valid;
  logic [1:0] lane_peak;
  logic [TAG_W-1:0] lane_peak_tag [2];
  logic [1:0] res_valid;
  logic [33:0] lane_residue [2];
  logic [15:0] lane_res_corr [2];
  logic [TAG_W-1:0] res_tag [2];
  logic [LANES*32-1:0] y;
  logic [LANES*34-1:0] res_residue;
  logic [LANES*16-1:0] res_corr;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_io
    if (lane < LANES) begin : g_used
      assign lane_p[lane] = precoder_p[2*PRE_W*lane +: 2*PRE_W];
      assign lane_corr[lane] = corr[16*lane +: 16];
      assign y[32*lane +: 32] = lane_y[lane];
      assign res_residue[34*lane +: 34] = lane_residue[lane];
      assign res_corr[16*lane +: 16] = lane_res_corr[lane];
    end else begin : g_unused
      assign lane_p[lane] = '0;
      assign lane_corr[lane] = '0;
    end
  end

  fhtx_clock_gate u_lane0_gate (
    .clk(clk),
    .reset(port_rst),
    .enable(pipeline_busy),
    .scan_en(scan_en),
    .gated_clk(lane_clk[0])
  );

  fhtx_clip_lane #(
    .TAG_W(TAG_W)
  ) u_lane0 (
    .clk(lane_clk[0]),
    .rst(rst),
    .in_valid(precoder_valid),
    .in_p(lane_p[0]),
    .in_corr(lane_corr[0]),
    .in_threshold(precoder_out_tag[TAG_W +: 15]),
    .in_tag(precoder_out_tag[TAG_W-1:0]),
    .y_valid(y_valid[0]),
    .y(lane_y[0]),
    .y_tag(y_tag[0]),
    .peak_valid(lane_peak_valid[0]),
    .peak(lane_peak[0]),
    .peak_tag(lane_peak_tag[0]),
    .res_valid(res_valid[0]),
    .res_residue(lane_residue[0]),
    .res_corr(lane_res_corr[0]),
    .res_tag(res_tag[0])
  );

  fhtx_clock_gate u_lane1_gate (
    .clk(clk),
    .reset(port_rst),
    .enable(pipeline_busy),
    .scan_en(scan_en),
    .gated_clk(lane_clk[1])
  );

  fhtx_clip_lane #(
    .TAG_W(TAG_W),
    .SIDEBAND(1'b0)
  ) u_lane1 (
    .clk(lane_clk[1]),
    .rst(rst),
    .in_valid(precoder_valid),
    .in_p(lane_p[1]),
    .in_corr(lane_corr[1]),
    .in_threshold(precoder_out_tag[TAG_W +: 15]),
    .in_tag(precoder_out_tag[TAG_W-1:0]),
    .y_valid(y_valid[1]),
    .y(lane_y[1]),
    .y_tag(y_tag[1]),
    .peak_valid(lane_peak_valid[1]),
    .peak(lane_peak[1]),
    .peak_tag(lane_peak_tag[1]),
    .res_valid(res_valid[1]),
    .res_residue(lane_residue[1]),
    .res_corr(lane_res_corr[1]),
    .res_tag(res_tag[1])
  );

  assign peak_valid = lane_peak_valid[0];
  assign peak = lane_peak[0] | (LANES > 1 && lane_peak[1]);
  assign peak_tag = lane_peak_tag[0];

  // Residue filter, correction update and EVM checker
  logic filter_valid;
  logic [LANES*42-1:0] filtered;
  logic [2:0] residue_code;
  logic [1:0] residue_mu_index;
  logic [7:0] residue_mu;
  logic [8+LANES*16+TAG_W-1:0] filter_tag;
  logic update_valid;
  logic [LANES*16-1:0] corr_new;
  logic [17:0] err;
  logic [TAG_W-1:0] update_tag;
  logic [31:0] entry_data;
  logic decision_write;
  logic decision_zero;

  // The PRB's mu and the pair's stored correction ride through the filter with it
  assign residue_code = res_tag[0][TAG_CODE +: 3];
  assign residue_mu_index = residue_code[1:0] - 2'd1;
  assign residue_mu = (residue_code >= 3'd1 && residue_code <= 3'd4) ? active_mu[8*residue_mu_index +: 8]
                                                                  : 8'd0;

  fhtx_residue_filter #(
    .LANES(LANES),
    .TAG_W(8 + LANES*16 + TAG_W)
  ) u_filter (
    .clk(clk),
    .rst(rst),
    .in_valid(res_valid[0]),
    .in_residue(res_residue),
    .in_first(res_tag[0][TAG_FIRST]),
    .in_last(res_tag[0][TAG_LAST]),
    .in_tag({residue_mu, res_corr, res_tag[0]}),
    .out_valid(filter_valid),
    .out_filtered(filtered),
    .out_tag(filter_tag)
  );

  fhtx_corr_update #(
    .LANES(LANES),
    .TAG_W(TAG_W)
  ) u_update (
    .clk(clk),
    .rst(rst),
    .in_valid(filter_valid),
    .in_filtered(filtered),
    .in_corr(filter_tag[TAG_W +: LANES*16]),
    .in_mu(filter_tag[TAG_W + LANES*16 +: 8]),
    .in_tag(filter_tag[TAG_W-1:0]),
    .out_valid(update_valid),
    .out_corr_new(corr_new),
    .out_err(err),
    .out_tag(update_tag)
  );

  fhtx_evm_checker #(
    .LANES(LANES)
  ) u_evm (
    .clk(clk),
    .rst(rst),
    .gate_rst(port_rst),
    .scan_en(scan_en),
    .pass_start(pass_start),
    .pass_one(pass_one),
    .allowance(active_allowance),
    .in_valid(update_valid),
    .in_corr_new(corr_new),
    .in_err(err),
    .in_tag(update_tag),
    .entry_valid(entry_valid),
    .entry_data(entry_data),
    .decision_valid(decision_valid),
    .decision_write(decision_write),
    .decision_zero(decision_zero)
  );

  fhtx_corr_store #(
    .LANES(LANES)
  ) u_corr_store (
    .clk(clk),
    .rst(rst),
    .read(read),
    .read_pair(read_pair),
    .read_pass_end(read_pass_end),
    .pass_start(pass_start),
    .pass_antennas(pass_antennas),
    .pass_one(pass_one),
    .corr(corr),
    .entry_valid(entry_valid),
    .entry_data(entry_data),
    .decision_valid(decision_valid),
    .decision_write(decision_write),
    .decision_zero(decision_zero),
    .idle(writeback_idle)
  );

  // Compressor and output FIFO
  logic compressor_clk;
  logic fifo_valid;
  logic fifo_ready;
  logic [63:0] fifo_data;
  logic fifo_last;
  logic fifo_commit;

  fhtx_clock_gate u_compressor_gate (
    .clk(clk),
    .reset(port_rst),
    .enable(pipeline_busy | fifo_valid | (fifo_count != 6'd0)),
    .scan_en(scan_en),
    .gated_clk(compressor_clk)
  );

  fhtx_compressor #(
    .LANES(LANES)
  ) u_compressor (
    .clk(compressor_clk),
    .rst(rst),
    .in_valid(y_valid[0]),
    .in_y(y),
    .in_first(y_tag[0][TAG_FIRST]),
    .in_header(header),
    .commit_valid(commit_valid),
    .commit(commit),
    .fifo_valid(fifo_valid),
    .fifo_ready(fifo_ready),
    .fifo_data(fifo_data),
    .fifo_last(fifo_last),
    .fifo_commit(fifo_commit),
    .fifo_count(fifo_count),
    .symbol_done(symbol_done)
  );

  // South port: two registered beats and a registered fh_ready. A beat taken at an
  // edge is known only from fh_ready_q one cycle later, so the port shows the second
  // beat in that cycle through a select that depends on registers alone.
  logic fh_ready_q;
  logic fh_valid_shown_q;
  logic [1:0] out_count_q;
  logic [65:0] out_beat_q [2];
  logic taken;
  logic [1:0] out_count;
  logic [65:0] head_beat;
  logic [65:0] fifo_beat;
  logic push;

  always_ff @(posedge clk) begin
    fh_ready_q <= fh_ready;
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      fh_valid_shown_q <= 1'b0;
    end else begin
      fh_valid_shown_q <= (out_count != 2'd0);
    end
  end

  assign taken = fh_ready_q & fh_valid_shown_q;
  assign out_count = out_count_q - 2'(taken);
  assign head_beat = taken ? out_beat_q[1] : out_beat_q[0];
  assign fifo_ready = !port_rst && out_count != 2'd2;
  assign push = fifo_valid && fifo_ready;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      out_count_q <= '0;
    end else begin
      out_count_q <= out_count + 2'(push);
    end
  end

  assign fifo_beat = {fifo_commit, fifo_last, fifo_data};

  always_ff @(posedge clk) begin
    if (out_count == 2'd0) begin
      out_beat_q[0] <= fifo_beat;
    end else if (out_count == 2'd1) begin
      out_beat_q[0] <= head_beat;
      out_beat_q[1] <= fifo_beat;
    end
  end

  assign fh_valid = (out_count != 2'd0);
  assign {fh_commit, fh_last, fh_data} = head_beat;

`ifndef SYNTHESIS
  // Latency check: a PRB read with the FIFO empty and fh_ready high must have its
  // first byte taken exactly LATENCY cycles after the grid macros sample its first pair.
  logic [31:0] cycle_q;
  logic [31:0] read_cycle_q [16];
  logic [15:0] read_clean_q;
  logic [3:0] read_slot_q;
  logic [3:0] out_slot_q;
  logic [9:0] out_beat_index_q;
  logic [8:0] out_prb_q;
  logic prb_first_read;
  logic beat_taken;

  assign prb_first_read = read && read_address % 11'd6 == 11'd0;
  assign beat_taken = fh_valid && fh_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_q <= '0;
      read_slot_q <= '0;
      read_clean_q <= '0;
      out_slot_q <= '0;
      out_beat_index_q <= '0;
      out_prb_q <= '0;
    end else begin
      cycle_q <= cycle_q + 32'd1;
      read_clean_q <= fh_ready ? read_clean_q : '0;
      if (prb_first_read) begin
        read_cycle_q[read_slot_q] <= cycle_q;
        read_clean_q[read_slot_q] <= (fifo_count == 6'd0) && fh_ready;
        read_slot_q <= read_slot_q + 4'd1;
      end
      if (beat_taken) begin
        out_beat_index_q <= fh_last ? '0 : out_beat_index_q + 10'd1;
        if (fh_last) begin
          out_prb_q <= '0;
        end else if (out_beat_index_q == 10'(1 + (7 * out_prb_q) / 2)) begin
          out_prb_q <= out_prb_q + 9'd1;
          out_slot_q <= out_slot_q + 4'd1;
          assert (!read_clean_q[out_slot_q] || cycle_q - read_cycle_q[out_slot_q] == 32'(LATENCY))
            else $error("PRB %0d taken %0d cycles after its read, expected %0d", out_prb_q,
                        cycle_q - read_cycle_q[out_slot_q], LATENCY);
        end
      end
    end
  end

  // FIFO never fills, because reads pause early enough
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (fifo_count < 6'(FIFO_DEPTH)) else $error("output FIFO full");
    end
  end
`endif

endmodule
