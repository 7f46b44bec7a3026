// Reset synchronizer, asserted asynchronously and released on the second edge
module fhtx_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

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

  // In test mode the tester drives the reset straight from the pin
  assign rst_n_sync = scan_mode ? rst_n_async : sync_s2_q;

endmodule
