module scan_top (clk, rst_n, scan_en, scan_in, scan_out, data_in, data_out);
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input data_in;
 output data_out;

 wire clknet_top;
 wire gclk_top;
 wire a_out_0;
 wire a_out_1;
 wire b_in_1;
 wire b_out_0;
 wire b_out_1;
 wire a_data;
 wire t_0;

 BUFx4_ASAP7_75t_L clkbuf_top (.A(clk), .Y(clknet_top));
 ICGx3_ASAP7_75t_L \u_output.u_gate.u_icg  (.CLK(clknet_top), .ENA(rst_n), .SE(scan_en), .GCLK(gclk_top));

 scan_part u_a (.clk(clknet_top), .scan_en(scan_en), .scan_in({scan_in[1], scan_in[0]}),
    .scan_out({a_out_1, a_out_0}), .data_in(data_in), .data_out(a_data));
 BUFx2_ASAP7_75t_L join1 (.A(a_out_1), .Y(b_in_1));
 scan_part u_b (.clk(clknet_top), .scan_en(scan_en), .scan_in({b_in_1, a_out_0}),
    .scan_out({b_out_1, b_out_0}), .data_in(a_data), .data_out(data_out));

 SDFHx1_ASAP7_75t_L \u_output.valid[0]$_DFF_P_  (.CLK(gclk_top), .D(a_data), .SE(scan_en), .SI(b_out_0), .QN(t_0));
 SDFHx1_ASAP7_75t_L \u_output.valid[1]$_DFF_P_  (.CLK(clknet_top), .D(a_data), .SE(scan_en), .SI(t_0), .QN(scan_out[0]));
 SDFHx2_ASAP7_75t_L \u_output.valid[2]$_DFF_P_  (.CLK(gclk_top), .D(a_data), .SE(scan_en), .SI(b_out_1), .QN(scan_out[1]));
endmodule
