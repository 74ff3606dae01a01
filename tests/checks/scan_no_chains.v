// A lane netlist without scan ports
module lane (clk, rst_n, out_valid);
 input clk;
 input rst_n;
 output out_valid;

 DFFHQNx1_ASAP7_75t_L state (.CLK(clk), .D(rst_n), .QN(out_valid));
endmodule
