// Loader of the symbol stream. A header beat selects a weight or a grid message. Weight
// beats are assembled into 256-bit words for the next-slot macro, and each grid beat is
// written to both macros of the bank that the message fills. Because sym_ready is
// registered, one beat can follow a grid header that must wait for its bank, and we
// hold that beat until the bank is free.
module fhtx_loader
  import fhtx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic         beat_last,
  input  logic [1:0]   bank_free,
  output logic         ready,
  output logic         busy,
  output logic         grid_write,
  output logic         grid_write_bank,
  output logic [10:0]  grid_write_address,
  output logic [70:0]  grid_write_data,
  output logic         grid_done,
  output logic         grid_done_bank,
  output logic         grid_new_slot,
  output logic         weight_write,
  output logic [7:0]   weight_write_address,
  output logic [255:0] weight_write_data,
  output logic         weight_start,
  output logic         weight_done,
  output logic         malformed
);

  typedef enum logic [2:0] {
    IDLE,
    WEIGHT,
    GRID_WAIT,
    GRID_PRB,
    GRID_SUBCARRIER,
    DROP
  } state_t;

  localparam int WEIGHT_BEATS = 552;

  state_t state_q;
  state_t state_next;
  logic hold_valid_q;
  logic [63:0] hold_data_q;
  logic hold_last_q;
  logic bank_q;
  logic new_slot_q;
  logic [9:0] weight_beat_q;
  logic [8:0] prb_q;
  logic [2:0] subcarrier_q;
  logic [10:0] pair_q;
  logic [6:0] prb_fields_q;

  logic present;
  logic [63:0] data;
  logic last;
  logic take;
  logic hold_next;
  logic [3:0] message_type;
  logic [2:0] code;
  logic prb_end;
  logic message_end;

  logic grid_write_q;
  logic grid_write_bank_q;
  logic [10:0] grid_write_address_q;
  logic [70:0] grid_write_data_q;
  logic grid_done_q;
  logic weight_write_q;
  logic [7:0] weight_write_address_q;
  logic [255:0] weight_word_q;
  logic weight_start_q;
  logic weight_done_q;
  logic malformed_q;

  // Beat to handle: the held one first
  assign present = hold_valid_q | beat_valid;
  assign data = hold_valid_q ? hold_data_q : beat_data;
  assign last = hold_valid_q ? hold_last_q : beat_last;
  assign take = present & (state_q != GRID_WAIT);

  assign message_type = data[63:60];
  assign code = data[2:0];
  assign prb_end = (subcarrier_q == 3'd5);
  assign message_end = prb_end & (prb_q == 9'(NUM_PRBS - 1));

  // Message parser
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (take) begin
          if (last) begin
            state_next = IDLE;
          end else if (message_type == 4'd1) begin
            state_next = WEIGHT;
          end else if (message_type == 4'd2) begin
            if (bank_free[bank_q]) begin
              state_next = GRID_PRB;
            end else begin
              state_next = GRID_WAIT;
            end
          end else begin
            state_next = DROP;
          end
        end
      end
      WEIGHT: begin
        if (take) begin
          if (last) begin
            state_next = IDLE;
          end else if (weight_beat_q == 10'(WEIGHT_BEATS - 1)) begin
            state_next = DROP;
          end
        end
      end
      GRID_WAIT: begin
        if (bank_free[bank_q]) begin
          state_next = GRID_PRB;
        end
      end
      GRID_PRB: begin
        if (take) begin
          if (last) begin
            state_next = IDLE;
          end else if (code > 3'd4) begin
            state_next = DROP;
          end else begin
            state_next = GRID_SUBCARRIER;
          end
        end
      end
      GRID_SUBCARRIER: begin
        if (take) begin
          if (last) begin
            state_next = IDLE;
          end else if (message_end) begin
            state_next = DROP;
          end else if (prb_end) begin
            state_next = GRID_PRB;
          end
        end
      end
      // DROP
      default: begin
        if (take && last) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // Held beat behind a waiting grid header
  assign hold_next = (hold_valid_q & ~take) | (beat_valid & ~hold_valid_q & ~take);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !hold_valid_q) begin
      hold_data_q <= beat_data;
      hold_last_q <= beat_last;
    end
  end

  assign ready = (state_next != GRID_WAIT) & ~hold_next;

  // Message counters
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_q <= 1'b0;
    end else if (take && state_q == GRID_SUBCARRIER && last && message_end) begin
      bank_q <= ~bank_q;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      if (state_q == IDLE) begin
        new_slot_q <= data[0];
        weight_beat_q <= '0;
        prb_q <= '0;
        pair_q <= '0;
      end
      if (state_q == WEIGHT) begin
        weight_beat_q <= weight_beat_q + 10'd1;
      end
      if (state_q == GRID_PRB) begin
        prb_fields_q <= data[6:0];
        subcarrier_q <= '0;
      end
      if (state_q == GRID_SUBCARRIER) begin
        subcarrier_q <= subcarrier_q + 3'd1;
        pair_q <= pair_q + 11'd1;
        if (prb_end) begin
          prb_q <= prb_q + 9'd1;
        end
      end
    end
  end

  // Grid writes
  always_ff @(posedge clk) begin
    if (rst) begin
      grid_write_q <= 1'b0;
      grid_done_q <= 1'b0;
    end else begin
      grid_write_q <= take & (state_q == GRID_SUBCARRIER);
      grid_done_q <= take & (state_q == GRID_SUBCARRIER) & last & message_end;
    end
  end

  always_ff @(posedge clk) begin
    if (take && state_q == GRID_SUBCARRIER) begin
      grid_write_bank_q <= bank_q;
      grid_write_address_q <= pair_q;
      grid_write_data_q <= {prb_fields_q, data};
    end
  end

  // Weight words, written once their fourth beat is in
  always_ff @(posedge clk) begin
    if (rst) begin
      weight_write_q <= 1'b0;
      weight_start_q <= 1'b0;
      weight_done_q <= 1'b0;
    end else begin
      weight_write_q <= take & (state_q == WEIGHT) & (weight_beat_q[1:0] == 2'd3);
      weight_start_q <= take & (state_q == IDLE) & (message_type == 4'd1);
      weight_done_q <= take & (state_q == WEIGHT) & last & (weight_beat_q == 10'(WEIGHT_BEATS - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (take && state_q == WEIGHT) begin
      // A constant slice a beat, since Yosys fills the rest of a word written
      // through a variable part-select with undefined bits
      for (int part = 0; part < 4; part++) begin
        if (weight_beat_q[1:0] == 2'(part)) begin
          weight_word_q[64*part +: 64] <= data;
        end
      end
      weight_write_address_q <= weight_beat_q[9:2];
    end
  end

  // Malformed messages
  always_ff @(posedge clk) begin
    if (rst) begin
      malformed_q <= 1'b0;
    end else begin
      malformed_q <= 1'b0;
      if (take) begin
        case (state_q)
          IDLE: malformed_q <= (message_type != 4'd1 && message_type != 4'd2) || last;
          WEIGHT: malformed_q <= last != (weight_beat_q == 10'(WEIGHT_BEATS - 1));
          GRID_PRB: malformed_q <= last || code > 3'd4;
          GRID_SUBCARRIER: malformed_q <= last != message_end;
          default: malformed_q <= 1'b0;
        endcase
      end
    end
  end

  assign busy = hold_valid_q | (state_q == GRID_WAIT) | grid_write_q | grid_done_q | weight_write_q
              | weight_start_q | weight_done_q | malformed_q;

  assign grid_write = grid_write_q;
  assign grid_write_bank = grid_write_bank_q;
  assign grid_write_address = grid_write_address_q;
  assign grid_write_data = grid_write_data_q;
  assign grid_done = grid_done_q;
  assign grid_done_bank = grid_write_bank_q;
  assign grid_new_slot = new_slot_q;
  assign weight_write = weight_write_q;
  assign weight_write_address = weight_write_address_q;
  assign weight_write_data = weight_word_q;
  assign weight_start = weight_start_q;
  assign weight_done = weight_done_q;
  assign malformed = malformed_q;

endmodule
