// Two chains of two scan flops, and a spare flop that no chain passes: its
// scan input is tied and its output open, so it shifts nothing.
module lane (clk, scan_en, scan_mode, scan_in, scan_out);
 input clk;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0;
 wire a1;
 wire b0;
 wire b1;
 wire spare_q;

 SDFHx1_ASAP7_75t_L a_first (.CLK(clk), .D(1'b0), .QN(a0), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L a_second (.CLK(clk), .D(1'b0), .QN(a1), .SE(scan_en), .SI(a0));
 BUFx2_ASAP7_75t_L a_out (.A(a1), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L b_first (.CLK(clk), .D(1'b1), .QN(b0), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L b_second (.CLK(clk), .D(1'b1), .QN(b1), .SE(scan_en), .SI(b0));
 INVx1_ASAP7_75t_L b_out (.A(b1), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L spare_g0_0_0_flop (.CLK(clk), .D(1'b0), .QN(spare_q), .SE(scan_en), .SI(1'b0));
endmodule
