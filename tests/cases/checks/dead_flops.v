// Six flops: three reach an output port or a macro input, three do not. u_pipe_q feeds the
// output through u_out_q; u_addr_q drives an address pin of the macro. u_count_q only feeds itself
// through an inverter (a counter that nothing reads), and u_tail_q feeds u_end_q, whose output
// has no reader.
module fhtx (clk, a, y);
  input clk;
  input a;
  output y;
  wire pipe_n, addr_n, count_n, count_d, tail_n, end_n;
  wire [255:0] rd;
  DFFHQNx1_ASAP7_75t_L u_pipe_q (.CLK(clk), .D(a), .QN(pipe_n));
  DFFHQNx1_ASAP7_75t_L u_out_q (.CLK(clk), .D(pipe_n), .QN(y));
  DFFHQNx1_ASAP7_75t_L u_addr_q (.CLK(clk), .D(a), .QN(addr_n));
  fakeram7_256x256 u_ram (.clk(clk), .addr_in({7'b0, addr_n}), .ce_in(a), .we_in(1'b0),
    .wd_in(256'b0), .rd_out(rd));
  DFFHQNx1_ASAP7_75t_L u_count_q (.CLK(clk), .D(count_d), .QN(count_n));
  INVx1_ASAP7_75t_L u_count_inv (.A(count_n), .Y(count_d));
  DFFHQNx1_ASAP7_75t_L u_tail_q (.CLK(clk), .D(a), .QN(tail_n));
  DFFHQNx1_ASAP7_75t_L u_end_q (.CLK(clk), .D(tail_n), .QN(end_n));
endmodule
