// Small netlist with eight scan chains

module l2p_engine (core_clk, core_rst_n, axi_rst_n, ring_clk, ring_rst_n, scan_en, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input axi_rst_n;
 input ring_clk;
 input ring_rst_n;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire zero, one, enable, gated_clk, core_leaf, sync_qn;
 wire in0, c0_q0, c0_q1, c0_q2;
 wire c1_q0, c1_q1;
 wire c2_q0, c2_out;
 wire c3_q0, c3_q1;
 wire c4_q0;
 wire c5_q0, c5_q1, c5_q2, c5_q3;
 wire c6_q0, c6_link, c6_q1;
 wire c7_q0, c7_q1, c7_q2;

 TIELOx1_ASAP7_75t_L tie_low (.L(zero));
 TIEHIx1_ASAP7_75t_R tie_high (.H(one));
 BUFx4_ASAP7_75t_R clock_buffer (.A(core_clk), .Y(core_leaf));
 ICGx2_ASAP7_75t_L clock_gate (.CLK(core_leaf), .ENA(zero), .SE(scan_en), .GCLK(gated_clk));
 DFFASRHQNx1_ASAP7_75t_R reset_sync (.CLK(core_leaf), .D(zero), .QN(sync_qn), .RESETN(one), .SETN(core_rst_n));
 DECAPx2_ASAP7_75t_R FILLER_0_1 ();
 TAPCELL_ASAP7_75t_L TAP_0 ();

 // chain 0, three flops behind an input buffer
 BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]), .Y(in0));
 SDFHx1_ASAP7_75t_R c0_f0 (.CLK(core_leaf), .D(zero), .SE(scan_en), .SI(in0), .QN(c0_q0));
 SDFHx2_ASAP7_75t_L c0_f1 (.CLK(core_leaf), .D(zero), .SE(scan_en), .SI(c0_q0), .QN(c0_q1));
 SDFHx1_ASAP7_75t_SL c0_f2 (.CLK(core_leaf), .D(zero), .SE(scan_en), .SI(c0_q1), .QN(c0_q2));

 // chain 1
 SDFHx1_ASAP7_75t_R c1_f0 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(c1_q0));
 SDFHx1_ASAP7_75t_R c1_f1 (.CLK(core_clk), .D(c1_q0), .SE(scan_en), .SI(c1_q0), .QN(c1_q1));

 // chain 2, one flop and an inverter
 SDFHx1_ASAP7_75t_R c2_f0 (.CLK(core_leaf), .D(one), .SE(scan_en), .SI(scan_in[2]), .QN(c2_q0));
 INVx1_ASAP7_75t_L c2_inverter (.A(c2_q0), .Y(c2_out));

 // chain 3, behind the clock gate
 SDFHx1_ASAP7_75t_R c3_f0 (.CLK(gated_clk), .D(zero), .SE(scan_en), .SI(scan_in[3]), .QN(c3_q0));
 SDFHx1_ASAP7_75t_R c3_f1 (.CLK(gated_clk), .D(zero), .SE(scan_en), .SI(c3_q0), .QN(c3_q1));

 // chain 4
 SDFHx3_ASAP7_75t_R c4_f0 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(scan_in[4]), .QN(c4_q0));

 // chain 5
 SDFHx1_ASAP7_75t_R c5_f0 (.CLK(core_leaf), .D(zero), .SE(scan_en), .SI(scan_in[5]), .QN(c5_q0));
 SDFHx1_ASAP7_75t_R c5_f1 (.CLK(core_leaf), .D(zero), .SE(scan_en), .SI(c5_q0), .QN(c5_q1));
 SDFHx1_ASAP7_75t_R c5_f2 (.CLK(core_leaf), .D(zero), .SE(scan_en), .SI(c5_q1), .QN(c5_q2));
 SDFHx1_ASAP7_75t_R c5_f3 (.CLK(core_leaf), .D(zero), .SE(scan_en), .SI(c5_q2), .QN(c5_q3));

 // chain 6, a hold buffer between its flops
 SDFHx1_ASAP7_75t_R c6_f0 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(scan_in[6]), .QN(c6_q0));
 BUFx2_ASAP7_75t_R c6_hold (.A(c6_q0), .Y(c6_link));
 SDFHx1_ASAP7_75t_R c6_f1 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(c6_link), .QN(c6_q1));

 // chain 7, on the ring clock
 SDFHx1_ASAP7_75t_R c7_f0 (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(scan_in[7]), .QN(c7_q0));
 SDFHx1_ASAP7_75t_R c7_f1 (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(c7_q0), .QN(c7_q1));
 SDFHx1_ASAP7_75t_R c7_f2 (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(c7_q1), .QN(c7_q2));

 assign scan_out[0] = c0_q2;
 assign scan_out[1] = c1_q1;
 assign scan_out[2] = c2_out;
 assign scan_out[3] = c3_q1;
 assign scan_out[4] = c4_q0;
 assign scan_out[5] = c5_q3;
 assign scan_out[6] = c6_q1;
 assign scan_out[7] = c7_q2;
endmodule
