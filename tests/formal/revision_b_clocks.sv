// Core and register bus clocks of the revision B proof, on the formal time step
module revision_b_clocks (
  output logic clk,
  output logic axil_clk,
  output logic first_step
);
  logic [1:0] phase = 2'd0;
  logic       first = 1'b1;

  always @($global_clock) begin
    phase <= phase + 2'd1;
    first <= 1'b0;
  end

  // Both clocks rise together at phase 1, and clk rises again at phase 3
  assign clk        = phase[0];
  assign axil_clk   = phase == 2'd1 || phase == 2'd2;
  assign first_step = first;
endmodule
