// Link between the hclk and clk halves of the hand-offs. Each side drops its up flag
// while its own domain is in reset or once it sees the other side drop, and comes up
// again only in a fixed order, so a reset of either domain is always seen by the other
// one and both hand-offs restart from cleared toggles. Transfers run only while the
// link is up on both sides.
module fhtx_domain_link (
  input  logic hclk,
  input  logic hresetn,
  input  logic host_toggles_clear,
  output logic host_linked,
  input  logic clk,
  input  logic rst,
  input  logic engine_toggles_clear,
  output logic engine_linked
);

  // The clk half keeps its flag low for this many cycles after a reset or a drop. That
  // is several hclk periods, so the hclk half sees the drop even after a short rst_n.
  localparam int ENGINE_HOLD = 24;

  logic host_up_q;
  logic host_link_q;
  logic host_held_q;
  logic engine_up_q;
  logic [4:0] engine_hold_q;
  logic host_up_sync;
  logic engine_up_sync;

  fhtx_sync u_host_up_sync (
    .clk(clk),
    .in_async(host_up_q),
    .out_sync(host_up_sync)
  );

  fhtx_sync u_engine_up_sync (
    .clk(hclk),
    .in_async(engine_up_q),
    .out_sync(engine_up_sync)
  );

  // hclk half: down for at least two cycles and until the clk half is down, then up,
  // then linked once the clk half is up with its toggles clear
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      host_up_q <= 1'b0;
      host_link_q <= 1'b0;
      host_held_q <= 1'b0;
    end else if (!host_up_q) begin
      host_held_q <= 1'b1;
      host_up_q <= host_held_q && !engine_up_sync;
    end else if (!host_link_q) begin
      host_link_q <= engine_up_sync && host_toggles_clear;
    end else if (!engine_up_sync) begin
      host_up_q <= 1'b0;
      host_link_q <= 1'b0;
      host_held_q <= 1'b0;
    end
  end

  assign host_linked = host_link_q;

  // clk half: down for the hold time, then up once the hclk half is up with its
  // toggles clear
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_up_q <= 1'b0;
      engine_hold_q <= 5'(ENGINE_HOLD);
    end else if (engine_hold_q != 5'd0) begin
      engine_hold_q <= engine_hold_q - 5'd1;
    end else if (!engine_up_q) begin
      engine_up_q <= host_up_sync && engine_toggles_clear;
    end else if (!host_up_sync) begin
      engine_up_q <= 1'b0;
      engine_hold_q <= 5'(ENGINE_HOLD);
    end
  end

  assign engine_linked = engine_up_q;

endmodule
