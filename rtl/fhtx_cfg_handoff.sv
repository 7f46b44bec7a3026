// Configuration hand-off from the register port to the engine. The hclk half copies the
// register file into held registers and flips its request toggle, and the clk half
// stages the held values once it sees the toggle and answers with its own. A write
// during a transfer, and every return of the link, is sent by a further transfer.
module fhtx_cfg_handoff
  import fhtx_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        host_linked,
  input  logic        config_write,
  input  logic [2:0]  pass_limit,
  input  logic [59:0] threshold,
  input  logic [79:0] allowance,
  input  logic [31:0] mu,
  output logic        host_clear,
  input  logic        clk,
  input  logic        rst,
  input  logic        engine_linked,
  output logic        engine_clear,
  output logic [2:0]  staged_pass_limit,
  output logic [59:0] staged_threshold,
  output logic [79:0] staged_allowance,
  output logic [31:0] staged_mu
);

  localparam int CONFIG_W = 3 + 60 + 80 + 32;
  localparam logic [CONFIG_W-1:0] CONFIG_RESET = {{4{8'h80}}, {4{20'hFFFFF}}, {4{15'h7FFF}},
                                                 3'(max_passes(LANES))};

  logic request_q;
  logic acknowledge_q;
  logic request_sync;
  logic acknowledge_sync;

  fhtx_sync u_request_sync (
    .clk(clk),
    .in_async(request_q),
    .out_sync(request_sync)
  );

  fhtx_sync u_acknowledge_sync (
    .clk(hclk),
    .in_async(acknowledge_q),
    .out_sync(acknowledge_sync)
  );

  // hclk half
  logic dirty_q;
  logic send;
  logic [CONFIG_W-1:0] held_q;

  assign send = host_linked && dirty_q && (request_q == acknowledge_sync);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request_q <= 1'b0;
      dirty_q <= 1'b1;
    end else begin
      if (!host_linked) begin
        request_q <= 1'b0;
      end else if (send) begin
        request_q <= ~request_q;
      end
      dirty_q <= config_write || !host_linked || (dirty_q && !send);
    end
  end

  always_ff @(posedge hclk) begin
    if (send) begin
      held_q <= {mu, allowance, threshold, pass_limit};
    end
  end

  assign host_clear = !acknowledge_sync;

  // clk half
  logic [CONFIG_W-1:0] staged_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_q <= 1'b0;
      staged_q <= CONFIG_RESET;
    end else if (!engine_linked) begin
      acknowledge_q <= 1'b0;
    end else if (request_sync != acknowledge_q) begin
      acknowledge_q <= request_sync;
      staged_q <= held_q;
    end
  end

  assign engine_clear = !request_sync;
  assign {staged_mu, staged_allowance, staged_threshold, staged_pass_limit} = staged_q;

endmodule
