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
  input  logic                 gate_rst,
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
  // The PRB sum is kept in carry-save form, so that the pair rate loop holds
  // a single full-adder level.
  logic entry_valid_q;
  logic [31:0] entry_data_q;
  logic restart_q;
  logic [20:0] sum_q;
  logic [20:0] carry_q;
  logic [20:0] sum_base;
  logic [20:0] carry_base;
  logic [20:0] error;
  logic [20:0] sum_next;
  logic [20:0] carry_next;
  logic check_q;
  logic [20:0] prb_sum_q;
  logic [20:0] prb_carry_q;
  logic [19:0] prb_limit_q;
  logic prb_limited_q;
  logic [1:0] prb_antenna_q;
  logic [2:0] code;
  logic [1:0] limit_index;

  assign sum_base = restart_q ? '0 : sum_q;
  assign carry_base = restart_q ? '0 : carry_q;
  assign error = 21'(in_err);
  assign sum_next = sum_base ^ carry_base ^ error;
  assign carry_next = {(sum_base[19:0] & carry_base[19:0]) | (sum_base[19:0] & error[19:0]) | (carry_base[19:0] & error[19:0]), 1'b0};

  assign code = in_tag[TAG_CODE +: 3];
  assign limit_index = code[1:0] - 2'd1;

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
      carry_q <= carry_next;
    end
    if (in_valid && in_tag[TAG_PRB_END]) begin
      prb_sum_q <= sum_next;
      prb_carry_q <= carry_next;
      prb_limit_q <= allowance[20*limit_index +: 20];
      prb_limited_q <= (code >= 3'd1) && (code <= 3'd4);
      prb_antenna_q <= in_tag[TAG_ANTENNA +: 2];
    end
  end

  assign entry_valid = entry_valid_q;
  assign entry_data = entry_data_q;

  // Allowance compare
  // The sum is over the limit when sum - limit, taken to 21 bits, is not
  // negative. Its sign needs the carry into bit 20 of the two rows left after
  // adding ~limit, which we form from two 10-bit halves to keep the carry
  // chain short.
  logic [20:0] difference_sum;
  logic [20:0] difference_carry;
  logic [10:0] low_half;
  logic [10:0] high_half;
  logic high_propagate;
  logic carry_high;
  logic compared_q;
  logic over_q;
  logic [1:0] compared_antenna_q;
  logic frozen;
  logic write;

  assign difference_sum = prb_sum_q ^ prb_carry_q ^ ~21'(prb_limit_q);
  assign difference_carry = {(prb_sum_q[19:0] & prb_carry_q[19:0]) | (prb_sum_q[19:0] & ~prb_limit_q) | (prb_carry_q[19:0] & ~prb_limit_q), 1'b1};
  assign low_half = {1'b0, difference_sum[9:0]} + {1'b0, difference_carry[9:0]};
  assign high_half = {1'b0, difference_sum[19:10]} + {1'b0, difference_carry[19:10]};
  assign high_propagate = &(difference_sum[19:10] ^ difference_carry[19:10]);
  assign carry_high = high_half[10] | (high_propagate & low_half[10]);

  always_ff @(posedge clk) begin
    if (rst) begin
      compared_q <= 1'b0;
    end else begin
      compared_q <= check_q;
    end
  end

  always_ff @(posedge clk) begin
    over_q <= prb_limited_q && !(difference_sum[20] ^ difference_carry[20] ^ carry_high);
    compared_antenna_q <= prb_antenna_q;
  end

  // Frozen map, on its own clock gate
  logic map_clk;
  logic map_clear;
  logic [NUM_PRBS-1:0] map_q [NUM_ANTENNAS];

  assign map_clear = pass_start && pass_one;

  fhtx_clock_gate u_map_gate (
    .clk(clk),
    .reset(gate_rst),
    .enable(map_clear || compared_q),
    .scan_en(scan_en),
    .gated_clk(map_clk)
  );

  always_ff @(posedge map_clk) begin
    for (int a = 0; a < NUM_ANTENNAS; a++) begin
      if (rst || map_clear) begin
        map_q[a] <= '0;
      end else if (compared_q && compared_antenna_q == 2'(a)) begin
        map_q[a] <= {map_q[a][0] || over_q, map_q[a][NUM_PRBS-1:1]};
      end
    end
  end

  assign frozen = map_q[compared_antenna_q][0];
  assign write = pass_one || (!frozen && !over_q);

  // Decision
  logic decision_valid_q;
  logic decision_write_q;
  logic decision_zero_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid_q <= 1'b0;
    end else begin
      decision_valid_q <= compared_q;
    end
  end

  always_ff @(posedge clk) begin
    decision_write_q <= write;
    decision_zero_q <= over_q;
  end

  assign decision_valid = decision_valid_q;
  assign decision_write = decision_write_q;
  assign decision_zero = decision_zero_q;

  always_ff @(posedge clk) begin
    if (!rst && compared_q && write && !(pass_one && over_q)) begin
      assert (!prb_limited_q || 20'(prb_sum_q + prb_carry_q) < prb_limit_q) else $error("PRB written at or over its allowance");
    end
  end

endmodule
