// Event counters, interrupt status and status sampling on clk
module event_counters #(
  parameter int NUM_LANES = 8
) (
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic                 event_stream_ok,
  input  logic                 event_stream_failed,
  input  logic                 event_block_ok,
  input  logic                 event_block_crc_error,
  input  logic                 event_stream_crc_error,
  input  logic                 event_decode_error,
  input  logic                 event_format_error,
  input  logic                 event_candidate_discarded,
  input  logic [3:0]           event_bytes,
  input  logic                 busy,
  input  logic [NUM_LANES-1:0] lanes_busy,

  // Interrupt clear from the register bus, one per toggle
  input  logic                 clear_toggle,
  input  logic [5:0]           clear_mask,

  output logic [31:0]          streams_ok,
  output logic [31:0]          streams_failed,
  output logic [31:0]          blocks_ok,
  output logic [31:0]          block_crc_errors,
  output logic [31:0]          stream_crc_errors,
  output logic [31:0]          decode_errors,
  output logic [31:0]          format_errors,
  output logic [31:0]          candidates_discarded,
  output logic [31:0]          bytes_out,
  output logic [5:0]           irq_status,
  output logic                 status_busy,
  output logic [NUM_LANES-1:0] status_lanes_busy
);

  logic       stream_ok;
  logic       stream_failed;
  logic       block_ok;
  logic       block_crc_error;
  logic       stream_crc_error;
  logic       decode_error;
  logic       format_error;
  logic       candidate_discarded;
  logic [3:0] bytes;
  logic       clear_seen;
  logic [5:0] clear;
  logic [5:0] set;

  // Event input stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stream_ok           <= 1'b0;
      stream_failed       <= 1'b0;
      block_ok            <= 1'b0;
      block_crc_error     <= 1'b0;
      stream_crc_error    <= 1'b0;
      decode_error        <= 1'b0;
      format_error        <= 1'b0;
      candidate_discarded <= 1'b0;
      bytes               <= '0;
    end else begin
      stream_ok           <= event_stream_ok;
      stream_failed       <= event_stream_failed;
      block_ok            <= event_block_ok;
      block_crc_error     <= event_block_crc_error;
      stream_crc_error    <= event_stream_crc_error;
      decode_error        <= event_decode_error;
      format_error        <= event_format_error;
      candidate_discarded <= event_candidate_discarded;
      bytes               <= event_bytes;
    end
  end

  always_ff @(posedge clk) begin
    status_busy       <= busy;
    status_lanes_busy <= lanes_busy;
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      streams_ok           <= '0;
      streams_failed       <= '0;
      blocks_ok            <= '0;
      block_crc_errors     <= '0;
      stream_crc_errors    <= '0;
      decode_errors        <= '0;
      format_errors        <= '0;
      candidates_discarded <= '0;
      bytes_out            <= '0;
    end else begin
      streams_ok           <= streams_ok + {31'd0, stream_ok};
      streams_failed       <= streams_failed + {31'd0, stream_failed};
      blocks_ok            <= blocks_ok + {31'd0, block_ok};
      block_crc_errors     <= block_crc_errors + {31'd0, block_crc_error};
      stream_crc_errors    <= stream_crc_errors + {31'd0, stream_crc_error};
      decode_errors        <= decode_errors + {31'd0, decode_error};
      format_errors        <= format_errors + {31'd0, format_error};
      candidates_discarded <= candidates_discarded + {31'd0, candidate_discarded};
      bytes_out            <= bytes_out + {28'd0, bytes};
    end
  end

  // Interrupt status
  // The bus flips clear_toggle once per W1C write and holds the mask, so we clear
  // in exactly one clk cycle even though the write lasts two. A set in that cycle wins.
  always_ff @(posedge clk) begin
    clear_seen <= clear_toggle;
  end

  assign clear = clear_toggle != clear_seen ? clear_mask : 6'd0;
  assign set   = {format_error, decode_error, stream_crc_error, block_crc_error, stream_failed, stream_ok};

  always_ff @(posedge clk) begin
    if (!reset_n)
      irq_status <= '0;
    else
      irq_status <= (irq_status & ~clear) | set;
  end

endmodule
