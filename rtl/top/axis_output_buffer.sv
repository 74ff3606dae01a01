// Two-entry output buffer for m_axis.
// The two entries are read through a pointer, so the outside ready only steps
// the read pointer and the count (three flops). That keeps m_axis_tready's short
// budget inside the block free of a fanout to every data flop.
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

  logic [1:0][WIDTH-1:0] entry;
  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            count;
  logic                  take;
  logic                  give;

  assign in_ready  = (count != 2'd2);
  assign out_valid = (count != 2'd0);
  assign out_data  = entry[read_pointer];

  assign take = in_valid && in_ready;
  assign give = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (take) begin
      entry[write_pointer] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
    end else begin
      if (take) begin
        write_pointer <= !write_pointer;
      end
      if (give) begin
        read_pointer <= !read_pointer;
      end
      count <= count + {1'b0, take} - {1'b0, give};
    end
  end

endmodule
