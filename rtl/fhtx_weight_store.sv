// Weight store with the current-slot and next-slot macros W0 and W1. The loader writes
// the next-slot macro while the precoder reads the current one, and the two swap roles
// at a symbol start that asks for a new slot while a complete set is pending. Each group
// start fetches the following group's word, and the group's own 128 bits move into the
// register beside the precoder in step with the group's first pair.
module fhtx_weight_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         message_start,
  input  logic         message_done,
  input  logic         symbol_start,
  input  logic         new_slot,
  input  logic         fetch,
  input  logic [7:0]   fetch_address,
  input  logic         fetch_half,
  input  logic         advance,
  output logic [127:0] weight
);

  logic current_q;
  logic pending_q;
  logic in_use_q;
  logic swap;
  logic [1:0] fetch_q;
  logic [7:0] fetch_address_q;
  logic fetch_half_q;
  logic [1:0] fetch_macro_q;
  logic next_macro_q;
  logic [1:0] advance_q;
  logic [1:0] macro_read;
  logic [1:0] macro_write;
  logic [7:0] macro_address [2];
  logic [127:0] macro_read_data [2];
  logic [127:0] weight_q;

  // Slot roles and pending set
  assign swap = symbol_start & new_slot & pending_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_q <= 1'b0;
      pending_q <= 1'b0;
      in_use_q <= 1'b0;
    end else begin
      if (swap) begin
        current_q <= ~current_q;
        in_use_q <= 1'b1;
      end
      if (message_start || swap) begin
        pending_q <= 1'b0;
      end else if (message_done) begin
        pending_q <= 1'b1;
      end
    end
  end

  // Fetch request
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_q <= '0;
      advance_q <= '0;
    end else begin
      fetch_q <= {fetch_q[0], fetch};
      advance_q <= {advance_q[0], advance};
    end
  end

  always_ff @(posedge clk) begin
    fetch_address_q <= fetch_address;
    fetch_half_q <= fetch_half;
    fetch_macro_q <= {fetch_macro_q[0], current_q};
    if (fetch_q[1]) begin
      next_macro_q <= fetch_macro_q[1];
    end
  end

  // Macros
  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign macro_read[m] = fetch_q[0] & (current_q == m[0]);
    assign macro_write[m] = write & (current_q != m[0]);
    assign macro_address[m] = macro_write[m] ? write_address : fetch_address_q;
  end

  fhtx_sram_256x256 u_w0 (
    .clk(clk),
    .rst(rst),
    .read(macro_read[0]),
    .read_half(fetch_half_q),
    .write(macro_write[0]),
    .address(macro_address[0]),
    .write_data(write_data),
    .read_data(macro_read_data[0])
  );

  fhtx_sram_256x256 u_w1 (
    .clk(clk),
    .rst(rst),
    .read(macro_read[1]),
    .read_half(fetch_half_q),
    .write(macro_write[1]),
    .address(macro_address[1]),
    .write_data(write_data),
    .read_data(macro_read_data[1])
  );

  // Current group beside the precoder, zero until a set is in use
  always_ff @(posedge clk) begin
    if (advance_q[1]) begin
      weight_q <= in_use_q ? macro_read_data[next_macro_q] : '0;
    end
  end

  assign weight = weight_q;

endmodule
