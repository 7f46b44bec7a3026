// Counter snapshot from the engine to the register port. A write of SNAPSHOT flips the
// hclk request toggle, the clk half copies all counters into held registers in one
// cycle and answers, and the hclk half then loads the registers that AHB reads. A
// request that is not answered before the link drops is cancelled.
module fhtx_snapshot (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        host_linked,
  input  logic        snapshot_write,
  output logic        busy,
  output logic [79:0] host_counters,
  output logic        host_clear,
  input  logic        clk,
  input  logic        rst,
  input  logic        engine_linked,
  input  logic [79:0] counters,
  output logic        engine_clear
);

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
  logic busy_q;
  logic sent_q;
  logic linked_q;
  logic answered;
  logic [79:0] host_counters_q;
  logic [79:0] held_q;

  assign answered = host_linked && sent_q && (acknowledge_sync == request_q);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request_q <= 1'b0;
      busy_q <= 1'b0;
      sent_q <= 1'b0;
      linked_q <= 1'b0;
    end else begin
      linked_q <= host_linked;
      if (!host_linked) begin
        request_q <= 1'b0;
        sent_q <= 1'b0;
        if (linked_q) begin
          busy_q <= 1'b0;
        end
      end else if (busy_q && !sent_q && request_q == acknowledge_sync) begin
        request_q <= ~request_q;
        sent_q <= 1'b1;
      end else if (answered) begin
        busy_q <= 1'b0;
        sent_q <= 1'b0;
      end
      if (snapshot_write) begin
        busy_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      host_counters_q <= '0;
    end else if (answered) begin
      host_counters_q <= held_q;
    end
  end

  assign busy = busy_q;
  assign host_counters = host_counters_q;
  assign host_clear = !acknowledge_sync;

  // clk half
  always_ff @(posedge clk) begin
    if (rst || !engine_linked) begin
      acknowledge_q <= 1'b0;
    end else if (request_sync != acknowledge_q) begin
      acknowledge_q <= request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && engine_linked && request_sync != acknowledge_q) begin
      held_q <= counters;
    end
  end

  assign engine_clear = !request_sync;

endmodule
