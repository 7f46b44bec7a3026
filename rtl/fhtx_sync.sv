// Two-flop synchronizer for one level signal
module fhtx_sync (
  input  logic clk,
  input  logic in_async,
  output logic out_sync
);

  logic sync_s1_q;
  logic sync_s2_q;

  always_ff @(posedge clk) begin
    sync_s1_q <= in_async;
    sync_s2_q <= sync_s1_q;
  end

  assign out_sync = sync_s2_q;

endmodule
