// Wrapper of one fakeram7_2048x39 macro
module fhtx_sram_2048x39 (
  input  logic        clk,
  input  logic        rst,
  input  logic        read,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  logic [38:0] macro_read_data;
  logic read_q;
  logic [38:0] read_data_q;

  fakeram7_2048x39 u_macro (
    .clk(clk),
    .ce_in(read | write),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(macro_read_data)
  );

  // The macro drives X after a cycle without a read, so capture only after one
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read & ~write;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      read_data_q <= macro_read_data;
    end
  end

  assign read_data = read_data_q;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read && write)) else $error("read and write of one macro in a cycle");
    end
  end

endmodule
