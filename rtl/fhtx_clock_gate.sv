// Clock gate of one unit
module fhtx_clock_gate (
  input  logic clk,
  input  logic reset,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic gate_enable;

  // Open while the domain is in reset so that the synchronous reset lands
  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(gate_enable),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

  // An unknown enable would turn the gated clock unknown in a four-state simulation
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (enable === 1'b0 || enable === 1'b1) else $error("clock gate enable unknown");
    end
  end

endmodule
