// Wrapper of one fakeram7_256x256 macro that captures the half of the word asked for
module fhtx_sram_256x256 (
  input  logic         clk,
  input  logic         rst,
  input  logic         read,
  input  logic         read_half,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [127:0] read_data
);

  logic [255:0] macro_read_data;
  logic read_q;
  logic read_half_q;
  logic [127:0] read_data_q;

  fakeram7_256x256 u_macro (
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
    read_half_q <= read_half;
    if (read_q) begin
      read_data_q <= macro_read_data[128*read_half_q +: 128];
    end
  end

  assign read_data = read_data_q;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read && write)) else $error("read and write of one macro in a cycle");
    end
  end

endmodule
