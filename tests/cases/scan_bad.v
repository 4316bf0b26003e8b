// Scan chains with a flop whose scan enable is tied low (chain 5)

module ers (scan_clk, scan_mode, scan_en, rst_core_n, scan_in, scan_out);
  input scan_clk;
  input scan_mode;
  input scan_en;
  input rst_core_n;
  input [11:0] scan_in;
  output [11:0] scan_out;

  wire chain0_a_qn;
  wire chain0_b_qn;
  wire chain10_a_qn;
  wire chain11_a_qn;
  wire chain1_a_qn;
  wire chain2_a_qn;
  wire chain2_inverted;
  wire chain3_a_qn;
  wire chain4_a_qn;
  wire chain5_a_qn;
  wire chain6_a_qn;
  wire chain7_a_qn;
  wire chain7_lockup_q;
  wire chain8_a_qn;
  wire chain9_a_qn;

  SDFHx1_ASAP7_75t_R chain0_a (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_a_qn));
  SDFHx1_ASAP7_75t_R chain0_b (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain0_a_qn), .QN(chain0_b_qn));
  BUFx2_ASAP7_75t_R chain0_buffer (.A(chain0_b_qn), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R chain1_a (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_a_qn));
  SDFHx1_ASAP7_75t_R chain1_b (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain1_a_qn), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R chain2_a (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_a_qn));
  INVx1_ASAP7_75t_R chain2_inverter (.A(chain2_a_qn), .Y(chain2_inverted));
  SDFHx1_ASAP7_75t_R chain2_b (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain2_inverted), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R chain3_a (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_a_qn));
  SDFHx1_ASAP7_75t_R chain3_b (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain3_a_qn), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R chain4_a (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_a_qn));
  SDFHx1_ASAP7_75t_R chain4_b (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain4_a_qn), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R chain5_a (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_a_qn));
  SDFHx1_ASAP7_75t_R chain5_b (.CLK(scan_clk), .D(1'b0), .SE(1'b0), .SI(chain5_a_qn), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R chain6_a (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_a_qn));
  SDFHx1_ASAP7_75t_R chain6_b (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain6_a_qn), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R chain7_a (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_a_qn));
  DLLx1_ASAP7_75t_R chain7_lockup (.CLK(scan_clk), .D(chain7_a_qn), .Q(chain7_lockup_q));
  SDFHx1_ASAP7_75t_R chain7_b (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain7_lockup_q), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_R chain8_a (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_a_qn));
  SDFHx1_ASAP7_75t_R chain8_b (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain8_a_qn), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_R chain9_a (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_a_qn));
  SDFHx1_ASAP7_75t_R chain9_b (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain9_a_qn), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_R chain10_a (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_a_qn));
  SDFHx1_ASAP7_75t_R chain10_b (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain10_a_qn), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_R chain11_a (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(chain11_a_qn));
  SDFHx1_ASAP7_75t_R chain11_b (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain11_a_qn), .QN(scan_out[11]));

endmodule
