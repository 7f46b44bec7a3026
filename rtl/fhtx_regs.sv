// AHB-Lite register port on hclk
module fhtx_regs
  import fhtx_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [2:0]  pass_limit,
  output logic [59:0] threshold,
  output logic [79:0] allowance,
  output logic [31:0] mu,
  output logic        config_write,
  output logic        snapshot_write,
  input  logic        snapshot_busy,
  input  logic [79:0] counters
);

  localparam logic [2:0] PASS_LIMIT_MAX = 3'(max_passes(LANES));

  // Register indices (address bits 11 to 2)
  localparam logic [9:0] PASS_LIMIT = 10'h000;
  localparam logic [9:0] SNAPSHOT = 10'h001;
  localparam logic [9:0] THRESHOLD0 = 10'h004;
  localparam logic [9:0] ALLOW1 = 10'h008;
  localparam logic [9:0] MU1 = 10'h00C;
  localparam logic [9:0] SYMBOLS = 10'h010;

  logic hreset;
  logic access_q;
  logic write_q;
  logic [9:0] index_q;
  logic write;
  logic [2:0] written_limit;

  // hresetn is released on an hclk edge, so it serves directly as a synchronous reset
  assign hreset = !hresetn;

  // Address phase
  always_ff @(posedge hclk) begin
    if (hreset) begin
      access_q <= 1'b0;
    end else begin
      access_q <= hsel && hready && htrans[1];
    end
  end

  always_ff @(posedge hclk) begin
    write_q <= hwrite;
    index_q <= haddr[11:2];
  end

  // Data phase writes
  assign write = access_q && write_q;
  assign config_write = write && (index_q == PASS_LIMIT || (index_q >= THRESHOLD0 && index_q < SYMBOLS));
  assign snapshot_write = write && index_q == SNAPSHOT && hwdata[0] && !snapshot_busy;

  assign written_limit = (hwdata[2:0] == 3'd0) ? 3'd1
                       : (hwdata[2:0] > PASS_LIMIT_MAX) ? PASS_LIMIT_MAX
                       : hwdata[2:0];

  // Register file, on its own clock gate
  logic file_clk;
  logic [2:0] pass_limit_q;
  logic [14:0] threshold_q [4];
  logic [19:0] allowance_q [4];
  logic [7:0] mu_q [4];

  fhtx_clock_gate u_file_gate (
    .clk(hclk),
    .reset(hreset),
    .enable(config_write),
    .scan_en(scan_en),
    .gated_clk(file_clk)
  );

  always_ff @(posedge file_clk) begin
    if (hreset) begin
      pass_limit_q <= PASS_LIMIT_MAX;
      for (int i = 0; i < 4; i++) begin
        threshold_q[i] <= 15'h7FFF;
        allowance_q[i] <= 20'hFFFFF;
        mu_q[i] <= 8'h80;
      end
    end else if (write) begin
      if (index_q == PASS_LIMIT) begin
        pass_limit_q <= written_limit;
      end
      for (int i = 0; i < 4; i++) begin
        if (index_q == THRESHOLD0 + 10'(i)) begin
          threshold_q[i] <= hwdata[14:0];
        end
        if (index_q == ALLOW1 + 10'(i)) begin
          allowance_q[i] <= hwdata[19:0];
        end
        if (index_q == MU1 + 10'(i)) begin
          mu_q[i] <= hwdata[7:0];
        end
      end
    end
  end

  assign pass_limit = pass_limit_q;
  for (genvar i = 0; i < 4; i++) begin : g_config
    assign threshold[15*i +: 15] = threshold_q[i];
    assign allowance[20*i +: 20] = allowance_q[i];
    assign mu[8*i +: 8] = mu_q[i];
  end

  // Read data in the data phase
  always_comb begin
    hrdata = '0;
    if (access_q && !write_q) begin
      if (index_q == PASS_LIMIT) begin
        hrdata[2:0] = pass_limit_q;
      end
      if (index_q == SNAPSHOT) begin
        hrdata[0] = snapshot_busy;
      end
      for (int i = 0; i < 4; i++) begin
        if (index_q == THRESHOLD0 + 10'(i)) begin
          hrdata[14:0] = threshold_q[i];
        end
        if (index_q == ALLOW1 + 10'(i)) begin
          hrdata[19:0] = allowance_q[i];
        end
        if (index_q == MU1 + 10'(i)) begin
          hrdata[7:0] = mu_q[i];
        end
      end
      for (int i = 0; i < 5; i++) begin
        if (index_q == SYMBOLS + 10'(i)) begin
          hrdata[15:0] = counters[16*i +: 16];
        end
      end
    end
  end

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

endmodule
