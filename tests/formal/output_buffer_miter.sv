// Miter of the two output buffers: release 1.0's (rtl/top) and the faster
// grade's (rtl/fast), renamed by the proof script, fed the same inputs from
// one reset. in_ready and out_valid must agree in every cycle, and out_data
// in every cycle in which out_valid is high (before an entry is first
// written its contents are unknown in both).
module output_buffer_miter (
  input logic        clk,
  input logic        reset_n,
  input logic        in_valid,
  input logic [72:0] in_data,
  input logic        out_ready
);
  logic        base_ready, fast_ready, base_valid, fast_valid;
  logic [72:0] base_data, fast_data;

  base_output_buffer #(.WIDTH(73)) u_base (
    .clk, .reset_n, .in_valid, .in_ready(base_ready), .in_data,
    .out_valid(base_valid), .out_ready, .out_data(base_data));
  fast_output_buffer #(.WIDTH(73)) u_fast (
    .clk, .reset_n, .in_valid, .in_ready(fast_ready), .in_data,
    .out_valid(fast_valid), .out_ready, .out_data(fast_data));

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!reset_n);
    if (started) begin
      assert (base_ready == fast_ready);
      assert (base_valid == fast_valid);
      if (base_valid) assert (base_data == fast_data);
    end
  end
endmodule
