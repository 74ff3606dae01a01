// Drain of the block output store: final run expansion, CRC and packing.
//
// We read output store rows right behind the chase into a two-row queue and take
// four sorted symbols a cycle from it. A classify stage marks the repeat count
// (at most one in four symbols, after four equal bytes), and an emit stage turns
// each group into chunks of up to eight bytes: the literals, the repeated byte at
// eight a cycle, and the literals after the count. Chunks are packed into 64-bit
// words for the output buffer, and the block CRC follows the packed words.
module block_drain (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         cancel,

  input  logic         vector_done,
  input  logic [12:0]  block_length,
  input  logic [8:0]   rows_written,

  input  logic         store_busy,
  output logic         store_read,
  output logic [7:0]   store_read_row,
  input  logic [127:0] store_read_data,

  output logic         outbuf_write_enable,
  output logic [5:0]   outbuf_write_address,
  output logic [63:0]  outbuf_write_data,
  input  logic [6:0]   read_pointer,
  output logic [6:0]   write_pointer,

  output logic         finished,
  output logic [3:0]   last_bytes,
  output logic [31:0]  block_crc
);

  localparam logic [1:0] HEAD = 2'd0;
  localparam logic [1:0] COPY = 2'd1;
  localparam logic [1:0] TAIL = 2'd2;

  // Row queue
  logic [8:0]        next_row;
  logic              fetch_pending;
  logic [1:0][127:0] row_entry;
  logic              row_push_slot;
  logic              row_pop_slot;
  logic [1:0]        row_count;
  logic              row_pop;

  assign store_read     = (next_row < rows_written) && !store_busy && (row_count + {1'b0, fetch_pending} < 2'd2);
  assign store_read_row = next_row[7:0];

  always_ff @(posedge clk) begin
    if (!reset_n || cancel) begin
      next_row      <= '0;
      fetch_pending <= 1'b0;
      row_push_slot <= 1'b0;
      row_pop_slot  <= 1'b0;
      row_count     <= '0;
    end else if (vector_done) begin
      next_row      <= '0;
      fetch_pending <= 1'b0;
      row_push_slot <= 1'b0;
      row_pop_slot  <= 1'b0;
      row_count     <= '0;
    end else begin
      fetch_pending <= store_read;
      if (store_read)
        next_row <= next_row + 9'd1;
      if (fetch_pending)
        row_push_slot <= !row_push_slot;
      if (row_pop)
        row_pop_slot <= !row_pop_slot;
      row_count <= row_count + {1'b0, fetch_pending} - {1'b0, row_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pending)
      row_entry[row_push_slot] <= store_read_data;
  end

  // Group of four symbols from the head row
  logic [1:0]       group;
  logic [12:0]      symbols_left;
  logic [127:0]     head_row;
  logic [3:0][7:0]  group_symbols;
  logic             group_final;
  logic [2:0]       group_size;
  logic             group_take;
  logic             class_valid;
  logic             class_pop;

  assign head_row      = row_entry[row_pop_slot];
  assign group_symbols = head_row[32*group +: 32];
  assign group_final   = symbols_left <= 13'd4;
  assign group_size    = group_final ? symbols_left[2:0] : 3'd4;
  assign group_take    = row_count != 2'd0 && symbols_left != 13'd0 && (!class_valid || class_pop);
  assign row_pop       = group_take && (group == 2'd3 || group_final);

  // Classify: which symbol is a repeat count
  logic [2:0]      run_count;
  logic [7:0]      run_byte;
  logic [3:0]      equal_previous;
  logic [2:0]      chain_count;
  logic [3:0]      is_count;
  logic [1:0]      count_position;
  logic [7:0]      count_byte;
  logic [7:0]      group_last_symbol;

  always_comb begin
    equal_previous[0] = group_symbols[0] == run_byte;
    for (int i = 1; i < 4; i++)
      equal_previous[i] = group_symbols[i] == group_symbols[i-1];

    // A symbol that follows a literal compares with that literal, so the
    // precomputed equalities hold whenever the run count is not zero.
    chain_count = run_count;
    for (int i = 0; i < 4; i++) begin
      is_count[i] = (i < group_size) && chain_count == 3'd4;
      if (i < group_size) begin
        if (chain_count == 3'd4)
          chain_count = 3'd0;
        else if (chain_count != 3'd0 && equal_previous[i])
          chain_count = chain_count + 3'd1;
        else
          chain_count = 3'd1;
      end
    end

    count_position = 2'd0;
    for (int i = 3; i >= 0; i--)
      if (is_count[i])
        count_position = i[1:0];
    count_byte        = (count_position == 2'd0) ? run_byte : group_symbols[count_position - 2'd1];
    group_last_symbol = group_symbols[group_size[1:0] - 2'd1];
  end

  logic [3:0][7:0] class_symbols;
  logic [2:0]      class_size;
  logic            class_has_count;
  logic [1:0]      class_position;
  logic [7:0]      class_byte;
  logic            class_final;

  always_ff @(posedge clk) begin
    if (!reset_n || cancel) begin
      group        <= '0;
      symbols_left <= '0;
      run_count    <= '0;
      class_valid  <= 1'b0;
    end else if (vector_done) begin
      group        <= '0;
      symbols_left <= block_length;
      run_count    <= '0;
      class_valid  <= 1'b0;
    end else begin
      if (group_take) begin
        group        <= row_pop ? 2'd0 : group + 2'd1;
        symbols_left <= symbols_left - {10'd0, group_size};
        run_count    <= chain_count;
        class_valid  <= 1'b1;
      end else if (class_pop) begin
        class_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_take) begin
      run_byte        <= group_last_symbol;
      class_symbols   <= group_symbols;
      class_size      <= group_size;
      class_has_count <= |is_count;
      class_position  <= count_position;
      class_byte      <= count_byte;
      class_final     <= group_final;
    end
  end

  // Emit: one chunk of up to eight bytes a cycle
  logic [1:0]      phase;
  logic [7:0]      copy_left;
  logic [7:0]      count_value;
  logic [7:0]      copy_amount;
  logic            chunk_copy;
  logic [1:0]      literal_start;
  logic [2:0]      literal_end;
  logic            step_done;
  logic [1:0]      next_phase;
  logic [7:0]      copy_rest;
  logic [7:0][7:0] chunk;
  logic [3:0]      chunk_bytes;
  logic            space_ok;
  logic            emit;
  logic            final_chunk;

  assign space_ok    = (write_pointer - read_pointer) < 7'd60;
  assign emit        = class_valid && space_ok;
  assign class_pop   = emit && step_done;
  assign final_chunk = class_pop && class_final;
  assign count_value = class_symbols[class_position];
  assign copy_amount = (phase == HEAD) ? count_value : copy_left;

  always_comb begin
    chunk_copy    = 1'b0;
    literal_start = 2'd0;
    literal_end   = class_size;
    step_done     = 1'b1;
    next_phase    = HEAD;
    copy_rest     = count_value;
    if (!class_has_count) begin
      literal_end = class_size;
    end else if (phase == HEAD && class_position != 2'd0) begin
      literal_end = {1'b0, class_position};
      step_done   = 1'b0;
      next_phase  = COPY;
    end else if (phase != TAIL) begin
      chunk_copy = 1'b1;
      copy_rest  = copy_amount - 8'd8;
      if (copy_amount > 8'd8) begin
        step_done  = 1'b0;
        next_phase = COPY;
      end else if ({1'b0, class_position} + 3'd1 < class_size) begin
        step_done  = 1'b0;
        next_phase = TAIL;
      end
    end else begin
      literal_start = class_position + 2'd1;
    end

    for (int i = 0; i < 8; i++) begin
      if (chunk_copy)
        chunk[i] = class_byte;
      else if (i < 4 && {1'b0, literal_start} + i[2:0] < 3'd4)
        chunk[i] = class_symbols[literal_start + i[1:0]];
      else
        chunk[i] = 8'd0;
    end
    if (chunk_copy)
      chunk_bytes = (copy_amount > 8'd8) ? 4'd8 : copy_amount[3:0];
    else
      chunk_bytes = {1'b0, literal_end} - {2'd0, literal_start};

    // Bytes past the chunk length are zeroed so that packing can OR them in.
    for (int i = 0; i < 8; i++)
      if (i >= chunk_bytes)
        chunk[i] = 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || cancel || vector_done)
      phase <= HEAD;
    else if (emit)
      phase <= step_done ? HEAD : next_phase;
  end

  always_ff @(posedge clk) begin
    if (emit)
      copy_left <= copy_rest;
  end

  // Packing into 64-bit words
  logic [6:0][7:0]  pack_bytes;
  logic [2:0]       pack_fill;
  logic             flush_pending;
  logic             complete;
  logic [14:0][7:0] window;
  logic [3:0]       new_fill;
  logic             word_valid;
  logic [63:0]      word_data;
  logic [3:0]       word_bytes;

  assign new_fill = {1'b0, pack_fill} + chunk_bytes;

  always_comb begin
    window = {64'd0, pack_bytes};
    for (int i = 0; i < 8; i++)
      window[pack_fill + i[3:0]] = window[pack_fill + i[3:0]] | chunk[i];
  end

  always_ff @(posedge clk) begin
    if (!reset_n || cancel || vector_done) begin
      pack_bytes    <= '0;
      pack_fill     <= '0;
      flush_pending <= 1'b0;
      complete      <= 1'b0;
      word_valid    <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      if (flush_pending) begin
        word_valid    <= 1'b1;
        word_data     <= {8'd0, pack_bytes};
        word_bytes    <= {1'b0, pack_fill};
        last_bytes    <= {1'b0, pack_fill};
        pack_bytes    <= '0;
        pack_fill     <= '0;
        flush_pending <= 1'b0;
        complete      <= 1'b1;
      end else if (emit) begin
        pack_fill <= new_fill[2:0];
        if (new_fill[3]) begin
          word_valid <= 1'b1;
          word_data  <= window[7:0];
          word_bytes <= 4'd8;
          pack_bytes <= window[14:8];
        end else begin
          pack_bytes <= window[6:0];
        end
        if (final_chunk) begin
          if (new_fill > 4'd8) begin
            flush_pending <= 1'b1;
          end else if (new_fill == 4'd8 || new_fill == 4'd0) begin
            complete   <= 1'b1;
            last_bytes <= 4'd8;
          end else begin
            word_valid <= 1'b1;
            word_data  <= window[7:0];
            word_bytes <= new_fill;
            last_bytes <= new_fill;
            pack_bytes <= '0;
            pack_fill  <= '0;
            complete   <= 1'b1;
          end
        end
      end
    end
  end

  // Output buffer writes
  assign outbuf_write_enable  = word_valid;
  assign outbuf_write_address = write_pointer[5:0];
  assign outbuf_write_data    = word_data;

  always_ff @(posedge clk) begin
    if (!reset_n || cancel)
      write_pointer <= '0;
    else if (word_valid)
      write_pointer <= write_pointer + 7'd1;
  end

  // Block CRC
  logic crc_busy;

  crc32_bytes u_crc (
    .clk        (clk),
    .reset_n    (reset_n),
    .clear      (cancel || vector_done),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_bytes (word_bytes),
    .crc        (block_crc),
    .busy       (crc_busy)
  );

  assign finished = complete && !word_valid && !crc_busy;

endmodule
