// Mutant 17 against the grid store: the loader and the sequencer drive the grid store as
// written and the copy whose G3 wrapper captures in every cycle. Both copies read the
// same macro data, which is free in every cycle (m17_macros.tcl connects it).
module m17_grid
  import fhtx_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic beat_valid,
  input logic [63:0] beat_data,
  input logic beat_last,
  input logic sym_strobe,
  input logic [2:0] staged_pass_limit,
  input logic peak_valid,
  input logic peak,
  input logic [7:0] peak_tag,
  input logic symbol_done,
  input logic entry_valid,
  input logic decision_valid,
  input logic writeback_idle,
  input logic [5:0] fifo_count,
  input logic [38:0] macro_data_0,
  input logic [38:0] macro_data_1,
  input logic [38:0] macro_data_2,
  input logic [38:0] macro_data_3
);

  logic [1:0] bank_free;
  logic loader_busy;
  logic grid_write;
  logic grid_write_bank;
  logic [10:0] grid_write_address;
  logic [70:0] grid_write_data;
  logic grid_done;
  logic grid_done_bank;
  logic grid_new_slot;
  logic malformed;
  logic read;
  logic read_bank;
  logic [10:0] read_address;
  logic [7:0] read_tag;

  // The loader runs on clk here. Its clock gate opens on a beat, while it is busy and in
  // reset, and the stability check below shows that an edge outside those changes none of
  // the registers behind the grid writes.
  fhtx_loader u_loader (
    .clk(clk), .rst(rst), .beat_valid(beat_valid), .beat_data(beat_data),
    .beat_last(beat_last), .bank_free(bank_free), .ready(), .busy(loader_busy),
    .grid_write(grid_write), .grid_write_bank(grid_write_bank),
    .grid_write_address(grid_write_address), .grid_write_data(grid_write_data),
    .grid_done(grid_done), .grid_done_bank(grid_done_bank), .grid_new_slot(grid_new_slot),
    .weight_write(), .weight_write_address(), .weight_write_data(), .weight_start(),
    .weight_done(), .malformed(malformed)
  );

  fhtx_sequencer u_sequencer (
    .clk(clk), .rst(rst), .sym_strobe(sym_strobe), .grid_done(grid_done),
    .grid_done_bank(grid_done_bank), .grid_new_slot(grid_new_slot), .bank_free(bank_free),
    .malformed(malformed), .staged_pass_limit(staged_pass_limit), .staged_threshold('0),
    .staged_allowance('0), .staged_mu('0), .threshold(), .allowance(), .mu(),
    .symbol_start(), .new_slot(), .weight_fetch(), .weight_fetch_address(),
    .weight_fetch_half(), .weight_advance(), .read(read), .read_bank(read_bank),
    .read_address(read_address), .read_pair(), .read_tag(read_tag), .read_pass_end(),
    .pass_start(), .pass_antennas(), .pass_one(), .header(), .peak_valid(peak_valid),
    .peak(peak), .peak_tag(peak_tag), .commit_valid(), .commit(), .symbol_done(symbol_done),
    .entry_valid(entry_valid), .decision_valid(decision_valid),
    .writeback_idle(writeback_idle), .fifo_count(fifo_count), .busy(), .counters()
  );

  // Grid stores
  logic [77:0] grid;
  logic [77:0] grid_mutant;

  fhtx_grid_store u_grid (
    .clk(clk), .rst(rst), .write(grid_write), .write_bank(grid_write_bank),
    .write_address(grid_write_address), .write_data(grid_write_data), .read(read),
    .read_bank(read_bank), .read_address(read_address), .grid(grid)
  );

  fhtx_grid_store_m17 u_grid_mutant (
    .clk(clk), .rst(rst), .write(grid_write), .write_bank(grid_write_bank),
    .write_address(grid_write_address), .write_data(grid_write_data), .read(read),
    .read_bank(read_bank), .read_address(read_address), .grid(grid_mutant)
  );

  // Precoder input valid, as the top delays the read beside the grid words
  logic [GRID_READ_LATENCY-1:0] grid_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      grid_valid_q <= '0;
    end else begin
      grid_valid_q <= {grid_valid_q[GRID_READ_LATENCY-2:0], read};
    end
  end

  // Judged from the first reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  always_comb begin
    if (!reset_seen) assume (rst);
  end

  // Loader registers behind the grid writes, one edge back
  logic [186:0] loader_registers;
  logic [186:0] loader_registers_q;
  logic loader_gate_closed_q;

  assign loader_registers = {u_loader.state_q, u_loader.hold_valid_q, u_loader.hold_data_q,
                             u_loader.hold_last_q, u_loader.bank_q, u_loader.new_slot_q,
                             u_loader.prb_q, u_loader.subcarrier_q, u_loader.pair_q,
                             u_loader.prb_fields_q,
                             u_loader.grid_write_q, u_loader.grid_write_bank_q,
                             u_loader.grid_write_address_q, u_loader.grid_write_data_q,
                             u_loader.grid_done_q, u_loader.malformed_q};

  always_ff @(posedge clk) begin
    loader_gate_closed_q <= !(beat_valid || loader_busy || rst);
    loader_registers_q <= loader_registers;
  end

`ifdef EVERY_CYCLE
  // Both stores start alike, so that only the mutant's captures can tell them apart
  always_comb begin
    if (!reset_seen) begin
      assume (u_grid.grid_q == u_grid_mutant.grid_q);
      assume (u_grid.read_bank_q == u_grid_mutant.read_bank_q);
      assume (u_grid.u_g0.read_q == u_grid_mutant.u_g0.read_q);
      assume (u_grid.u_g0.read_data_q == u_grid_mutant.u_g0.read_data_q);
      assume (u_grid.u_g1.read_q == u_grid_mutant.u_g1.read_q);
      assume (u_grid.u_g1.read_data_q == u_grid_mutant.u_g1.read_data_q);
      assume (u_grid.u_g2.read_q == u_grid_mutant.u_g2.read_q);
      assume (u_grid.u_g2.read_data_q == u_grid_mutant.u_g2.read_data_q);
      assume (u_grid.u_g3.read_q == u_grid_mutant.u_g3.read_q);
      assume (u_grid.u_g3.read_data_q == u_grid_mutant.u_g3.read_data_q);
    end
    if (reset_seen && !rst) begin
      assert (grid == grid_mutant);
    end
  end
`else
  always_comb begin
    if (reset_seen && !rst) begin
      // The precoder takes the same grid word from both stores
      assert (!grid_valid_q[GRID_READ_LATENCY-1] || grid == grid_mutant);

      // A closed loader gate would have changed nothing
      assert (!loader_gate_closed_q || loader_registers == loader_registers_q);
    end
  end

  // Invariants for the induction, each proved with the rest. The sequencer reads only the
  // bank of its running symbol, and the loader writes only a bank that is neither complete
  // nor running, so a bank is never read and written at once.
  localparam logic [2:0] SEQUENCER_START = 3'd1, SEQUENCER_READ = 3'd3, SEQUENCER_DRAIN = 3'd4;
  localparam logic [2:0] LOADER_GRID_PRB = 3'd3, LOADER_GRID_SUBCARRIER = 3'd4, LOADER_DROP = 3'd5;

  logic [2:0] sequencer_state;
  logic [2:0] loader_state;
  logic running;
  logic run_bank;
  logic [1:0] complete;
  logic loader_bank;
  logic loader_filling;

  assign sequencer_state = u_sequencer.state_q;
  assign loader_state = u_loader.state_q;
  assign running = u_sequencer.running_q;
  assign run_bank = u_sequencer.run_bank_q;
  assign complete = u_sequencer.complete_q;
  assign loader_bank = u_loader.bank_q;
  assign loader_filling = (loader_state == LOADER_GRID_PRB) || (loader_state == LOADER_GRID_SUBCARRIER);

  always_comb begin
    if (reset_seen && !rst) begin
      assert (sequencer_state <= SEQUENCER_DRAIN);
      assert (loader_state <= LOADER_DROP);
      assert (!(sequencer_state >= SEQUENCER_START && sequencer_state <= SEQUENCER_READ) || running);
      assert (!read || (running && read_bank == run_bank));
      assert (!loader_filling || (!complete[loader_bank] && !(running && run_bank == loader_bank)));
      assert (!grid_done || grid_write_bank != loader_bank);
      assert (!grid_write || !(running && run_bank == grid_write_bank));
    end
  end
`endif

endmodule
