// Main reset synchronizer. rst_n clears the first two flops asynchronously and they release
// it on the second edge. Plain flops then resample that output, so the reset reaches the
// ports and the logic only from clk edges. The port registers are reset a cycle before the
// logic behind them and released together with it.
module fhtx_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic port_rst,
  output logic rst
);

  // Release synchronizer
  logic sync_s1_q;
  logic sync_s2_q;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      sync_s1_q <= 1'b0;
      sync_s2_q <= 1'b0;
    end else begin
      sync_s1_q <= 1'b1;
      sync_s2_q <= sync_s1_q;
    end
  end

  // Resample. The asserting edge of sync_s2_q comes at any time, so the first two
  // flops are a synchronizer for it and keep the names that hold them off the scan
  // chains.
  logic assert_sync_s1_q;
  logic assert_sync_s2_q;
  logic logic_reset_n_q;

  always_ff @(posedge clk) begin
    assert_sync_s1_q <= sync_s2_q;
    assert_sync_s2_q <= assert_sync_s1_q;
    logic_reset_n_q <= assert_sync_s2_q;
  end

  // In test mode the tester drives both resets straight from the pin, past every flop
  // above, so that a capture sees the pin level without a pipeline.
  assign port_rst = scan_mode ? !rst_n_async : !(assert_sync_s2_q && logic_reset_n_q);
  assign rst = scan_mode ? !rst_n_async : !logic_reset_n_q;

endmodule
