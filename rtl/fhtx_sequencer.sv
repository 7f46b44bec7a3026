// Symbol and pass sequencer. A strobe starts a symbol on the oldest complete grid bank,
// and each pass then reads every antenna that has not committed, one pair a cycle in
// two-cycle slots that pause while the output FIFO is filling. At the end of a pass we
// wait until every antenna-symbol is in the FIFO with its commit decided and every
// correction is written back, then start the next pass or end the symbol. A strobe that
// comes while the last symbol's corrections are still in flight waits for them.
module fhtx_sequencer
  import fhtx_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               sym_strobe,
  input  logic               grid_done,
  input  logic               grid_done_bank,
  input  logic               grid_new_slot,
  output logic [1:0]         bank_free,
  input  logic               malformed,
  input  logic [2:0]         staged_pass_limit,
  input  logic [59:0]        staged_threshold,
  input  logic [79:0]        staged_allowance,
  input  logic [31:0]        staged_mu,
  output logic [59:0]        threshold,
  output logic [79:0]        allowance,
  output logic [31:0]        mu,
  output logic               symbol_start,
  output logic               new_slot,
  output logic               weight_fetch,
  output logic [7:0]         weight_fetch_address,
  output logic               weight_fetch_half,
  output logic               weight_advance,
  output logic               read,
  output logic               read_bank,
  output logic [10:0]        read_address,
  output logic [12:0]        read_pair,
  output logic [TAG_W-1:0]   read_tag,
  output logic               read_pass_end,
  output logic               pass_start,
  output logic [3:0]         pass_antennas,
  output logic               pass_one,
  output logic [63:0]        header,
  input  logic               peak_valid,
  input  logic               peak,
  input  logic [TAG_W-1:0]   peak_tag,
  output logic               commit_valid,
  output logic               commit,
  input  logic               symbol_done,
  input  logic               entry_valid,
  input  logic               decision_valid,
  input  logic               writeback_idle,
  input  logic [5:0]         fifo_count,
  output logic               busy,
  output logic [79:0]        counters
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    FETCH,
    READ,
    DRAIN
  } state_t;

  localparam logic [2:0] PASS_LIMIT_RESET = 3'(max_passes(LANES));

  // Cycles from the last grid read of a symbol to its end and to the return to IDLE. The
  // end is counted six cycles after the compressor takes the last pair (PRB done, four
  // beats, done count). IDLE waits for the last write-back, which comes
  // WRITEBACK_DISTANCE cycles after the correction store's slot for the last read.
  localparam int END_AFTER_READ = 1 + GRID_READ_LATENCY + PRECODER_LATENCY + CLIP_Y_LATENCY + 6;
  localparam int IDLE_AFTER_READ = GRID_READ_LATENCY + PRECODER_LATENCY - CORR_READ_LATENCY
                                   + WRITEBACK_DISTANCE + 2;
  localparam int DRAIN_CYCLES = IDLE_AFTER_READ - END_AFTER_READ;

  // Lowest antenna of the mask above a given one
  function automatic logic [2:0] next_antenna(logic [3:0] mask, logic [1:0] after);
    logic [2:0] found;
    found = 3'b100;
    for (int a = 3; a >= 0; a--) begin
      if (mask[a] && a > after) begin
        found = 3'(a);
      end
    end
    return found;
  endfunction

  function automatic logic [2:0] first_antenna(logic [3:0] mask);
    logic [2:0] found;
    found = 3'b100;
    for (int a = 3; a >= 0; a--) begin
      if (mask[a]) begin
        found = 3'(a);
      end
    end
    return found;
  endfunction

  state_t state_q;

  // Banks and symbol
  logic [1:0] complete_q;
  logic [1:0] new_slot_q;
  logic next_bank_q;
  logic run_bank_q;
  logic running_q;
  logic [2:0] pass_q;
  logic [3:0] committed_q;
  logic [15:0] symbol_number_q;

  // Active configuration
  logic [2:0] pass_limit_q;
  logic [59:0] threshold_q;
  logic [79:0] allowance_q;
  logic [31:0] mu_q;

  // Pass
  logic [2:0] read_pass_q;
  logic [3:0] mask_q;
  logic [2:0] antenna_count_q;
  logic [2:0] done_count_q;
  logic [2:0] commit_count_q;
  logic pass_handled_q;
  logic [1:0] wait_q;

  // Read cursor
  logic [1:0] antenna_q;
  logic [10:0] pair_q;
  logic [2:0] prb_pair_q;
  logic [4:0] group_pair_q;
  logic [6:0] group_q;
  logic [12:0] q_q;
  logic phase_q;
  logic slot_read_q;
  logic paused_q;

  // Registered read outputs
  logic read_q;
  logic [10:0] read_address_q;
  logic [12:0] read_pair_q;
  logic [TAG_W-1:0] read_tag_q;
  logic read_pass_end_q;
  logic weight_fetch_q;
  logic [7:0] weight_fetch_address_q;
  logic weight_fetch_half_q;
  logic weight_advance_q;
  logic pass_start_q;
  logic [63:0] header_q;

  // Peaks and commits
  logic peak_flag_q;
  logic commit_valid_q;
  logic commit_q;

  // Counters
  logic [15:0] symbols_q;
  logic [15:0] drops_q;
  logic [15:0] late_grid_q;
  logic [15:0] overrun_q;
  logic [15:0] malformed_q;

  logic pass_sent;
  logic ending;
  logic running;
  logic drained;
  logic strobe_held_q;
  logic handle;
  logic start;
  logic issue;
  logic slot_start_read;
  logic pair_last;
  logic [2:0] following;
  logic pass_end;
  logic [2:0] first;
  logic decide;
  logic commit_now;

  // Symbol start, late grid and overrun
  // A strobe after the symbol end is held until we are back in IDLE, which DRAIN reaches
  // only after the last write-back, because the last PRBs use mu and the allowances until
  // then. A second strobe meanwhile is an overrun.
  assign pass_sent = (state_q == DRAIN) && !pass_handled_q
                     && (done_count_q == antenna_count_q) && (commit_count_q == antenna_count_q);
  assign ending = pass_sent && (committed_q == 4'hF);
  assign running = running_q && !ending;
  assign drained = (state_q == IDLE) && !running_q;
  assign handle = drained && (sym_strobe || strobe_held_q);
  assign start = handle && complete_q[next_bank_q];

  always_ff @(posedge clk) begin
    if (rst || drained) begin
      strobe_held_q <= 1'b0;
    end else if (sym_strobe && !running) begin
      strobe_held_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      complete_q <= '0;
      new_slot_q <= '0;
      next_bank_q <= 1'b0;
      run_bank_q <= 1'b0;
      running_q <= 1'b0;
      pass_q <= 3'd1;
      committed_q <= '0;
      symbol_number_q <= '0;
    end else begin
      if (grid_done) begin
        complete_q[grid_done_bank] <= 1'b1;
        new_slot_q[grid_done_bank] <= grid_new_slot;
      end
      if (ending) begin
        running_q <= 1'b0;
      end else if (pass_sent) begin
        pass_q <= pass_q + 3'd1;
      end
      if (decide && commit_now) begin
        committed_q[peak_tag[TAG_ANTENNA +: 2]] <= 1'b1;
      end
      if (start) begin
        complete_q[next_bank_q] <= 1'b0;
        next_bank_q <= ~next_bank_q;
        run_bank_q <= next_bank_q;
        running_q <= 1'b1;
        pass_q <= 3'd1;
        committed_q <= '0;
        symbol_number_q <= symbols_q;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_free[b] = !complete_q[b] && !(running_q && run_bank_q == b);
  end

  assign symbol_start = start;
  assign new_slot = new_slot_q[next_bank_q];

  // Configuration in force for the symbol
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_limit_q <= PASS_LIMIT_RESET;
      threshold_q <= {4{15'h7FFF}};
      allowance_q <= {4{20'hFFFFF}};
      mu_q <= {4{8'h80}};
    end else if (start) begin
      pass_limit_q <= staged_pass_limit;
      threshold_q <= staged_threshold;
      allowance_q <= staged_allowance;
      mu_q <= staged_mu;
    end
  end

  assign threshold = threshold_q;
  assign allowance = allowance_q;
  assign mu = mu_q;

  // Pass state
  assign first = first_antenna(~committed_q);
  assign pair_last = (pair_q == 11'(NUM_PAIRS - 1));
  assign following = next_antenna(mask_q, antenna_q);
  assign pass_end = pair_last && following[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      pass_handled_q <= 1'b0;
      wait_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (running_q) begin
            state_q <= START;
          end
        end
        START: begin
          state_q <= FETCH;
          wait_q <= 2'd3;
        end
        FETCH: begin
          wait_q <= wait_q - 2'd1;
          if (wait_q == 2'd1) begin
            state_q <= READ;
          end
        end
        READ: begin
          if (issue && pass_end) begin
            state_q <= DRAIN;
            pass_handled_q <= 1'b0;
          end
        end
        // DRAIN
        default: begin
          if (pass_sent) begin
            pass_handled_q <= 1'b1;
          end
          if (pass_handled_q && writeback_idle && running_q) begin
            state_q <= START;
          end else if (pass_handled_q && writeback_idle) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == START) begin
      read_pass_q <= pass_q;
      mask_q <= ~committed_q;
      antenna_count_q <= 3'(!committed_q[0]) + 3'(!committed_q[1])
                         + 3'(!committed_q[2]) + 3'(!committed_q[3]);
    end
  end

  // Slots of two reads, paused while the FIFO fills
  assign slot_start_read = paused_q ? (fifo_count == 6'd0) : (fifo_count < 6'(PAUSE_BEATS));
  assign issue = (state_q == READ) && (phase_q ? slot_read_q : slot_start_read);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 1'b0;
      slot_read_q <= 1'b0;
      paused_q <= 1'b0;
    end else if (state_q == READ) begin
      phase_q <= ~phase_q;
      if (!phase_q) begin
        slot_read_q <= slot_start_read;
        paused_q <= !slot_start_read;
      end
    end else begin
      phase_q <= 1'b0;
      paused_q <= 1'b0;
    end
  end

  // Read cursor
  always_ff @(posedge clk) begin
    if (state_q == START) begin
      antenna_q <= first[1:0];
      pair_q <= '0;
      prb_pair_q <= '0;
      group_pair_q <= '0;
      group_q <= '0;
      q_q <= 13'(NUM_PAIRS) * 13'(first[1:0]);
    end else if (issue) begin
      if (pair_last) begin
        antenna_q <= following[1:0];
        pair_q <= '0;
        prb_pair_q <= '0;
        group_pair_q <= '0;
        group_q <= '0;
        q_q <= 13'(NUM_PAIRS) * 13'(following[1:0]);
      end else begin
        pair_q <= pair_q + 11'd1;
        q_q <= q_q + 13'd1;
        prb_pair_q <= (prb_pair_q == 3'd5) ? 3'd0 : prb_pair_q + 3'd1;
        if (group_pair_q == 5'd23) begin
          group_pair_q <= '0;
          group_q <= group_q + 7'd1;
        end else begin
          group_pair_q <= group_pair_q + 5'd1;
        end
      end
    end
  end

  // Grid read, weight fetch and header
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      read_pass_end_q <= 1'b0;
      weight_fetch_q <= 1'b0;
      weight_advance_q <= 1'b0;
      pass_start_q <= 1'b0;
    end else begin
      read_q <= issue;
      read_pass_end_q <= issue && pass_end;
      weight_advance_q <= issue && (group_pair_q == 5'd0);
      weight_fetch_q <= (state_q == START) || (issue && group_pair_q == 5'd0);
      pass_start_q <= (state_q == START);
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == START) begin
      weight_fetch_address_q <= {7'd0, first[1]};
      weight_fetch_half_q <= first[0];
    end else if (group_q == 7'(NUM_GROUPS - 1)) begin
      weight_fetch_address_q <= {7'd0, following[1]};
      weight_fetch_half_q <= following[0];
    end else begin
      weight_fetch_address_q <= {group_q + 7'd1, antenna_q[1]};
      weight_fetch_half_q <= antenna_q[0];
    end
    read_address_q <= pair_q;
    read_pair_q <= q_q;
    read_tag_q <= '0;
    read_tag_q[TAG_FIRST] <= (pair_q == 11'd0);
    read_tag_q[TAG_LAST] <= pair_last;
    read_tag_q[TAG_PRB_END] <= (prb_pair_q == 3'd5);
    read_tag_q[TAG_ANTENNA +: 2] <= antenna_q;
    if (issue && pair_q == 11'd0) begin
      header_q <= {symbol_number_q, antenna_q, read_pass_q, pass_limit_q, 40'd0};
    end
  end

  assign read = read_q;
  assign read_bank = run_bank_q;
  assign read_address = read_address_q;
  assign read_pair = read_pair_q;
  assign read_tag = read_tag_q;
  assign read_pass_end = read_pass_end_q;
  assign weight_fetch = weight_fetch_q;
  assign weight_fetch_address = weight_fetch_address_q;
  assign weight_fetch_half = weight_fetch_half_q;
  assign weight_advance = weight_advance_q;
  assign pass_start = pass_start_q;
  assign pass_antennas = mask_q;
  assign pass_one = (read_pass_q == 3'd1);
  assign header = header_q;

  // Peak flag and commit decision at each antenna-symbol's last pair
  assign decide = peak_valid && peak_tag[TAG_LAST];
  assign commit_now = !(peak_flag_q || peak) || (read_pass_q == pass_limit_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      peak_flag_q <= 1'b0;
      commit_valid_q <= 1'b0;
      commit_q <= 1'b0;
    end else begin
      commit_valid_q <= decide;
      if (decide) begin
        commit_q <= commit_now;
        peak_flag_q <= 1'b0;
      end else if (peak_valid && peak) begin
        peak_flag_q <= 1'b1;
      end
    end
  end

  assign commit_valid = commit_valid_q;
  assign commit = commit_q;

  always_ff @(posedge clk) begin
    if (rst || state_q == START) begin
      done_count_q <= '0;
      commit_count_q <= '0;
    end else begin
      if (symbol_done) begin
        done_count_q <= done_count_q + 3'd1;
      end
      if (decide) begin
        commit_count_q <= commit_count_q + 3'd1;
      end
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      symbols_q <= '0;
      drops_q <= '0;
      late_grid_q <= '0;
      overrun_q <= '0;
      malformed_q <= '0;
    end else begin
      if (start) begin
        symbols_q <= symbols_q + 16'd1;
      end
      if (decide && !commit_now) begin
        drops_q <= drops_q + 16'd1;
      end
      if (handle && !complete_q[next_bank_q]) begin
        late_grid_q <= late_grid_q + 16'd1;
      end
      if (sym_strobe && (running || strobe_held_q)) begin
        overrun_q <= overrun_q + 16'd1;
      end
      if (malformed) begin
        malformed_q <= malformed_q + 16'd1;
      end
    end
  end

  assign counters = {malformed_q, overrun_q, late_grid_q, drops_q, symbols_q};

  assign busy = running_q || (state_q != IDLE);

`ifndef SYNTHESIS
  // Update pipeline checks
  // Pairs and PRBs are counted from their grid read to their entry in the write-back
  // queue and to their decision, independently of the state machine above.
  logic [6:0] pairs_in_flight_q;
  logic [3:0] prbs_in_flight_q;
  logic [5:0] drain_cycles_q;
  logic update_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      pairs_in_flight_q <= '0;
      prbs_in_flight_q <= '0;
      drain_cycles_q <= '0;
    end else begin
      pairs_in_flight_q <= pairs_in_flight_q + 7'(read) - 7'(entry_valid);
      prbs_in_flight_q <= prbs_in_flight_q + 4'(read && read_tag[TAG_PRB_END]) - 4'(decision_valid);
      drain_cycles_q <= (running || drained) ? '0 : drain_cycles_q + 6'd1;
    end
  end

  assign update_busy = (pairs_in_flight_q != '0) || (prbs_in_flight_q != '0) || !writeback_idle;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(entry_valid && pairs_in_flight_q == '0)) else $error("write-back entry without a grid read");
      assert (!(decision_valid && prbs_in_flight_q == '0)) else $error("PRB decision without a grid read");
      assert (!(start && update_busy))
        else $error("configuration loaded while the update pipeline holds work of the last symbol");
      assert (!(pass_start && pass_one && update_busy))
        else $error("frozen map cleared while the update pipeline holds work");
      assert (drain_cycles_q <= 6'(DRAIN_CYCLES))
        else $error("update pipeline took more than %0d cycles to drain after the symbol end", DRAIN_CYCLES);
    end
  end
`endif

endmodule
