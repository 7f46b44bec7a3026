// Shared formats and pipeline constants of the fhtx engine
package fhtx_pkg;

  // Carrier
  localparam int NUM_PRBS = 273;
  localparam int NUM_SUBCARRIERS = 3276;
  localparam int NUM_PAIRS = 1638;
  localparam int NUM_ANTENNAS = 4;
  localparam int NUM_LAYERS = 4;
  localparam int NUM_GROUPS = 69;

  // Number formats
  localparam int SAMPLE_W = 16;
  localparam int CORR_W = 8;
  localparam int CORR_SHIFT = 6;
  localparam int THRESHOLD_W = 15;
  localparam int MU_W = 8;
  localparam int ALLOW_W = 20;
  localparam int RESIDUE_W = 17;
  localparam int FILTERED_W = 21;
  localparam int GRID_WORD_W = 39;

  // Precoder and clip lane
  // (section kept by the precoder and lane designers)
  // P leaves the precoder unrounded, as bits 34 to 15 of acc + 2^14 - 1 with
  // a round-up bit above them. The lane finishes the rounding and both
  // saturations in its correction add.
  localparam int PRE_W = 21;
  localparam int PRECODER_LATENCY = 4;
  localparam int CLIP_Y_LATENCY = 1;
  localparam int CLIP_PEAK_LATENCY = 4;
  localparam int CLIP_RES_LATENCY = 13;

  // Rows left after a number of 3:2 carry-save levels
  function automatic int csa_rows(int rows, int levels);
    int remaining = rows;
    for (int level = 0; level < levels; level++) begin
      if (remaining > 2) begin
        remaining = remaining - remaining / 3;
      end
    end
    return remaining;
  endfunction

  // 3:2 levels that bring rows down to two
  function automatic int csa_depth(int rows);
    int levels = 0;
    while (csa_rows(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // Radix-4 Booth digits of a signed value, {neg, two, one} per digit
  function automatic logic [47:0] booth_encode(logic [31:0] value, int digits);
    logic [32:0] bits;
    logic [2:0] window;
    logic [47:0] encoded;
    bits = {value, 1'b0};
    encoded = '0;
    for (int j = 0; j < digits; j++) begin
      window = bits[2*j +: 3];
      encoded[3*j + 2] = window[2] & ~(window[1] & window[0]);
      encoded[3*j + 1] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
      encoded[3*j] = window[1] ^ window[0];
    end
    return encoded;
  endfunction

  // Constant that restores the inverted sign bits of Booth rows
  function automatic logic [63:0] booth_offset(int multiplicand_w, int digits);
    logic [63:0] total;
    total = '0;
    for (int j = 0; j < digits; j++) begin
      total = total - (64'd1 << (multiplicand_w + 2 * j));
    end
    return total;
  endfunction

  // Residue filter, correction update and compressor
  // (section kept by the back-end datapath designers)
  // Latencies at two lanes. At one lane the filter takes up to 4 cycles and the
  // compressor 14.
  localparam int FILTER_LATENCY = 3;
  localparam int UPDATE_LATENCY = 4;
  localparam int COMPRESSOR_LATENCY = 8;
  localparam int FIFO_DEPTH = 32;

  // Carry-save adder on 32-bit rows
  function automatic logic [31:0] csa_sum(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [31:0] csa_carry(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Control
  // (section kept by the control designers)
  // Grid read request to precoder input: macro access, capture at the macro, then
  // the bank select in a register beside the precoder.
  localparam int GRID_READ_LATENCY = 3;
  // Correction read request to lane input: access, capture, then macro select.
  localparam int CORR_READ_LATENCY = 3;
  // FIFO head to the beat taken at the fh_* ports
  localparam int OUTPUT_LATENCY = 1;
  localparam int LATENCY = GRID_READ_LATENCY + PRECODER_LATENCY + CLIP_Y_LATENCY + COMPRESSOR_LATENCY + OUTPUT_LATENCY;
  // Read n is written back at read n + D. D must be odd and must cover the
  // PRB decision, which waits for the read after the PRB's last pair. The EVM
  // checker takes three cycles from the update's output to its decision.
  localparam int WRITEBACK_DISTANCE = 45;
  localparam int WRITEBACK_MIN = 6 + GRID_READ_LATENCY + CLIP_RES_LATENCY + FILTER_LATENCY + UPDATE_LATENCY + 5;
  // Reads pause at a slot start with this many beats in the FIFO, and resume
  // at a slot start with the FIFO empty.
  localparam int PAUSE_BEATS = 8;
  // Tag carried through the precoder, lanes, filter and update
  localparam int TAG_W = 8;
  localparam int TAG_FIRST = 0;
  localparam int TAG_LAST = 1;
  localparam int TAG_PRB_END = 2;
  localparam int TAG_CODE = 3;
  localparam int TAG_ANTENNA = 6;
  // Pass limit at reset and largest accepted value
  function automatic int max_passes(int lanes);
    return (lanes == 1) ? 2 : 5;
  endfunction

endpackage
