// Precoder stage 2 sits behind a chain of twenty buffers, about 300 ps slower than stages 1 and 3
module fhtx (clk, d, y);
  input clk;
  input d;
  output y;
  wire clk_root, clk_late, q0, n0, q1, q2, n3a, n3b, q3;
  wire [20:0] chain;

  BUFx4_ASAP7_75t_R u_clk_root (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_R u_clk_late (.A(clk_root), .Y(clk_late));

  DFFHQNx1_ASAP7_75t_R \u_precoder.operand_q_reg  (.CLK(clk_root), .D(d), .QN(q0));
  INVx1_ASAP7_75t_R u_s1_logic (.A(q0), .Y(n0));
  DFFHQNx1_ASAP7_75t_R \u_precoder.sum_s1_q_reg  (.CLK(clk_late), .D(n0), .QN(q1));

  assign chain[0] = q1;
  BUFx2_ASAP7_75t_R u_chain0 (.A(chain[0]), .Y(chain[1]));
  BUFx2_ASAP7_75t_R u_chain1 (.A(chain[1]), .Y(chain[2]));
  BUFx2_ASAP7_75t_R u_chain2 (.A(chain[2]), .Y(chain[3]));
  BUFx2_ASAP7_75t_R u_chain3 (.A(chain[3]), .Y(chain[4]));
  BUFx2_ASAP7_75t_R u_chain4 (.A(chain[4]), .Y(chain[5]));
  BUFx2_ASAP7_75t_R u_chain5 (.A(chain[5]), .Y(chain[6]));
  BUFx2_ASAP7_75t_R u_chain6 (.A(chain[6]), .Y(chain[7]));
  BUFx2_ASAP7_75t_R u_chain7 (.A(chain[7]), .Y(chain[8]));
  BUFx2_ASAP7_75t_R u_chain8 (.A(chain[8]), .Y(chain[9]));
  BUFx2_ASAP7_75t_R u_chain9 (.A(chain[9]), .Y(chain[10]));
  BUFx2_ASAP7_75t_R u_chain10 (.A(chain[10]), .Y(chain[11]));
  BUFx2_ASAP7_75t_R u_chain11 (.A(chain[11]), .Y(chain[12]));
  BUFx2_ASAP7_75t_R u_chain12 (.A(chain[12]), .Y(chain[13]));
  BUFx2_ASAP7_75t_R u_chain13 (.A(chain[13]), .Y(chain[14]));
  BUFx2_ASAP7_75t_R u_chain14 (.A(chain[14]), .Y(chain[15]));
  BUFx2_ASAP7_75t_R u_chain15 (.A(chain[15]), .Y(chain[16]));
  BUFx2_ASAP7_75t_R u_chain16 (.A(chain[16]), .Y(chain[17]));
  BUFx2_ASAP7_75t_R u_chain17 (.A(chain[17]), .Y(chain[18]));
  BUFx2_ASAP7_75t_R u_chain18 (.A(chain[18]), .Y(chain[19]));
  BUFx2_ASAP7_75t_R u_chain19 (.A(chain[19]), .Y(chain[20]));
  DFFHQNx1_ASAP7_75t_R \u_precoder.sum_s2_q_reg  (.CLK(clk_root), .D(chain[20]), .QN(q2));

  INVx1_ASAP7_75t_R u_s3_logic0 (.A(q2), .Y(n3a));
  INVx1_ASAP7_75t_R u_s3_logic1 (.A(n3a), .Y(n3b));
  DFFHQNx1_ASAP7_75t_R \u_lane0.magnitude_s3_q_reg  (.CLK(clk_root), .D(n3b), .QN(q3));
  INVx1_ASAP7_75t_R u_out (.A(q3), .Y(y));
endmodule
