module scan_part (clk, scan_en, scan_in, scan_out, data_in, data_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input data_in;
 output data_out;

 wire clknet_0;
 wire gclk_a;
 wire gclk_b;
 wire clknet_group_0;
 wire enable_low;
 wire si_0;
 wire q_0;
 wire hold_net_0;
 wire q_1;
 wire q_2;
 wire q_2_n;
 wire q_3;
 wire q_4;
 wire hold_net_1;
 wire q_5;

 BUFx12_ASAP7_75t_L clkbuf_0 (.A(clk), .Y(clknet_0));
 ICGx3_ASAP7_75t_L \u_queue.u_gate.u_icg  (.CLK(clknet_0), .ENA(data_in), .SE(scan_en), .GCLK(gclk_a));
 TIELOx1_ASAP7_75t_L tie_enable (.L(enable_low));
 ICGx1_ASAP7_75t_SL \u_spare.u_gate.u_icg_1  (.CLK(clknet_0), .ENA(enable_low), .SE(scan_en), .GCLK(gclk_b));
 BUFx3_ASAP7_75t_L clkbuf_group_0 (.A(clknet_0), .Y(clknet_group_0));

 BUFx2_ASAP7_75t_L input0 (.A(scan_in[0]), .Y(si_0));
 SDFHx1_ASAP7_75t_L \u_queue.entry[0]$_DFFE_PP_  (.CLK(gclk_a), .D(data_in), .SE(scan_en), .SI(si_0), .QN(q_0));
 HB1xp67_ASAP7_75t_L hold1 (.A(q_0), .Y(hold_net_0));
 SDFHx2_ASAP7_75t_L \u_queue.entry[1]$_DFFE_PP_  (.CLK(gclk_a), .D(data_in), .SE(scan_en), .SI(hold_net_0), .QN(q_1));
 SDFHx3_ASAP7_75t_SL \state_reg[0]$_DFF_P_  (.CLK(clknet_group_0), .D(q_0), .SE(scan_en), .SI(q_1), .QN(q_2));
 INVx1_ASAP7_75t_L inv_link_0 (.A(q_2), .Y(q_2_n));
 SDFHx1_ASAP7_75t_L \u_spare.entry[0]$_DFFE_PP_  (.CLK(gclk_b), .D(data_in), .SE(scan_en), .SI(q_2_n), .QN(q_3));
 BUFx2_ASAP7_75t_L output0 (.A(q_3), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_L \state_reg[1]$_DFF_P_  (.CLK(clknet_group_0), .D(q_3), .SE(scan_en), .SI(scan_in[1]), .QN(q_4));
 HB4xp67_ASAP7_75t_L hold2 (.A(q_4), .Y(hold_net_1));
 SDFHx1_ASAP7_75t_L \u_spare.entry[1]$_DFFE_PP_  (.CLK(gclk_b), .D(data_in), .SE(scan_en), .SI(hold_net_1), .QN(q_5));
 SDFHx1_ASAP7_75t_L \u_queue.entry[2]$_DFFE_PP_  (.CLK(gclk_a), .D(q_5), .SE(scan_en), .SI(q_5), .QN(scan_out[1]));

 NAND2xp5_ASAP7_75t_L data_gate (.A(q_3), .B(scan_out[1]), .Y(data_out));
endmodule
