// Two-entry skid buffer with a registered ready
module axis_skid #(
  parameter int WIDTH = 73
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             move;

  assign take = in_valid & in_ready;
  assign move = ~out_valid | out_ready;

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (move) begin
      out_valid <= skid_valid | take;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (take) begin
        out_data <= in_data;
      end
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
      in_ready   <= 1'b1;
    end else begin
      if (move) begin
        skid_valid <= 1'b0;
        in_ready   <= 1'b1;
      end else if (take) begin
        skid_valid <= 1'b1;
        in_ready   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && !move) begin
      skid_data <= in_data;
    end
  end

endmodule
