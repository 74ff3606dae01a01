// Zero-run and move-to-front decoding of the symbol stream into the block store.
// After start we build the list from the symbol map, one byte value a cycle, then
// take one symbol a cycle through a two-entry skid buffer. RUNA and RUNB digits add
// up a run length, and the run is written up to eight bytes a cycle once the next
// symbol arrives, which then joins the run's last cycle. Bytes are gathered in a
// word register and written to the block store only as whole words.
module mtf_decoder (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         cancel,
  input  logic         start,
  input  logic         counts_ready,
  input  logic [255:0] symbol_map,
  input  logic [12:0]  orig_ptr,

  input  logic         symbol_valid,
  input  logic [8:0]   symbol_value,
  input  logic         symbol_end,
  output logic         symbol_ready,

  output logic         store_write_enable,
  output logic [8:0]   store_write_word,
  output logic [63:0]  store_write_data,

  output logic         count_valid,
  output logic [7:0]   count_value,
  output logic [12:0]  count_amount,
  output logic         count_idle,

  output logic         decode_done,
  output logic [12:0]  block_length,
  output logic         error,
  output logic [3:0]   error_code
);

  localparam logic [12:0] BLOCK_LIMIT = 13'd4096;

  typedef enum logic [1:0] {
    IDLE,
    BUILD,
    DECODE,
    HALT
  } state_t;

  state_t state;

  logic [7:0]  list [256];
  logic [8:0]  build_index;
  logic        build_take;
  logic [7:0]  build_value;

  logic        head_valid;
  logic [8:0]  head_value;
  logic        head_end;
  logic        spare_valid;
  logic [8:0]  spare_value;
  logic        spare_end;

  logic [12:0] index;
  logic [13:0] run_slack;
  logic [63:0] word;

  logic        run_active;
  logic        run_counted;
  logic [12:0] run_length;
  logic [3:0]  run_digits;
  logic        run_fits;
  logic        run_fits_literal;

  logic        deferred_valid;
  logic [7:0]  deferred_value;

  // skid buffer
  logic accept;
  logic pop;

  assign symbol_ready = (state == DECODE) && !spare_valid;
  assign accept = symbol_valid && symbol_ready;

  always_ff @(posedge clk) begin
    if (!reset_n || cancel || state != DECODE) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (pop) begin
      if (spare_valid) begin
        head_value  <= spare_value;
        head_end    <= spare_end;
        spare_valid <= 1'b0;
      end else begin
        head_valid <= accept;
        head_value <= symbol_value;
        head_end   <= symbol_end;
      end
    end else if (accept) begin
      if (head_valid) begin
        spare_valid <= 1'b1;
        spare_value <= symbol_value;
        spare_end   <= symbol_end;
      end else begin
        head_valid <= 1'b1;
        head_value <= symbol_value;
        head_end   <= symbol_end;
      end
    end
  end

  // head classification
  logic decoding;
  logic head_digit;
  logic head_literal;
  logic head_final;

  assign decoding     = (state == DECODE) && head_valid;
  assign head_digit   = decoding && !head_end && (head_value[8:1] == 8'd0);
  assign head_literal = decoding && !head_end && (head_value[8:1] != 8'd0);
  assign head_final   = decoding && head_end;

  // run flush
  logic [2:0] offset;
  logic [3:0] room;
  logic       run_long;
  logic [4:0] run_reach;
  logic       run_ends;
  logic       run_fills;
  logic [3:0] take;
  logic       flush;
  logic       flush_first;
  logic       flush_error;
  logic       flush_go;

  assign offset      = index[2:0];
  assign room        = 4'd8 - {1'b0, offset};
  assign run_long    = run_length[12:4] != 9'd0;
  assign run_reach   = {2'd0, offset} + {1'b0, run_length[3:0]};
  assign run_ends    = !run_long && (run_reach <= 5'd8);
  assign run_fills   = run_long || (run_reach >= 5'd8);
  assign flush       = decoding && !head_digit && run_active;
  assign flush_first = flush && !run_counted;
  assign flush_error = flush_first && !(head_end ? run_fits : run_fits_literal);

  // The run's count event needs the deferred slot free, because its last cycle
  // can also carry a literal event.
  assign flush_go = flush && !flush_error && !(flush_first && deferred_valid);
  assign take     = !flush_go ? 4'd0 : (run_fills ? room : run_length[3:0]);

  // literal and end code
  logic       literal_error;
  logic       literal_go;
  logic       final_error;
  logic       final_go;
  logic [7:0] literal_position;
  logic [7:0] literal_byte;
  logic [7:0] run_byte;

  assign literal_error = head_literal && !run_active && index[12];
  assign literal_go    = head_literal && !literal_error && (!run_active || (flush_go && run_ends));
  assign final_error   = head_final && !run_active && ((index == 13'd0) || (orig_ptr >= index));
  assign final_go      = head_final && !run_active && !final_error;

  assign literal_position = 8'(head_value - 9'd1);
  assign literal_byte     = list[literal_position];
  assign run_byte         = list[0];

  assign pop = head_digit || literal_go || final_go;

  // word assembly
  logic [2:0]  literal_slot;
  logic        literal_next;
  logic        literal_here;
  logic [63:0] merged;
  logic        word_complete;
  logic        final_write;

  assign literal_slot = run_active ? run_reach[2:0] : offset;
  assign literal_next = literal_go && run_active && run_reach[3];
  assign literal_here = literal_go && !literal_next;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (flush_go && (3'(j) >= offset) && (run_long || (5'(j) < run_reach)))
        merged[8*j +: 8] = run_byte;
      else if (literal_here && (literal_slot == 3'(j)))
        merged[8*j +: 8] = literal_byte;
      else
        merged[8*j +: 8] = word[8*j +: 8];
    end
  end

  assign word_complete = (flush_go && run_fills) || (literal_here && (literal_slot == 3'd7));
  assign final_write   = final_go && (offset != 3'd0);

  always_ff @(posedge clk) begin
    if (flush_go || literal_go)
      word <= {merged[63:8], literal_next ? literal_byte : merged[7:0]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n || cancel)
      store_write_enable <= 1'b0;
    else
      store_write_enable <= word_complete || final_write;
    store_write_word <= index[11:3];
    store_write_data <= merged;
  end

  // position
  logic [3:0] advance;

  assign advance = take + {3'd0, literal_go};

  always_ff @(posedge clk) begin
    if (!reset_n || start)
      index <= 13'd0;
    else
      index <= index + {9'd0, advance};
  end

  // run length
  logic [12:0] run_weight;
  logic [12:0] run_sum;
  logic [13:0] slack_sum;

  assign run_weight = 13'(head_value[0] ? 2 : 1) << run_digits;
  assign run_sum    = run_length + run_weight;
  assign slack_sum  = run_slack - {1'b0, run_weight};

  // The slack is the space left in the block less the run so far, so it already
  // counts the run while the run is written. A thirteenth digit would add 4,096 or
  // more, so it only marks the run as too long.
  always_ff @(posedge clk) begin
    if (start)
      run_slack <= {1'b0, BLOCK_LIMIT};
    else if (head_digit)
      run_slack <= slack_sum;
    else if (literal_go)
      run_slack <= run_slack - 14'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || cancel || start) begin
      run_active  <= 1'b0;
      run_counted <= 1'b0;
      run_length  <= 13'd0;
      run_digits  <= 4'd0;
    end else if (head_digit) begin
      run_active <= 1'b1;
      if (run_digits == 4'd12) begin
        run_fits         <= 1'b0;
        run_fits_literal <= 1'b0;
      end else begin
        run_length       <= run_sum;
        run_digits       <= run_digits + 4'd1;
        run_fits         <= !slack_sum[13];
        run_fits_literal <= !slack_sum[13] && (slack_sum != 14'd0);
      end
    end else if (flush_go) begin
      run_counted <= !run_ends;
      run_active  <= !run_ends;
      run_length  <= run_length - {9'd0, take};
      if (run_ends)
        run_digits <= 4'd0;
    end
  end

  // move-to-front list
  logic build_shift;
  logic list_load;

  assign build_shift = (state == BUILD) && build_take;
  assign list_load   = build_shift || literal_go;

  always_ff @(posedge clk) begin
    build_take  <= (state == BUILD) && !build_index[8] && symbol_map[build_index[7:0]];
    build_value <= build_index[7:0];
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k < 256; k++) begin
      if (build_shift || (literal_go && (8'(k) <= literal_position)))
        list[k] <= list[k-1];
    end
    if (list_load)
      list[0] <= build_shift ? build_value : literal_byte;
  end

  // count events
  logic       run_event;
  logic [7:0] first_value;

  assign run_event   = flush_go && flush_first;
  assign first_value = run_event ? run_byte : literal_byte;

  always_ff @(posedge clk) begin
    if (!reset_n || cancel || start) begin
      count_valid    <= 1'b0;
      deferred_valid <= 1'b0;
    end else if (deferred_valid) begin
      count_valid    <= 1'b1;
      count_value    <= deferred_value;
      count_amount   <= 13'd1;
      deferred_valid <= literal_go;
      deferred_value <= literal_byte;
    end else begin
      count_valid    <= run_event || literal_go;
      count_value    <= first_value;
      count_amount   <= run_event ? run_length : 13'd1;
      deferred_valid <= run_event && literal_go;
      deferred_value <= literal_byte;
    end
  end

  assign count_idle = !count_valid && !deferred_valid;

  // control
  always_ff @(posedge clk) begin
    if (!reset_n || cancel) begin
      state       <= IDLE;
      decode_done <= 1'b0;
      error       <= 1'b0;
      error_code  <= 4'd0;
    end else begin
      decode_done <= final_go;
      case (state)
        IDLE: begin
          if (start) begin
            state       <= BUILD;
            build_index <= 9'd255;
          end
        end
        BUILD: begin
          if (!build_index[8])
            build_index <= build_index - 9'd1;
          else if (counts_ready && !build_take)
            state <= DECODE;
        end
        DECODE: begin
          if (flush_error || literal_error) begin
            state      <= HALT;
            error      <= 1'b1;
            error_code <= 4'd6;
          end else if (final_error) begin
            state      <= HALT;
            error      <= 1'b1;
            error_code <= 4'd7;
          end else if (final_go) begin
            state <= IDLE;
          end
        end
        default: ;
      endcase
    end
  end

  assign block_length = index;

endmodule
