// Checks on the engine's own state, bound into the bench for the local runs only
module fhtx_tb_probes;

  // Configuration at symbol starts. The staged values must equal the register
  // port's when a symbol takes them, and the active ones follow a few cycles
  // later. The active pass limit is checked through the header beats.
  task automatic compare_config(string which, logic [2:0] pass_limit, logic [59:0] threshold,
                                logic [79:0] allowance, logic [31:0] mu, bit with_pass_limit);
    fhtx_tb.config_checks++;
    if ((with_pass_limit && pass_limit !== fhtx_tb.dut.pass_limit) || threshold !== fhtx_tb.dut.threshold ||
        allowance !== fhtx_tb.dut.allowance || mu !== fhtx_tb.dut.mu)
      fhtx_tb.fail($sformatf("%s configuration differs from the register port: pass limit %0d / %0d, threshold %015h / %015h, allowance %020h / %020h, mu %08h / %08h",
                             which, pass_limit, fhtx_tb.dut.pass_limit, threshold, fhtx_tb.dut.threshold,
                             allowance, fhtx_tb.dut.allowance, mu, fhtx_tb.dut.mu));
  endtask

  always @(posedge fhtx_tb.clk) begin
    if (fhtx_tb.config_check && fhtx_tb.checks_on && fhtx_tb.rst_n === 1'b1) begin
      if (fhtx_tb.active_check_in > 0) begin
        fhtx_tb.active_check_in--;
        if (fhtx_tb.active_check_in == 0)
          compare_config("active", '0, fhtx_tb.dut.active_threshold, fhtx_tb.dut.active_allowance,
                         fhtx_tb.dut.active_mu, 1'b0);
      end
      if (fhtx_tb.dut.symbol_start === 1'b1) begin
        compare_config("staged", fhtx_tb.dut.staged_pass_limit, fhtx_tb.dut.staged_threshold,
                       fhtx_tb.dut.staged_allowance, fhtx_tb.dut.staged_mu, 1'b1);
        fhtx_tb.active_check_in = 4;
      end
    end
  end

  // Strobes and starts against the correction write-back of the previous symbol
  // The strobe taken at one edge is seen by the sequencer at the next.
  always @(posedge fhtx_tb.clk) begin
    if (fhtx_tb.checks_on && fhtx_tb.rst_n === 1'b1) begin
      if (fhtx_tb.strobe_sampled && fhtx_tb.busy_strobes_needed > 0) begin
        if (fhtx_tb.dut.writeback_idle !== 1'b1) fhtx_tb.busy_strobes++;
        $display("strobe at cycle %0d, %0d cycles after the last beat was taken, reaches the sequencer with the write-back %s",
                 fhtx_tb.cycle_since_reset() - 1,
                 fhtx_tb.beats_checked > 0 ? fhtx_tb.clk_count - 1 - fhtx_tb.last_beat_count : -1,
                 fhtx_tb.dut.writeback_idle === 1'b1 ? "idle" : "busy");
      end
      if (fhtx_tb.start_check && fhtx_tb.dut.symbol_start === 1'b1) begin
        fhtx_tb.start_checks++;
        if (fhtx_tb.dut.writeback_idle !== 1'b1)
          fhtx_tb.violation($sformatf("symbol starts at cycle %0d, %0d cycles after the last beat was taken, while the write-back of the previous symbol is busy",
                                      fhtx_tb.cycle_since_reset(), fhtx_tb.clk_count - fhtx_tb.last_beat_count));
      end
    end
    fhtx_tb.strobe_sampled = (fhtx_tb.sym_strobe === 1'b1);
  end

endmodule

bind fhtx_tb fhtx_tb_probes u_probes();
