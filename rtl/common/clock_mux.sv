// Static clock select, changed only while the clocks are stopped
module clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  assign clk_out = select ? clk_1 : clk_0;

endmodule
