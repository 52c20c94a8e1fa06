module prb_channel (bin_first,
    bin_last,
    bin_ready,
    bin_valid,
    cfg_sel,
    cfg_wr,
    clk,
    desc_free,
    desc_ready,
    desc_valid,
    point_ready,
    point_valid,
    rst_n,
    scan_en,
    bin_data,
    cfg_addr,
    cfg_rdata,
    cfg_wdata,
    desc_data,
    point_data,
    scan_in,
    scan_out);
 input bin_first;
 input bin_last;
 output bin_ready;
 input bin_valid;
 input cfg_sel;
 input cfg_wr;
 input clk;
 output desc_free;
 output desc_ready;
 input desc_valid;
 input point_ready;
 output point_valid;
 input rst_n;
 input scan_en;
 input [27:0] bin_data;
 input [7:0] cfg_addr;
 output [31:0] cfg_rdata;
 input [31:0] cfg_wdata;
 input [63:0] desc_data;
 output [31:0] point_data;
 input [11:0] scan_in;
 output [11:0] scan_out;

 wire zero;
 wire ready_n;
 wire free_n;
 wire free_next;

 TIELOx1_ASAP7_75t_L tie (.L(zero));
 DFFHQNx1_ASAP7_75t_L \ready_q$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(ready_n));
 INVx1_ASAP7_75t_L ready_inverter (.A(ready_n),
    .Y(bin_ready));
 BUFx2_ASAP7_75t_L desc_ready_buffer (.A(bin_ready),
    .Y(desc_ready));
 BUFx2_ASAP7_75t_L point_valid_buffer (.A(zero),
    .Y(point_valid));
 DFFHQNx1_ASAP7_75t_R \free_q$_DFF_P_  (.CLK(clk),
    .D(free_next),
    .QN(free_n));
 XNOR2xp5_ASAP7_75t_L free_hold (.A(free_n),
    .B(desc_valid),
    .Y(free_next));
 INVx1_ASAP7_75t_L free_inverter (.A(free_n),
    .Y(desc_free));
 assign cfg_rdata = {32{zero}};
 assign point_data = {32{zero}};
 assign scan_out = {12{zero}};
endmodule
