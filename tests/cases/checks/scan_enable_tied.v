module link_tile (clk, rst_n, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire low;
 wire link_0_0;
 wire link_0_1;
 wire link_1_0;
 wire link_1_1;
 wire link_2_0;
 wire link_2_1;
 wire link_3_0;
 wire link_3_1;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 SDFHx1_ASAP7_75t_R flop_0_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(link_0_0));
 SDFHx1_ASAP7_75t_R flop_0_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(link_0_0), .QN(link_0_1));
 BUFx2_ASAP7_75t_R out_0 (.A(link_0_1), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R flop_1_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(link_1_0));
 SDFHx1_ASAP7_75t_R flop_1_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(link_1_0), .QN(link_1_1));
 BUFx2_ASAP7_75t_R out_1 (.A(link_1_1), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R flop_2_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(link_2_0));
 SDFHx1_ASAP7_75t_R flop_2_1 (.CLK(clk), .D(low), .SE(low), .SI(link_2_0), .QN(link_2_1));
 BUFx2_ASAP7_75t_R out_2 (.A(link_2_1), .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R flop_3_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(link_3_0));
 SDFHx1_ASAP7_75t_R flop_3_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(link_3_0), .QN(link_3_1));
 BUFx2_ASAP7_75t_R out_3 (.A(link_3_1), .Y(scan_out[3]));
endmodule
