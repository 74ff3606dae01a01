// One lane input captured in a flop
module lane (clk, in_data, out_data);
 input clk;
 input in_data;
 output out_data;

 DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(in_data), .QN(out_data));
endmodule
