// Huffman symbol decoder: one code a cycle, then the perm lookup in the 256x128.
// The length loop compares the 17-bit peek against the limits in the current table
// register, which is reloaded at each 50-symbol group so the loop sees no table mux.
// The lookup runs three cycles behind into an eight-entry queue, and a code is only
// decoded when the queue has room for all in flight, so symbol_ready never drops one.
module huffman_decoder (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         cancel,
  input  logic         block_start,
  input  logic         stop,
  input  logic         tables_done,

  // tables
  output logic         select_load,
  output logic [2:0]   select_table,
  input  logic [344:0] current_table,
  input  logic [2:0]   current_index,
  output logic [6:0]   selector_index,
  input  logic [2:0]   selector_value,
  input  logic [7:0]   selector_count,

  // bit window
  input  logic [16:0]  peek,
  input  logic [6:0]   window_bits,
  output logic         consume,
  output logic [6:0]   consume_count,
  input  logic         overrun,
  input  logic [19:0]  bit_count,

  // perm lookup
  output logic         table_enable,
  output logic [7:0]   table_address,
  input  logic [127:0] table_read_data,

  // to the middle
  output logic         symbol_valid,
  output logic [8:0]   symbol_value,
  output logic         symbol_end,
  input  logic         symbol_ready,
  output logic [19:0]  block_bits,

  output logic         decoding,
  output logic         end_found,
  output logic         finished,
  output logic         waiting,
  output logic         error,
  output logic [3:0]   error_code
);

  localparam int BASE_AT       = 170;
  localparam int EOB_LENGTH_AT = 323;
  localparam int EOB_CODE_AT   = 328;
  localparam int QUEUE_DEPTH   = 8;

  function automatic int limit_at(int length);
    return (length - 1) * (length + 2) / 2;
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    RUN,
    FINISH,
    DONE,
    FAILED
  } state_t;

  state_t     state;
  logic [5:0] group_left;
  logic [6:0] group_index;
  logic       group_ok;
  logic [2:0] next_table;

  // length loop
  logic [17:0] match;
  logic [17:0] first;
  logic [4:0]  length;
  logic [8:0]  base;
  logic        no_match;

  assign match[0] = 1'b0;
  assign first[0] = 1'b0;

  for (genvar l = 1; l <= 17; l++) begin : g_length
    assign match[l] = {1'b0, peek[16 -: l]} < current_table[limit_at(l) +: l + 1];
    assign first[l] = match[l] && !match[l - 1];
  end

  assign no_match = !match[17];

  // A code is taken once all its bits are held. The length comes from the held bits
  // alone, since the limit compare of length l reads only the first l bits.
  logic [17:1] room;
  logic        fits;

  for (genvar l = 1; l <= 17; l++) begin : g_room
    assign room[l] = window_bits >= 7'(l);
  end

  assign fits = room[17] || |(first[16:1] & room[16:1]);

  always_comb begin
    length = 5'd0;
    base   = 9'd0;
    for (int l = 1; l <= 17; l++) begin
      length = length | (first[l] ? 5'(l) : 5'd0);
      base   = base | (first[l] ? current_table[BASE_AT + 9 * (l - 1) +: 9] : 9'd0);
    end
  end

  // end-of-block code
  logic [4:0]  eob_length;
  logic [16:0] eob_mask;
  logic        eob_hit;

  assign eob_length = current_table[EOB_LENGTH_AT +: 5];
  assign eob_mask   = ~(17'h1ffff >> eob_length);
  assign eob_hit    = eob_length != 5'd0 && first[eob_length]
                      && (peek & eob_mask) == current_table[EOB_CODE_AT +: 17];

  // issue
  logic [3:0] queue_count;
  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage3_valid;
  logic       credit;
  logic       attempt;
  logic       good;
  logic       switch_table;

  assign credit  = 4'(queue_count) + 4'(stage1_valid) + 4'(stage2_valid) + 4'(stage3_valid)
                   < 4'(QUEUE_DEPTH);
  assign attempt = state == RUN && fits && credit && !stop;

  assign consume       = attempt && group_ok;
  assign consume_count = no_match ? 7'd17 : {2'd0, length};
  assign good          = consume && !overrun && !no_match;
  assign switch_table  = good && group_left == 6'd1 && !eob_hit;

  assign selector_index = state == LOAD ? 7'd0 : group_index + 7'd1;
  assign select_load    = state == LOAD || switch_table;
  assign select_table   = state == LOAD ? selector_value : next_table;

  assign decoding  = state == RUN;
  assign end_found = state == FINISH || state == DONE;
  assign finished  = state == DONE;
  assign waiting   = state == RUN && !fits;
  assign error     = state == FAILED;

  always_ff @(posedge clk)
    next_table <= selector_value;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state      <= IDLE;
      error_code <= 4'd0;
    end else if (cancel || block_start) begin
      state      <= IDLE;
      error_code <= 4'd0;
    end else begin
      case (state)
        IDLE:
          if (tables_done && !stop)
            state <= LOAD;
        LOAD: begin
          state       <= RUN;
          group_left  <= 6'd50;
          group_index <= '0;
          group_ok    <= 1'b1;
        end
        RUN:
          if (attempt && !group_ok) begin
            state      <= FAILED;
            error_code <= 4'd3;
          end else if (consume && !overrun && no_match) begin
            state      <= FAILED;
            error_code <= 4'd5;
          end else if (good) begin
            if (eob_hit)
              state <= FINISH;
            if (group_left == 6'd1) begin
              group_left  <= 6'd50;
              group_index <= group_index + 7'd1;
              group_ok    <= 8'(group_index) + 8'd1 < selector_count;
            end else begin
              group_left <= group_left - 6'd1;
            end
          end
        FINISH:
          if (symbol_valid && symbol_end && symbol_ready)
            state <= DONE;
        default:
          state <= state;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == FINISH)
      block_bits <= bit_count;
  end

  // lookup pipeline
  logic [16:0] stage1_peek;
  logic [4:0]  stage1_length;
  logic [8:0]  stage1_base;
  logic [2:0]  stage1_table;
  logic        stage1_end;
  logic [7:0]  stage2_row;
  logic [2:0]  stage2_slot;
  logic        stage2_end;
  logic [2:0]  stage3_slot;
  logic        stage3_end;

  logic [16:0] stage1_code;
  logic [8:0]  stage1_perm;

  assign stage1_code = stage1_peek >> (5'd17 - stage1_length);
  assign stage1_perm = 9'(stage1_code) - stage1_base;

  always_ff @(posedge clk) begin
    if (!reset_n || cancel || block_start) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= good;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_peek   <= peek;
    stage1_length <= length;
    stage1_base   <= base;
    stage1_table  <= current_index;
    stage1_end    <= eob_hit;
    stage2_row    <= 8'(stage1_table) * 8'd33 + 8'(stage1_perm[8:3]);
    stage2_slot   <= stage1_perm[2:0];
    stage2_end    <= stage1_end;
    stage3_slot   <= stage2_slot;
    stage3_end    <= stage2_end;
  end

  assign table_enable  = stage2_valid;
  assign table_address = stage2_row;

  // symbol queue
  logic [9:0] queue [QUEUE_DEPTH];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic       pop;

  assign symbol_valid = queue_count != 4'd0;
  assign symbol_value = queue[queue_head][8:0];
  assign symbol_end   = queue[queue_head][9];
  assign pop          = symbol_valid && symbol_ready;

  always_ff @(posedge clk) begin
    if (stage3_valid)
      queue[queue_tail] <= {stage3_end, table_read_data[16 * stage3_slot +: 9]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n || cancel || block_start) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (stage3_valid)
        queue_tail <= queue_tail + 3'd1;
      if (pop)
        queue_head <= queue_head + 3'd1;
      queue_count <= queue_count + 4'(stage3_valid) - 4'(pop);
    end
  end

endmodule
