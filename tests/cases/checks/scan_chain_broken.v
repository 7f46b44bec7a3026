// Eight short scan chains: chain 2 has a flop with SE tied low, chain 5 takes SI from a NAND
module fhtx (clk, fh_commit, fh_last, fh_ready, fh_valid, hclk, hmastlock, hready, hreadyout,
    hresetn, hresp, hsel, hwrite, rst_n, scan_en, scan_mode, sym_last, sym_ready, sym_strobe,
    sym_valid, fh_data, haddr, hburst, hprot, hrdata, hsize, htrans, hwdata, scan_in, scan_out,
    sym_data);
  input clk;
  output fh_commit;
  output fh_last;
  input fh_ready;
  output fh_valid;
  input hclk;
  input hmastlock;
  input hready;
  output hreadyout;
  input hresetn;
  output hresp;
  input hsel;
  input hwrite;
  input rst_n;
  input scan_en;
  input scan_mode;
  input sym_last;
  output sym_ready;
  input sym_strobe;
  input sym_valid;
  output [63:0] fh_data;
  input [11:0] haddr;
  input [2:0] hburst;
  input [3:0] hprot;
  output [31:0] hrdata;
  input [2:0] hsize;
  input [1:0] htrans;
  input [31:0] hwdata;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input [63:0] sym_data;

  wire zero, gated_clk;
  wire c0_1, c0_2;
  wire c1_1, c1_2, c1_3;
  wire c2_1, c2_2, c2_3;
  wire c3_in, c3_1;
  wire c4_1, c4_2;
  wire c5_1, c5_nand, c5_2, c5_3;
  wire c6_1, c6_2, c6_3;
  wire c7_1, c7_2;

  TIELOx1_ASAP7_75t_R u_zero (.L(zero));
  TAPCELL_ASAP7_75t_R u_tap ();
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(zero), .SE(scan_en), .GCLK(gated_clk));

  // Chain 0: two flops and the output buffer
  SDFHx1_ASAP7_75t_R f0_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(c0_1));
  SDFHx1_ASAP7_75t_R f0_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c0_1), .QN(c0_2));
  BUFx2_ASAP7_75t_R b0 (.A(c0_2), .Y(scan_out[0]));

  // Chain 1: three flops, so the chain inverts
  SDFHx1_ASAP7_75t_R f1_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(c1_1));
  SDFHx1_ASAP7_75t_R f1_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c1_1), .QN(c1_2));
  SDFHx1_ASAP7_75t_R f1_2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c1_2), .QN(c1_3));
  BUFx2_ASAP7_75t_R b1 (.A(c1_3), .Y(scan_out[1]));

  // Chain 2: the middle flop never shifts
  SDFHx1_ASAP7_75t_R f2_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[2]), .QN(c2_1));
  SDFHx1_ASAP7_75t_R f2_1 (.CLK(clk), .D(zero), .SE(zero), .SI(c2_1), .QN(c2_2));
  SDFHx1_ASAP7_75t_R f2_2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c2_2), .QN(c2_3));
  BUFx2_ASAP7_75t_R b2 (.A(c2_3), .Y(scan_out[2]));

  // Chain 3: one flop behind an input buffer
  BUFx2_ASAP7_75t_R b3_in (.A(scan_in[3]), .Y(c3_in));
  SDFHx1_ASAP7_75t_R f3_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c3_in), .QN(c3_1));
  BUFx2_ASAP7_75t_R b3 (.A(c3_1), .Y(scan_out[3]));

  // Chain 4: two flops on a clock gate that is closed in function
  SDFHx1_ASAP7_75t_R f4_0 (.CLK(gated_clk), .D(zero), .SE(scan_en), .SI(scan_in[4]), .QN(c4_1));
  SDFHx1_ASAP7_75t_R f4_1 (.CLK(gated_clk), .D(zero), .SE(scan_en), .SI(c4_1), .QN(c4_2));
  BUFx2_ASAP7_75t_R b4 (.A(c4_2), .Y(scan_out[4]));

  // Chain 5: a NAND between two flops
  SDFHx1_ASAP7_75t_R f5_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[5]), .QN(c5_1));
  NAND2xp5_ASAP7_75t_R n5 (.A(c5_1), .B(scan_en), .Y(c5_nand));
  SDFHx1_ASAP7_75t_R f5_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c5_nand), .QN(c5_2));
  SDFHx1_ASAP7_75t_R f5_2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c5_2), .QN(c5_3));
  BUFx2_ASAP7_75t_R b5 (.A(c5_3), .Y(scan_out[5]));

  // Chain 6: two flops and an inverter
  SDFHx1_ASAP7_75t_R f6_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[6]), .QN(c6_1));
  INVx1_ASAP7_75t_R i6 (.A(c6_1), .Y(c6_2));
  SDFHx1_ASAP7_75t_R f6_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c6_2), .QN(c6_3));
  BUFx2_ASAP7_75t_R b6 (.A(c6_3), .Y(scan_out[6]));

  // Chain 7: two flops on hclk
  SDFHx1_ASAP7_75t_R f7_0 (.CLK(hclk), .D(zero), .SE(scan_en), .SI(scan_in[7]), .QN(c7_1));
  SDFHx1_ASAP7_75t_R f7_1 (.CLK(hclk), .D(zero), .SE(scan_en), .SI(c7_1), .QN(c7_2));
  BUFx2_ASAP7_75t_R b7 (.A(c7_2), .Y(scan_out[7]));
endmodule
