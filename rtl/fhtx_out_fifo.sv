// Output FIFO of compressed beats with a registered head.
// A beat marked last moves into the head only once the commit of its
// antenna-symbol is known, so the final beat waits there for commit_valid while
// later beats are still written behind it. Commits are queued in order.
module fhtx_out_fifo
  import fhtx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        push_valid,
  input  logic [63:0] push_data,
  input  logic        push_last,
  input  logic        commit_valid,
  input  logic        commit,
  output logic        head_valid,
  input  logic        head_ready,
  output logic [63:0] head_data,
  output logic        head_last,
  output logic        head_commit,
  output logic [5:0]  count
);

  localparam int POINTER_W = $clog2(FIFO_DEPTH);

  // Storage behind the head. It has FIFO_DEPTH entries, not FIFO_DEPTH - 1,
  // because the head stays empty while a final beat waits for its commit.
  logic [64:0] store_q [FIFO_DEPTH];
  logic [POINTER_W-1:0] write_pointer_q;
  logic [POINTER_W-1:0] read_pointer_q;
  logic [5:0] store_count_q;

  // Commits not yet joined to their last beat. Two entries cover the next
  // antenna-symbol committing early (at the pass limit) while the final beat
  // of this one still waits behind a stalled framer.
  logic [1:0] commit_queue_q;
  logic commit_write_q;
  logic commit_read_q;
  logic [1:0] commit_count_q;

  logic pop;
  logic head_open;
  logic store_empty;
  logic candidate_present;
  logic [63:0] candidate_data;
  logic candidate_last;
  logic commit_available;
  logic commit_value;
  logic load;
  logic take_commit;
  logic store_read;
  logic store_write;

  assign pop = head_valid && head_ready;
  assign head_open = !head_valid || pop;
  assign store_empty = (store_count_q == 6'd0);
  assign candidate_present = !store_empty || push_valid;
  assign candidate_data = store_empty ? push_data : store_q[read_pointer_q][63:0];
  assign candidate_last = store_empty ? push_last : store_q[read_pointer_q][64];
  assign commit_available = (commit_count_q != 2'd0) || commit_valid;
  assign commit_value = (commit_count_q != 2'd0) ? commit_queue_q[commit_read_q] : commit;
  assign load = head_open && candidate_present && (!candidate_last || commit_available);
  assign take_commit = load && candidate_last;
  assign store_read = load && !store_empty;
  assign store_write = push_valid && !(load && store_empty);

  // Storage
  always_ff @(posedge clk) begin
    if (store_write) begin
      store_q[write_pointer_q] <= {push_last, push_data};
    end

    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      store_count_q <= 6'd0;
    end else begin
      if (store_write) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (store_read) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      store_count_q <= store_count_q + {5'd0, store_write} - {5'd0, store_read};
    end
  end

  // Head register
  always_ff @(posedge clk) begin
    if (load) begin
      head_data <= candidate_data;
    end

    if (rst) begin
      head_valid <= 1'b0;
      head_last <= 1'b0;
      head_commit <= 1'b0;
      count <= 6'd0;
    end else begin
      if (load) begin
        head_valid <= 1'b1;
        head_last <= candidate_last;
        head_commit <= candidate_last && commit_value;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
      count <= count + {5'd0, push_valid} - {5'd0, pop};
    end
  end

  // Commit queue
  always_ff @(posedge clk) begin
    if (commit_valid) begin
      commit_queue_q[commit_write_q] <= commit;
    end

    if (rst) begin
      commit_write_q <= 1'b0;
      commit_read_q <= 1'b0;
      commit_count_q <= 2'd0;
    end else begin
      if (commit_valid) begin
        commit_write_q <= !commit_write_q;
      end
      if (take_commit) begin
        commit_read_q <= !commit_read_q;
      end
      commit_count_q <= commit_count_q + {1'b0, commit_valid} - {1'b0, take_commit};
    end
  end

  // Overflow checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push_valid && count == 6'(FIFO_DEPTH) && !pop))
        else $error("output FIFO: push while full");
      assert (!(commit_valid && commit_count_q == 2'd2))
        else $error("output FIFO: more than two commits ahead of their last beats");
    end
  end

endmodule
