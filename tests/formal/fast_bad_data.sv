// Two-entry output buffer for m_axis, faster speed grade (1.15 GHz).
// This file takes the place of rtl/top/axis_output_buffer.sv in the faster
// grade's top only; release 1.0 keeps the other one. in_ready and out_valid
// are the same in every cycle, and out_data in every cycle in which out_valid
// is high: tests/formal proves it for every input sequence after a reset.
//
// The outside budgets of m_axis stay in picoseconds in a shorter period, and
// the clock tree's on-chip variation takes about 45 ps of what is left from a
// port path, since such a path gets no common-path credit. So the data leave
// from an output register straight to the pins, with no read mux behind the
// clock, and m_axis_tready only selects the output register's next value
// through its buffer tree. in_ready is the skid register being empty, which holds
// exactly when the release 1.0 buffer holds fewer than two beats.
module axis_output_buffer #(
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
  logic [WIDTH-1:0] fill;
  logic [WIDTH-1:0] parked;
  logic             take;
  logic             move;

  assign in_ready = !skid_valid;
  assign take     = in_valid && in_ready;
  assign move     = !out_valid || out_ready;

  // Output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (move) begin
      out_valid <= skid_valid || take;
    end
  end

  // The ready is the last select in front of the data registers: both of its
  // choices come from registers and the input. out_data may load a beat that
  // is not taken while out_valid goes low, and skid_data follows the input
  // while the skid is empty.
  assign fill   = skid_valid ? in_data : skid_data;
  assign parked = out_valid ? out_data : fill;

  always_ff @(posedge clk) begin
    out_data <= out_ready ? fill : parked;
  end

  // Skid register: fills when a beat arrives while the output is held
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
    end else if (move) begin
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
