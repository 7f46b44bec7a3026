// EVM checker. We sum the error of each PRB over its pairs and compare the sum with the
// allowance of its modulation. A PRB under its allowance is written back, and one at or
// over it is frozen for the rest of the symbol and keeps its stored correction (in pass
// 1 it gets six zero words). The frozen map is one 273-bit ring per antenna that turns
// by one PRB at each decision, so the current PRB's bit is always at position 0.
module fhtx_evm_checker
  import fhtx_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 pass_start,
  input  logic                 pass_one,
  input  logic [79:0]          allowance,
  input  logic                 in_valid,
  input  logic [LANES*16-1:0]  in_corr_new,
  input  logic [17:0]          in_err,
  input  logic [TAG_W-1:0]     in_tag,
  output logic                 entry_valid,
  output logic [31:0]          entry_data,
  output logic                 decision_valid,
  output logic                 decision_write,
  output logic                 decision_zero
);

  // Entries and PRB sums
  logic entry_valid_q;
  logic [31:0] entry_data_q;
  logic restart_q;
  logic [18:0] sum_q;
  logic [18:0] sum_next;
  logic check_q;
  logic [18:0] prb_sum_q;
  logic [2:0] prb_code_q;
  logic [1:0] prb_antenna_q;

  assign sum_next = (restart_q ? 19'd0 : sum_q) + 19'(in_err);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q <= 1'b0;
      restart_q <= 1'b1;
      check_q <= 1'b0;
    end else begin
      entry_valid_q <= in_valid;
      check_q <= in_valid && in_tag[TAG_PRB_END];
      if (pass_start) begin
        restart_q <= 1'b1;
      end else if (in_valid) begin
        restart_q <= in_tag[TAG_PRB_END];
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_data_q <= 32'(in_corr_new);
    if (in_valid) begin
      sum_q <= sum_next;
    end
    if (in_valid && in_tag[TAG_PRB_END]) begin
      prb_sum_q <= sum_next;
      prb_code_q <= in_tag[TAG_CODE +: 3];
      prb_antenna_q <= in_tag[TAG_ANTENNA +: 2];
    end
  end

  assign entry_valid = entry_valid_q;
  assign entry_data = entry_data_q;

  // Allowance compare
  logic [19:0] limit;
  logic [1:0] limit_index;
  logic limited;
  logic over;
  logic frozen;
  logic write;

  assign limited = (prb_code_q >= 3'd1) && (prb_code_q <= 3'd4);
  assign limit_index = prb_code_q[1:0] - 2'd1;
  assign limit = allowance[20*limit_index +: 20];
  assign over = limited && (20'(prb_sum_q) >= limit);

  // Frozen map, on its own clock gate
  logic map_clk;
  logic map_clear;
  logic [NUM_PRBS-1:0] map_q [NUM_ANTENNAS];

  assign map_clear = pass_start && pass_one;

  fhtx_clock_gate u_map_gate (
    .clk(clk),
    .reset(rst),
    .enable(map_clear || check_q),
    .scan_en(scan_en),
    .gated_clk(map_clk)
  );

  always_ff @(posedge map_clk) begin
    for (int a = 0; a < NUM_ANTENNAS; a++) begin
      if (rst || map_clear) begin
        map_q[a] <= '0;
      end else if (check_q && prb_antenna_q == 2'(a)) begin
        map_q[a] <= {map_q[a][0] || over, map_q[a][NUM_PRBS-1:1]};
      end
    end
  end

  assign frozen = map_q[prb_antenna_q][0];
  assign write = pass_one || (!frozen && !over);

  // Decision
  logic decision_valid_q;
  logic decision_write_q;
  logic decision_zero_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid_q <= 1'b0;
    end else begin
      decision_valid_q <= check_q;
    end
  end

  always_ff @(posedge clk) begin
    decision_write_q <= write;
    decision_zero_q <= over;
  end

  assign decision_valid = decision_valid_q;
  assign decision_write = decision_write_q;
  assign decision_zero = decision_zero_q;

  always_ff @(posedge clk) begin
    if (!rst && check_q && write && !(pass_one && over)) begin
      assert (!limited || 20'(prb_sum_q) < limit) else $error("PRB written at or over its allowance");
    end
  end

endmodule
