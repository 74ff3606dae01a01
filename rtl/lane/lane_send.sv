// Output link: sends the output buffer after the grant, one word per credit.
//
// The grant gives eight credits and lets the block go out. The newest word in the
// buffer is held back until the drain has finished, because only then is it known
// whether that word is the block's last and what its byte count and CRC are.
module lane_send (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        cancel,

  input  logic        vector_done,
  input  logic [31:0] stored_crc,

  input  logic [6:0]  write_pointer,
  input  logic        finished,
  input  logic [3:0]  last_bytes,
  input  logic [31:0] block_crc,
  output logic [6:0]  read_pointer,

  output logic        outbuf_read_enable,
  output logic [5:0]  outbuf_read_address,
  input  logic [63:0] outbuf_read_data,

  input  logic        out_grant,
  input  logic        out_credit,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [3:0]  out_bytes,
  output logic        out_last,
  output logic [31:0] out_crc,
  output logic        out_crc_ok,
  output logic        drain_done
);

  logic        granted;
  logic [3:0]  credits;
  logic [6:0]  queued;
  logic        send;
  logic        send_last;
  logic [31:0] expected_crc;

  assign queued    = write_pointer - read_pointer;
  assign send      = granted && credits != 4'd0 && (queued > 7'd1 || (queued == 7'd1 && finished));
  assign send_last = queued == 7'd1 && finished;

  assign outbuf_read_enable  = send;
  assign outbuf_read_address = read_pointer[5:0];

  // Grant and credits
  always_ff @(posedge clk) begin
    if (!reset_n || cancel) begin
      granted      <= 1'b0;
      credits      <= '0;
      read_pointer <= '0;
      out_valid    <= 1'b0;
      out_last     <= 1'b0;
      drain_done   <= 1'b0;
    end else begin
      if (out_grant) begin
        granted <= 1'b1;
        credits <= 4'd8;
      end else if (granted) begin
        if (send && send_last)
          granted <= 1'b0;
        credits <= credits + {3'd0, out_credit} - {3'd0, send};
      end
      if (send)
        read_pointer <= read_pointer + 7'd1;
      out_valid  <= send;
      out_last   <= send && send_last;
      drain_done <= send && send_last;
    end
  end

  always_ff @(posedge clk) begin
    if (vector_done)
      expected_crc <= stored_crc;
  end

  // Word out, read data used in its own cycle
  assign out_data   = outbuf_read_data;
  assign out_bytes  = out_last ? last_bytes : 4'd8;
  assign out_crc    = block_crc;
  assign out_crc_ok = block_crc == expected_crc;

endmodule
