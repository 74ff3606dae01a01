// Lane middle: decodes the symbol stream into the block store, counts the symbols
// and builds the pointer vector. A block runs through decode, running sums and
// vector build in turn. The block store is written by the decoder and read by the
// vector builder, and the counts bank serves both through symbol_counts.
module lane_middle (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_enable,
  input  logic              cancel,

  input  logic              header_valid,
  input  logic [23:0]       orig_ptr,
  input  logic [31:0]       stored_crc,
  input  logic [255:0]      symbol_map,
  input  logic [8:0]        alpha_size,
  input  logic              symbol_valid,
  input  logic [8:0]        symbol_value,
  input  logic              symbol_end,
  output logic              symbol_ready,

  output logic [1:0]        store_enable,
  output logic [1:0]        store_write,
  output logic [7:0]        store_address_0,
  output logic [7:0]        store_address_1,
  output logic [63:0]       store_write_data,
  input  logic [63:0]       store_read_data_0,
  input  logic [63:0]       store_read_data_1,

  output logic              counts_read_enable,
  output logic [6:0]        counts_read_address,
  input  logic [63:0]       counts_read_data,
  output logic              counts_write_enable,
  output logic [6:0]        counts_write_address,
  output logic [63:0]       counts_write_data,
  output logic [63:0]       counts_write_mask,

  output logic [7:0]        vector_write_enable,
  output logic [7:0][6:0]   vector_write_row,
  output logic [7:0][63:0]  vector_write_data,
  output logic [7:0][63:0]  vector_write_mask,

  output logic              end_checked,
  output logic              vector_done,
  output logic [12:0]       block_length,
  output logic [11:0]       start_pointer,
  output logic [31:0]       vector_stored_crc,
  output logic              busy,
  output logic              error,
  output logic [3:0]        error_code
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SETTLE,
    SUMS,
    VECTOR,
    HALT
  } phase_t;

  phase_t phase;

  logic start;
  logic header_pending;

  logic        decoder_count_valid;
  logic [7:0]  decoder_count_value;
  logic [12:0] decoder_count_amount;
  logic        decoder_count_idle;
  logic        decoder_done;
  logic [12:0] decoder_length;
  logic        decoder_error;
  logic [3:0]  decoder_error_code;
  logic        decoder_write_enable;
  logic [8:0]  decoder_write_word;

  logic        counts_ready;
  logic        counts_idle;
  logic        sums_start;
  logic        sums_done;
  logic        result_valid;
  logic [12:0] result_base;
  logic [12:0] result_amount;
  logic [11:0] result_tag;

  logic        builder_start;
  logic        builder_read_enable;
  logic [8:0]  builder_read_word;
  logic        builder_event_valid;
  logic [7:0]  builder_event_value;
  logic [12:0] builder_event_amount;
  logic [11:0] builder_event_tag;
  logic        builder_done;

  // header fields
  logic        header_clk;
  logic [12:0] header_orig_ptr;
  logic [31:0] header_crc;

  assign start = (phase == IDLE) && header_pending;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  // An origPtr of 4,096 or more is kept as all ones, which fails the length check.
  always_ff @(posedge header_clk) begin
    header_orig_ptr <= (orig_ptr[23:13] != 11'd0) ? 13'h1fff : orig_ptr[12:0];
    header_crc      <= stored_crc;
  end

  assign start_pointer     = header_orig_ptr[11:0];
  assign vector_stored_crc = header_crc;

  // The block starts from a registered copy of header_valid, which also holds a
  // header that comes while the last block is still in the vector build.
  always_ff @(posedge clk) begin
    if (!reset_n || cancel || start)
      header_pending <= 1'b0;
    else if (header_valid)
      header_pending <= 1'b1;
  end

  // units
  mtf_decoder u_mtf_decoder (
    .clk                (clk),
    .reset_n            (reset_n),
    .cancel             (cancel),
    .start              (start),
    .counts_ready       (counts_ready),
    .symbol_map         (symbol_map),
    .orig_ptr           (header_orig_ptr),
    .symbol_valid       (symbol_valid),
    .symbol_value       (symbol_value),
    .symbol_end         (symbol_end),
    .symbol_ready       (symbol_ready),
    .store_write_enable (decoder_write_enable),
    .store_write_word   (decoder_write_word),
    .store_write_data   (store_write_data),
    .count_valid        (decoder_count_valid),
    .count_value        (decoder_count_value),
    .count_amount       (decoder_count_amount),
    .count_idle         (decoder_count_idle),
    .decode_done        (decoder_done),
    .block_length       (decoder_length),
    .error              (decoder_error),
    .error_code         (decoder_error_code)
  );

  symbol_counts u_symbol_counts (
    .clk                  (clk),
    .reset_n              (reset_n),
    .cancel               (cancel),
    .clear_start          (start),
    .sums_start           (sums_start),
    .ready                (counts_ready),
    .idle                 (counts_idle),
    .sums_done            (sums_done),
    .event_valid          (decoder_count_valid || builder_event_valid),
    .event_value          (decoder_count_valid ? decoder_count_value : builder_event_value),
    .event_amount         (decoder_count_valid ? decoder_count_amount : builder_event_amount),
    .event_tag            (builder_event_tag),
    .result_valid         (result_valid),
    .result_base          (result_base),
    .result_amount        (result_amount),
    .result_tag           (result_tag),
    .counts_read_enable   (counts_read_enable),
    .counts_read_address  (counts_read_address),
    .counts_read_data     (counts_read_data),
    .counts_write_enable  (counts_write_enable),
    .counts_write_address (counts_write_address),
    .counts_write_data    (counts_write_data),
    .counts_write_mask    (counts_write_mask)
  );

  vector_builder u_vector_builder (
    .clk                 (clk),
    .reset_n             (reset_n),
    .cancel              (cancel),
    .start               (builder_start),
    .block_length        (block_length),
    .store_read_enable   (builder_read_enable),
    .store_read_word     (builder_read_word),
    .store_read_data_0   (store_read_data_0),
    .store_read_data_1   (store_read_data_1),
    .event_valid         (builder_event_valid),
    .event_value         (builder_event_value),
    .event_amount        (builder_event_amount),
    .event_tag           (builder_event_tag),
    .result_valid        (result_valid && (phase == VECTOR)),
    .result_base         (result_base),
    .result_amount       (result_amount),
    .result_tag          (result_tag),
    .counts_idle         (counts_idle),
    .vector_write_enable (vector_write_enable),
    .vector_write_row    (vector_write_row),
    .vector_write_data   (vector_write_data),
    .vector_write_mask   (vector_write_mask),
    .done                (builder_done)
  );

  // block store, written in decode and read in the vector build
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      store_write[m]  = decoder_write_enable && (decoder_write_word[8] == 1'(m));
      store_enable[m] = store_write[m] || (builder_read_enable && (builder_read_word[8] == 1'(m)));
    end
    store_address_0 = decoder_write_enable ? decoder_write_word[7:0] : builder_read_word[7:0];
    store_address_1 = store_address_0;
  end

  // phases
  assign sums_start    = (phase == SETTLE) && decoder_count_idle && counts_idle;
  assign builder_start = (phase == SUMS) && sums_done;

  always_ff @(posedge clk) begin
    if (!reset_n || cancel) begin
      phase       <= IDLE;
      end_checked <= 1'b0;
      vector_done <= 1'b0;
      error       <= 1'b0;
      error_code  <= 4'd0;
    end else begin
      end_checked <= decoder_done;
      vector_done <= builder_done;
      case (phase)
        IDLE: begin
          if (start)
            phase <= DECODE;
        end
        DECODE: begin
          if (decoder_error) begin
            phase      <= HALT;
            error      <= 1'b1;
            error_code <= decoder_error_code;
          end else if (decoder_done) begin
            phase <= SETTLE;
          end
        end
        SETTLE: begin
          if (sums_start)
            phase <= SUMS;
        end
        SUMS: begin
          if (sums_done)
            phase <= VECTOR;
        end
        VECTOR: begin
          if (builder_done)
            phase <= IDLE;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (decoder_done)
      block_length <= decoder_length;
  end

  assign busy = (phase != IDLE);

endmodule
