// Grid macro G1 has one register more than G0 on its way to fh_data, and a scan link that must not count
module fhtx (clk, addr, fh_data);
  input clk;
  input [10:0] addr;
  output [1:0] fh_data;
  wire [38:0] g0_data, g1_data;
  wire g0_q, g1_q, g1_wire_q, out0_q, out1_q, low;

  TIELOx1_ASAP7_75t_R u_tie (.L(low));
  fakeram7_2048x39 \u_grid_store.u_g0.u_macro  (.clk(clk), .ce_in(low), .we_in(low), .addr_in(addr), .rd_out(g0_data));
  fakeram7_2048x39 \u_grid_store.u_g1.u_macro  (.clk(clk), .ce_in(low), .we_in(low), .addr_in(addr), .rd_out(g1_data));

  DFFHQNx1_ASAP7_75t_R \u_grid_store.g0_q_reg  (.CLK(clk), .D(g0_data[0]), .QN(g0_q));
  DFFHQNx1_ASAP7_75t_R \u_grid_store.g1_q_reg  (.CLK(clk), .D(g1_data[0]), .QN(g1_q));
  DFFHQNx1_ASAP7_75t_R \u_grid_store.g1_wire_q_reg  (.CLK(clk), .D(g1_q), .QN(g1_wire_q));

  SDFHx1_ASAP7_75t_R \u_compressor.beat_q_reg[0]  (.CLK(clk), .D(g0_q), .SE(low), .SI(g1_q), .QN(out0_q));
  SDFHx1_ASAP7_75t_R \u_compressor.beat_q_reg[1]  (.CLK(clk), .D(g1_wire_q), .SE(low), .SI(out0_q), .QN(out1_q));
  INVx1_ASAP7_75t_R u_out0 (.A(out0_q), .Y(fh_data[0]));
  INVx1_ASAP7_75t_R u_out1 (.A(out1_q), .Y(fh_data[1]));
endmodule
