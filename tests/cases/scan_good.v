module scan_case (clk,
    scan_en,
    d,
    q,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [3:0] d;
 output q;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire se;
 wire gated_clk;
 wire enable;
 wire n0_0;
 wire n0_1;
 wire n0_1_buffered;
 wire n0_2;
 wire n0_3;
 wire n1_0;
 wire n1_1;
 wire n1_1_inverted;
 wire n1_2;
 wire n2_0;
 wire n2_1;
 wire n2_2;
 wire n2_3;
 wire n2_4;
 wire mix;

 BUFx2_ASAP7_75t_L scan_enable_buffer (.A(scan_en),
    .Y(se));
 TIELOx1_ASAP7_75t_L enable_tie (.L(enable));
 ICGx1_ASAP7_75t_L clock_gate (.CLK(clk),
    .ENA(enable),
    .SE(se),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L \f0[0]$_DFF_P_  (.CLK(clk),
    .QN(n0_0),
    .D(d[0]),
    .SE(se),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \f0[1]$_DFF_P_  (.CLK(clk),
    .QN(n0_1),
    .D(n0_0),
    .SE(se),
    .SI(n0_0));
 BUFx2_ASAP7_75t_L chain_buffer (.A(n0_1),
    .Y(n0_1_buffered));
 SDFHx2_ASAP7_75t_R \f0[2]$_DFF_P_  (.CLK(gated_clk),
    .QN(n0_2),
    .D(mix),
    .SE(se),
    .SI(n0_1_buffered));
 SDFHx1_ASAP7_75t_SL \f0[3]$_DFF_P_  (.CLK(gated_clk),
    .QN(n0_3),
    .D(n0_2),
    .SE(se),
    .SI(n0_2));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(n0_3),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \f1[0]$_DFF_P_  (.CLK(clk),
    .QN(n1_0),
    .D(d[1]),
    .SE(se),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \f1[1]$_DFF_P_  (.CLK(clk),
    .QN(n1_1),
    .D(n1_0),
    .SE(se),
    .SI(n1_0));
 INVx1_ASAP7_75t_L chain_inverter (.A(n1_1),
    .Y(n1_1_inverted));
 SDFHx1_ASAP7_75t_L \f1[2]$_DFF_P_  (.CLK(clk),
    .QN(n1_2),
    .D(d[2]),
    .SE(se),
    .SI(n1_1_inverted));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(n1_2),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L \f2[0]$_DFF_P_  (.CLK(clk),
    .QN(n2_0),
    .D(d[3]),
    .SE(se),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \f2[1]$_DFF_P_  (.CLK(clk),
    .QN(n2_1),
    .D(n2_0),
    .SE(se),
    .SI(n2_0));
 SDFHx1_ASAP7_75t_L \f2[2]$_DFF_P_  (.CLK(clk),
    .QN(n2_2),
    .D(n2_1),
    .SE(se),
    .SI(n2_1));
 SDFHx1_ASAP7_75t_L \f2[3]$_DFF_P_  (.CLK(clk),
    .QN(n2_3),
    .D(n2_2),
    .SE(se),
    .SI(n2_2));
 SDFHx1_ASAP7_75t_L \f2[4]$_DFF_P_  (.CLK(clk),
    .QN(n2_4),
    .D(n2_3),
    .SE(se),
    .SI(n2_3));
 XOR2xp5_ASAP7_75t_L mix_gate (.A(n1_2),
    .B(n2_4),
    .Y(mix));
 BUFx2_ASAP7_75t_L q_buffer (.A(n2_4),
    .Y(q));
 BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(n2_4),
    .Y(scan_out[2]));
endmodule
