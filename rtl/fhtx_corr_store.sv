// Correction store with macros C0 to C3, pair q in C(q mod 4) at q div 4. Reads follow
// the grid reads at a fixed offset, so that each pair's stored correction meets the
// lane's correction add. The new words come back from the EVM checker in read order and
// wait in a queue of D entries until read n + D, or one a cycle after the pass's last
// read, and a PRB's words go out only as its decision allows.
module fhtx_corr_store
  import fhtx_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                read,
  input  logic [12:0]         read_pair,
  input  logic                read_pass_end,
  input  logic                pass_start,
  input  logic [3:0]          pass_antennas,
  input  logic                pass_one,
  output logic [LANES*16-1:0] corr,
  input  logic                entry_valid,
  input  logic [31:0]         entry_data,
  input  logic                decision_valid,
  input  logic                decision_write,
  input  logic                decision_zero,
  output logic                idle
);

  localparam int DISTANCE = WRITEBACK_DISTANCE;
  localparam int SLOT_DELAY = GRID_READ_LATENCY + PRECODER_LATENCY - CORR_READ_LATENCY - 1;
  localparam int INDEX_W = $clog2(DISTANCE);
  localparam int DECISIONS = 16;

  function automatic logic [2:0] first_antenna(logic [3:0] mask);
    logic [2:0] found;
    found = 3'b100;
    for (int a = 3; a >= 0; a--) begin
      if (mask[a]) begin
        found = 3'(a);
      end
    end
    return found;
  endfunction

  function automatic logic [2:0] next_antenna(logic [3:0] mask, logic [1:0] after);
    logic [2:0] found;
    found = 3'b100;
    for (int a = 3; a >= 0; a--) begin
      if (mask[a] && a > after) begin
        found = 3'(a);
      end
    end
    return found;
  endfunction

  if (DISTANCE % 2 == 0 || DISTANCE < WRITEBACK_MIN) begin : g_distance_check
    $fatal(1, "WRITEBACK_DISTANCE must be odd and at least %0d", WRITEBACK_MIN);
  end

  if (SLOT_DELAY < 0) begin : g_slot_check
    $fatal(1, "the precoder is too short for the correction read");
  end

  // Slot stream, delayed from the grid read
  logic slot;
  logic [12:0] slot_pair;
  logic slot_end;

  if (SLOT_DELAY == 0) begin : g_no_delay
    assign slot = read;
    assign slot_pair = read_pair;
    assign slot_end = read_pass_end;
  end else begin : g_delay
    logic slot_q [SLOT_DELAY];
    logic slot_end_q [SLOT_DELAY];
    logic [12:0] slot_pair_q [SLOT_DELAY];

    always_ff @(posedge clk) begin
      if (rst) begin
        for (int i = 0; i < SLOT_DELAY; i++) begin
          slot_q[i] <= 1'b0;
          slot_end_q[i] <= 1'b0;
        end
      end else begin
        slot_q[0] <= read;
        slot_end_q[0] <= read_pass_end;
        for (int i = 1; i < SLOT_DELAY; i++) begin
          slot_q[i] <= slot_q[i-1];
          slot_end_q[i] <= slot_end_q[i-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      slot_pair_q[0] <= read_pair;
      for (int i = 1; i < SLOT_DELAY; i++) begin
        slot_pair_q[i] <= slot_pair_q[i-1];
      end
    end

    assign slot = slot_q[SLOT_DELAY-1];
    assign slot_pair = slot_pair_q[SLOT_DELAY-1];
    assign slot_end = slot_end_q[SLOT_DELAY-1];
  end

  // Write-back timing
  logic [INDEX_W:0] outstanding_q;
  logic flush_q;
  logic write_now;

  assign write_now = (slot && outstanding_q == (INDEX_W+1)'(DISTANCE)) || (flush_q && outstanding_q != '0);

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      outstanding_q <= '0;
      flush_q <= 1'b0;
    end else begin
      outstanding_q <= outstanding_q + (INDEX_W+1)'(slot) - (INDEX_W+1)'(write_now);
      if (slot_end) begin
        flush_q <= 1'b1;
      end else if (outstanding_q == (INDEX_W+1)'(1) && write_now) begin
        flush_q <= 1'b0;
      end
    end
  end

  assign idle = !flush_q && outstanding_q == '0;

  // Queue of new words
  logic [31:0] entry_q [DISTANCE];
  logic [INDEX_W-1:0] produce_q;
  logic [INDEX_W-1:0] consume_q;

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      entry_q[produce_q] <= entry_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      produce_q <= '0;
      consume_q <= '0;
    end else begin
      if (entry_valid) begin
        produce_q <= (produce_q == INDEX_W'(DISTANCE - 1)) ? '0 : produce_q + INDEX_W'(1);
      end
      if (write_now) begin
        consume_q <= (consume_q == INDEX_W'(DISTANCE - 1)) ? '0 : consume_q + INDEX_W'(1);
      end
    end
  end

  // PRB decisions, one for every six words
  logic [1:0] decision_q [DECISIONS];
  logic [3:0] decision_in_q;
  logic [3:0] decision_out_q;
  logic [2:0] prb_word_q;
  logic decision_pop;
  logic head_write;
  logic head_zero;

  assign head_write = decision_q[decision_out_q][1];
  assign head_zero = decision_q[decision_out_q][0];
  assign decision_pop = write_now && prb_word_q == 3'd5;

  always_ff @(posedge clk) begin
    if (decision_valid) begin
      decision_q[decision_in_q] <= {decision_write, decision_zero};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      decision_in_q <= '0;
      decision_out_q <= '0;
      prb_word_q <= '0;
    end else begin
      if (decision_valid) begin
        decision_in_q <= decision_in_q + 4'd1;
      end
      if (decision_pop) begin
        decision_out_q <= decision_out_q + 4'd1;
      end
      if (write_now) begin
        prb_word_q <= (prb_word_q == 3'd5) ? 3'd0 : prb_word_q + 3'd1;
      end
    end
  end

  // Write cursor, in read order over the pass's antennas
  logic [1:0] write_antenna_q;
  logic [10:0] write_index_q;
  logic [12:0] write_pair_q;
  logic [3:0] antennas_q;
  logic [2:0] first;
  logic [2:0] following;

  assign first = first_antenna(pass_antennas);
  assign following = next_antenna(antennas_q, write_antenna_q);

  always_ff @(posedge clk) begin
    if (pass_start) begin
      antennas_q <= pass_antennas;
      write_antenna_q <= first[1:0];
      write_index_q <= '0;
      write_pair_q <= 13'(NUM_PAIRS) * 13'(first[1:0]);
    end else if (write_now) begin
      if (write_index_q == 11'(NUM_PAIRS - 1)) begin
        write_antenna_q <= following[1:0];
        write_index_q <= '0;
        write_pair_q <= 13'(NUM_PAIRS) * 13'(following[1:0]);
      end else begin
        write_index_q <= write_index_q + 11'd1;
        write_pair_q <= write_pair_q + 13'd1;
      end
    end
  end

  // Macro requests, registered next to the macros
  logic [3:0] macro_read;
  logic [3:0] macro_write;
  logic [3:0] macro_read_q;
  logic [3:0] macro_write_q;
  logic [10:0] macro_address_q [4];
  logic [38:0] write_data_q;
  logic [38:0] macro_read_data [4];

  for (genvar m = 0; m < 4; m++) begin : g_request
    assign macro_read[m] = slot && !pass_one && slot_pair[1:0] == m[1:0];
    assign macro_write[m] = write_now && head_write && write_pair_q[1:0] == m[1:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        macro_read_q[m] <= 1'b0;
        macro_write_q[m] <= 1'b0;
      end else begin
        macro_read_q[m] <= macro_read[m];
        macro_write_q[m] <= macro_write[m];
      end
    end

    always_ff @(posedge clk) begin
      macro_address_q[m] <= macro_write[m] ? write_pair_q[12:2] : slot_pair[12:2];
    end
  end

  always_ff @(posedge clk) begin
    write_data_q <= {7'd0, head_zero ? 32'd0 : entry_q[consume_q]};
  end

  fhtx_sram_2048x39 u_c0 (
    .clk(clk),
    .rst(rst),
    .read(macro_read_q[0]),
    .write(macro_write_q[0]),
    .address(macro_address_q[0]),
    .write_data(write_data_q),
    .read_data(macro_read_data[0])
  );

  fhtx_sram_2048x39 u_c1 (
    .clk(clk),
    .rst(rst),
    .read(macro_read_q[1]),
    .write(macro_write_q[1]),
    .address(macro_address_q[1]),
    .write_data(write_data_q),
    .read_data(macro_read_data[1])
  );

  fhtx_sram_2048x39 u_c2 (
    .clk(clk),
    .rst(rst),
    .read(macro_read_q[2]),
    .write(macro_write_q[2]),
    .address(macro_address_q[2]),
    .write_data(write_data_q),
    .read_data(macro_read_data[2])
  );

  fhtx_sram_2048x39 u_c3 (
    .clk(clk),
    .rst(rst),
    .read(macro_read_q[3]),
    .write(macro_write_q[3]),
    .address(macro_address_q[3]),
    .write_data(write_data_q),
    .read_data(macro_read_data[3])
  );

  // Read data to the lanes, zero where nothing was read
  logic [1:0] read_valid_q;
  logic [1:0] read_macro_q [2];
  logic [LANES*16-1:0] corr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= '0;
    end else begin
      read_valid_q <= {read_valid_q[0], |macro_read_q};
    end
  end

  always_ff @(posedge clk) begin
    read_macro_q[0] <= macro_read_q[1] ? 2'd1 : macro_read_q[2] ? 2'd2 : macro_read_q[3] ? 2'd3 : 2'd0;
    read_macro_q[1] <= read_macro_q[0];
    corr_q <= read_valid_q[1] ? macro_read_data[read_macro_q[1]][LANES*16-1:0] : '0;
  end

  assign corr = corr_q;

`ifndef SYNTHESIS
  // Checks. The counts of queued words and decisions are for these checks alone.
  logic [INDEX_W:0] available_q;
  logic [4:0] decision_count_q;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      available_q <= '0;
      decision_count_q <= '0;
    end else begin
      available_q <= available_q + (INDEX_W+1)'(entry_valid) - (INDEX_W+1)'(write_now);
      decision_count_q <= decision_count_q + 5'(decision_valid) - 5'(decision_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int m = 0; m < 4; m++) begin
        assert (!(macro_read[m] && macro_write[m]))
          else $error("correction macro %0d read and written in one cycle", m);
      end
      assert (!(write_now && available_q == '0)) else $error("write-back before its word has arrived");
      assert (!(write_now && decision_count_q == '0)) else $error("write-back before its PRB decision");
      assert (!(entry_valid && available_q == (INDEX_W+1)'(DISTANCE)))
        else $error("write-back queue overflow");
    end
  end
`endif

endmodule
