// Reset synchronizer: assertion and release both sampled on clk
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic early_reset_n,
  output logic reset_n
);

  logic sample_n;

  always_ff @(posedge clk) begin
    sample_n      <= reset_in_n;
    early_reset_n <= sample_n;
    reset_n       <= early_reset_n;
  end

endmodule
