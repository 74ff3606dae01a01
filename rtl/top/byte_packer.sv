// Byte packer: packs each block's bytes into full 64-bit output words across block
// boundaries, folds the block CRCs into the stream CRC and closes each stream.
//
// We hold 1 to 8 bytes back and send a word only when more bytes push past eight,
// so the stream's last word is still here when its end record arrives and can
// carry tlast, full or not. A stream with no bytes at all closes with one empty beat.
module byte_packer (
  input  logic        clk,
  input  logic        reset_n,

  // Lane words from the merger
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word_data,
  input  logic [3:0]  word_bytes,
  input  logic        word_last,
  input  logic [31:0] word_crc,
  input  logic        word_crc_ok,

  // End records
  input  logic        flush_valid,
  output logic        flush_ready,
  input  logic        flush_stream_ok,
  input  logic [31:0] flush_stream_crc,

  // Output words
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_last,

  // Events
  output logic        event_stream_ok,
  output logic        event_stream_failed,
  output logic        event_block_ok,
  output logic        event_block_crc_error,
  output logic        event_stream_crc_error,
  output logic [3:0]  event_bytes,

  output logic        busy
);

  logic [63:0]  held_data;
  logic [3:0]   held_count;
  logic         stream_open;
  logic [31:0]  combined_crc;
  logic         block_error_seen;

  logic [63:0]  held_bytes;
  logic [63:0]  valid_bytes;
  logic [127:0] merged;
  logic [4:0]   total;
  logic         spill;
  logic         take_word;
  logic         take_flush;
  logic         crc_match;

  // Merge the new bytes above the held ones
  // Bytes above held_count are always zero, but a closed stream leaves its old
  // bytes behind with a count of zero, so we drop them here instead of clearing.
  assign held_bytes = held_count == 4'd0 ? 64'd0 : held_data;

  always_comb begin
    for (int index = 0; index < 8; index++)
      valid_bytes[8*index +: 8] = index < word_bytes ? word_data[8*index +: 8] : 8'd0;
  end

  assign merged = {64'd0, held_bytes} | ({64'd0, valid_bytes} << {held_count, 3'd0});
  assign total  = {1'b0, held_count} + {1'b0, word_bytes};
  assign spill  = total > 5'd8;

  assign word_ready  = !flush_valid && (!spill || out_ready);
  assign take_word   = word_valid && word_ready;
  assign flush_ready = !word_valid && out_ready;
  assign take_flush  = flush_valid && flush_ready;

  // Output word
  always_comb begin
    out_valid = (word_valid && spill && !flush_valid) || (flush_valid && !word_valid);
    out_last  = flush_valid;
    out_data  = flush_valid ? held_bytes : merged[63:0];
    for (int index = 0; index < 8; index++)
      out_keep[index] = !flush_valid || index < held_count;
  end

  // Held bytes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_count  <= '0;
      stream_open <= 1'b0;
    end else if (take_flush) begin
      held_count  <= '0;
      stream_open <= 1'b0;
    end else if (take_word) begin
      held_count  <= spill ? total[3:0] - 4'd8 : total[3:0];
      stream_open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_word)
      held_data <= spill ? merged[127:64] : merged[63:0];
  end

  // Stream CRC
  assign crc_match = combined_crc == flush_stream_crc;

  always_ff @(posedge clk) begin
    if (!reset_n || take_flush)
      combined_crc <= '0;
    else if (take_word && word_last)
      combined_crc <= {combined_crc[30:0], combined_crc[31]} ^ word_crc;
  end

  // A block CRC mismatch lets the stream go on but ends it as failed
  always_ff @(posedge clk) begin
    if (!reset_n || take_flush)
      block_error_seen <= 1'b0;
    else if (take_word && word_last && !word_crc_ok)
      block_error_seen <= 1'b1;
  end

  // Events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_stream_ok        <= 1'b0;
      event_stream_failed    <= 1'b0;
      event_block_ok         <= 1'b0;
      event_block_crc_error  <= 1'b0;
      event_stream_crc_error <= 1'b0;
      event_bytes            <= '0;
    end else begin
      event_stream_ok        <= take_flush && flush_stream_ok && crc_match && !block_error_seen;
      event_stream_failed    <= take_flush && !(flush_stream_ok && crc_match && !block_error_seen);
      event_block_ok         <= take_word && word_last && word_crc_ok;
      event_block_crc_error  <= take_word && word_last && !word_crc_ok;
      event_stream_crc_error <= take_flush && flush_stream_ok && !crc_match;
      event_bytes            <= take_word ? word_bytes : 4'd0;
    end
  end

  assign busy = stream_open;

endmodule
