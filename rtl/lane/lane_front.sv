// Lane front end: receive, bit window, header, tables and Huffman decode.
// A block opens on an in_start word while the front end is idle and closes when the
// middle takes its end-of-block symbol. The first error stops every unit and is held
// until cancel.
module lane_front #(
  parameter int RING_WORDS = 1024
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         cancel,

  // link
  input  logic         in_valid,
  input  logic [63:0]  in_data,
  input  logic         in_start,
  input  logic [5:0]   in_start_bit,
  input  logic         in_last,
  input  logic [3:0]   in_bytes,
  output logic         in_credit,

  // input buffer
  output logic         inbuf_read_enable,
  output logic [5:0]   inbuf_read_address,
  input  logic [63:0]  inbuf_read_data,
  output logic         inbuf_write_enable,
  output logic [5:0]   inbuf_write_address,
  output logic [63:0]  inbuf_write_data,

  // staging ring
  input  logic         ring_available,
  output logic         ring_write_enable,
  output logic [9:0]   ring_write_address,
  output logic [63:0]  ring_write_data,
  output logic         ring_read_enable,
  output logic [9:0]   ring_read_address,
  input  logic [63:0]  ring_read_data,

  // symbol tables
  input  logic         table_available,
  output logic         table_enable,
  output logic         table_write,
  output logic [7:0]   table_address,
  output logic [127:0] table_write_data,
  input  logic [127:0] table_read_data,

  // to the middle
  output logic         header_valid,
  output logic [23:0]  orig_ptr,
  output logic [31:0]  stored_crc,
  output logic [255:0] symbol_map,
  output logic [8:0]   alpha_size,
  output logic         symbol_valid,
  output logic [8:0]   symbol_value,
  output logic         symbol_end,
  input  logic         symbol_ready,
  output logic [19:0]  block_bits,

  // status
  output logic         idle,
  output logic         listening,
  output logic         starved,
  output logic         error,
  output logic [3:0]   error_code
);

  logic        block_start;
  logic        end_found;
  logic        finished;

  // receive
  logic [13:0] ring_words;
  logic [13:0] block_words;
  logic        last_known;
  logic [13:0] last_word;
  logic [6:0]  last_bits;
  logic [13:0] fetch_word;

  lane_receive #(
    .RING_WORDS (RING_WORDS)
  ) u_receive (
    .clk                 (clk),
    .reset_n             (reset_n),
    .cancel              (cancel),
    .accept_enable       (idle),
    .block_end           (end_found),
    .block_start         (block_start),
    .in_valid            (in_valid),
    .in_data             (in_data),
    .in_start            (in_start),
    .in_last             (in_last),
    .in_bytes            (in_bytes),
    .in_credit           (in_credit),
    .inbuf_read_enable   (inbuf_read_enable),
    .inbuf_read_address  (inbuf_read_address),
    .inbuf_read_data     (inbuf_read_data),
    .inbuf_write_enable  (inbuf_write_enable),
    .inbuf_write_address (inbuf_write_address),
    .inbuf_write_data    (inbuf_write_data),
    .ring_available      (ring_available),
    .ring_write_enable   (ring_write_enable),
    .ring_write_address  (ring_write_address),
    .ring_write_data     (ring_write_data),
    .ring_words          (ring_words),
    .block_words         (block_words),
    .last_known          (last_known),
    .last_word           (last_word),
    .last_bits           (last_bits),
    .fetch_word          (fetch_word)
  );

  // bit window
  logic [63:0] window;
  logic [6:0]  window_bits;
  logic        consume;
  logic [6:0]  consume_count;
  logic        overrun;
  logic [19:0] bit_count;
  logic        drained;

  bit_reader #(
    .RING_WORDS (RING_WORDS)
  ) u_bit_reader (
    .clk               (clk),
    .reset_n           (reset_n),
    .cancel            (cancel),
    .run               (!idle && !end_found && !error),
    .start             (block_start),
    .start_bit         (in_start_bit),
    .ring_words        (ring_words),
    .block_words       (block_words),
    .last_known        (last_known),
    .last_word         (last_word),
    .last_bits         (last_bits),
    .ring_read_enable  (ring_read_enable),
    .ring_read_address (ring_read_address),
    .ring_read_data    (ring_read_data),
    .fetch_word        (fetch_word),
    .window            (window),
    .window_bits       (window_bits),
    .consume           (consume),
    .consume_count     (consume_count),
    .overrun           (overrun),
    .bit_count         (bit_count),
    .drained           (drained)
  );

  // header
  logic       header_consume;
  logic [6:0] header_consume_count;
  logic [2:0] group_count;
  logic [7:0] selector_count;
  logic [6:0] selector_index;
  logic [2:0] selector_value;
  logic       length_valid;
  logic [4:0] length_value;
  logic       length_last;
  logic       length_ready;
  logic       header_waiting;
  logic       header_done;
  logic       header_error;
  logic [3:0] header_error_code;

  block_header u_header (
    .clk            (clk),
    .reset_n        (reset_n),
    .cancel         (cancel),
    .start          (block_start),
    .stop           (error),
    .window         (window),
    .window_bits    (window_bits),
    .consume        (header_consume),
    .consume_count  (header_consume_count),
    .header_valid   (header_valid),
    .orig_ptr       (orig_ptr),
    .stored_crc     (stored_crc),
    .symbol_map     (symbol_map),
    .alpha_size     (alpha_size),
    .group_count    (group_count),
    .selector_count (selector_count),
    .selector_index (selector_index),
    .selector_value (selector_value),
    .length_valid   (length_valid),
    .length_value   (length_value),
    .length_last    (length_last),
    .length_ready   (length_ready),
    .waiting        (header_waiting),
    .done           (header_done),
    .error          (header_error),
    .error_code     (header_error_code)
  );

  // tables
  logic         builder_enable;
  logic         builder_write;
  logic [7:0]   builder_address;
  logic         tables_done;
  logic         select_load;
  logic [2:0]   select_table;
  logic [344:0] current_table;
  logic [2:0]   current_index;

  table_builder u_tables (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .cancel           (cancel),
    .start            (block_start),
    .alpha_load       (header_valid),
    .alpha_size       (alpha_size),
    .group_count      (group_count),
    .length_valid     (length_valid),
    .length_value     (length_value),
    .length_last      (length_last),
    .length_ready     (length_ready),
    .table_available  (table_available),
    .table_enable     (builder_enable),
    .table_write      (builder_write),
    .table_address    (builder_address),
    .table_write_data (table_write_data),
    .tables_done      (tables_done),
    .select_load      (select_load),
    .select_table     (select_table),
    .current_table    (current_table),
    .current_index    (current_index)
  );

  // decoder
  logic       decoder_consume;
  logic [6:0] decoder_consume_count;
  logic       decoding;
  logic       decoder_waiting;
  logic       decoder_error;
  logic [3:0] decoder_error_code;
  logic       lookup_enable;
  logic [7:0] lookup_address;

  huffman_decoder u_decoder (
    .clk             (clk),
    .reset_n         (reset_n),
    .cancel          (cancel),
    .block_start     (block_start),
    .stop            (error),
    .tables_done     (tables_done && header_done),
    .select_load     (select_load),
    .select_table    (select_table),
    .current_table   (current_table),
    .current_index   (current_index),
    .selector_index  (selector_index),
    .selector_value  (selector_value),
    .selector_count  (selector_count),
    .peek            (window[63:47]),
    .window_bits     (window_bits),
    .consume         (decoder_consume),
    .consume_count   (decoder_consume_count),
    .overrun         (overrun),
    .bit_count       (bit_count),
    .table_enable    (lookup_enable),
    .table_address   (lookup_address),
    .table_read_data (table_read_data),
    .symbol_valid    (symbol_valid),
    .symbol_value    (symbol_value),
    .symbol_end      (symbol_end),
    .symbol_ready    (symbol_ready),
    .block_bits      (block_bits),
    .decoding        (decoding),
    .end_found       (end_found),
    .finished        (finished),
    .waiting         (decoder_waiting),
    .error           (decoder_error),
    .error_code      (decoder_error_code)
  );

  assign consume       = decoding ? decoder_consume : header_consume;
  assign consume_count = decoding ? decoder_consume_count : header_consume_count;

  // symbol table port
  assign table_enable  = builder_enable || lookup_enable;
  assign table_write   = builder_enable && builder_write;
  assign table_address = builder_enable ? builder_address : lookup_address;

  // block state
  always_ff @(posedge clk) begin
    if (!reset_n || cancel)
      idle <= 1'b1;
    else if (block_start)
      idle <= 1'b0;
    else if (finished)
      idle <= 1'b1;
  end

  // first error
  always_ff @(posedge clk) begin
    if (!reset_n || cancel || block_start) begin
      error      <= 1'b0;
      error_code <= 4'd0;
    end else if (!error && !idle) begin
      if (overrun) begin
        error      <= 1'b1;
        error_code <= 4'd8;
      end else if (header_error) begin
        error      <= 1'b1;
        error_code <= header_error_code;
      end else if (decoder_error) begin
        error      <= 1'b1;
        error_code <= decoder_error_code;
      end
    end
  end

  assign listening = !idle && !end_found;
  assign starved   = listening && !error && (header_waiting || decoder_waiting) && drained;

endmodule
