// Phase timestamps of every block a lane runs, bound into each lane instance.
// The front end, the middle and the back end each number the blocks they start, so
// a block keeps its number while the next one is already in the front end. One
// "PHASES" line is printed per block once its last output word has been sent.
module lane_phase_monitor (
  input logic        clk,
  input logic        reset_n,
  input logic        cancel,

  // front end
  input logic        block_start,
  input logic        ring_write,
  input logic        ring_available,
  input logic        word_waiting,
  input logic [5:0]  start_bit,
  input logic [3:0]  header_state,
  input logic        header_step,
  input logic        header_valid,
  input logic [8:0]  alpha_size,
  input logic [2:0]  group_count,
  input logic [7:0]  selector_count,
  input logic        length_push,
  input logic        length_last,
  input logic        table_available,
  input logic        parse_full,
  input logic        enumerate_start,
  input logic        enumerate_end,
  input logic        tables_done,
  input logic [2:0]  decoder_state,
  input logic        decoder_waiting,
  input logic        decoder_credit,
  input logic        symbol_taken,
  input logic        end_taken,
  input logic [19:0] block_bits,

  // middle
  input logic        middle_start,
  input logic [1:0]  mtf_state,
  input logic        decode_done,
  input logic        sums_start,
  input logic        sums_done,
  input logic        builder_start,
  input logic        vector_done,
  input logic [12:0] block_length,

  // back end
  input logic        chase_done,
  input logic        drain_finished,
  input logic        drain_stalled,
  input logic        outbuf_write,
  input logic        grant,
  input logic        drain_done
);

  localparam int SLOTS = 16;

  // Parser states by their place in the enums of block_header, huffman_decoder and
  // mtf_decoder, so these must follow any change to those declarations.
  localparam logic [3:0] HEADER_SELECTORS    = 4'd7;
  localparam logic [3:0] HEADER_LENGTH_START = 4'd8;
  localparam logic [3:0] HEADER_DONE         = 4'd10;
  localparam logic [2:0] DECODER_LOAD        = 3'd1;
  localparam logic [2:0] DECODER_FINISH      = 3'd3;
  localparam logic [1:0] MTF_DECODE          = 2'd2;

  longint cycle = 0;
  string  lane_name;

  initial lane_name = $sformatf("%m");

  // Timestamps by block slot
  longint t_start [SLOTS];
  longint t_ring_first [SLOTS];
  longint t_ring_last [SLOTS];
  longint t_header [SLOTS];
  longint t_map [SLOTS];
  longint t_selectors [SLOTS];
  longint t_lengths [SLOTS];
  longint t_length_end [SLOTS];
  longint t_header_done [SLOTS];
  longint t_enumerate_first [SLOTS];
  longint t_enumerate_last [SLOTS];
  longint t_tables_done [SLOTS];
  longint t_decode [SLOTS];
  longint t_end_code [SLOTS];
  longint t_front_done [SLOTS];
  longint t_middle [SLOTS];
  longint t_mtf_ready [SLOTS];
  longint t_decode_done [SLOTS];
  longint t_sums [SLOTS];
  longint t_sums_done [SLOTS];
  longint t_vector [SLOTS];
  longint t_vector_done [SLOTS];
  longint t_chase_done [SLOTS];
  longint t_drain_finished [SLOTS];
  longint t_grant [SLOTS];
  longint t_drain_done [SLOTS];

  // Counts by block slot
  int ring_words [SLOTS];
  int own_words [SLOTS];
  int input_waits [SLOTS];
  int table_waits [SLOTS];
  int enumerate_cycles [SLOTS];
  int starved_cycles [SLOTS];
  int credit_cycles [SLOTS];
  int symbols [SLOTS];
  int drain_stalls [SLOTS];
  int output_words [SLOTS];
  int alphabet [SLOTS];
  int tables [SLOTS];
  int selectors [SLOTS];
  int bits [SLOTS];
  int sorted [SLOTS];
  bit cancelled [SLOTS];

  int front_block = -1;
  int middle_block = -1;
  int back_block = -1;
  int f;
  int m;
  int b;

  logic [3:0] header_state_q;
  logic [2:0] decoder_state_q;
  logic [1:0] mtf_state_q;
  logic       enumerating;
  longint     last_grant = -1;
  int         first_bit;
  longint     ring_time [2048];

  task automatic clear_slot(input int s);
    t_start[s] = -1; t_ring_first[s] = -1; t_ring_last[s] = -1; t_header[s] = -1;
    t_map[s] = -1; t_selectors[s] = -1; t_lengths[s] = -1; t_length_end[s] = -1;
    t_header_done[s] = -1; t_enumerate_first[s] = -1; t_enumerate_last[s] = -1;
    t_tables_done[s] = -1; t_decode[s] = -1; t_end_code[s] = -1; t_front_done[s] = -1;
    t_middle[s] = -1; t_mtf_ready[s] = -1; t_decode_done[s] = -1; t_sums[s] = -1;
    t_sums_done[s] = -1; t_vector[s] = -1; t_vector_done[s] = -1; t_chase_done[s] = -1;
    t_drain_finished[s] = -1; t_grant[s] = -1; t_drain_done[s] = -1;
    ring_words[s] = 0; own_words[s] = 0; input_waits[s] = 0; table_waits[s] = 0; enumerate_cycles[s] = 0;
    starved_cycles[s] = 0; credit_cycles[s] = 0; symbols[s] = 0; drain_stalls[s] = 0;
    output_words[s] = 0; alphabet[s] = 0; tables[s] = 0; selectors[s] = 0; bits[s] = 0;
    sorted[s] = 0; cancelled[s] = 1'b0;
  endtask

  task automatic report(input int block);
    int s;
    s = block % SLOTS;
    $write("PHASES lane=%s block=%0d cancelled=%0d", lane_name, block, cancelled[s]);
    $write(" start=%0d ring_first=%0d ring_last=%0d", t_start[s], t_ring_first[s], t_ring_last[s]);
    $write(" header=%0d map=%0d selectors=%0d lengths=%0d length_end=%0d header_done=%0d",
           t_header[s], t_map[s], t_selectors[s], t_lengths[s], t_length_end[s], t_header_done[s]);
    $write(" enumerate_first=%0d enumerate_last=%0d tables_done=%0d",
           t_enumerate_first[s], t_enumerate_last[s], t_tables_done[s]);
    $write(" decode=%0d end_code=%0d front_done=%0d", t_decode[s], t_end_code[s], t_front_done[s]);
    $write(" middle=%0d mtf_ready=%0d decode_done=%0d sums=%0d sums_done=%0d vector=%0d",
           t_middle[s], t_mtf_ready[s], t_decode_done[s], t_sums[s], t_sums_done[s], t_vector[s]);
    $write(" vector_done=%0d chase_done=%0d drain_finished=%0d grant=%0d drain_done=%0d",
           t_vector_done[s], t_chase_done[s], t_drain_finished[s], t_grant[s], t_drain_done[s]);
    $write(" ring_words=%0d own_words=%0d input_waits=%0d table_waits=%0d enumerate_cycles=%0d",
           ring_words[s], own_words[s], input_waits[s], table_waits[s], enumerate_cycles[s]);
    $write(" starved=%0d credit_stalls=%0d symbols=%0d drain_stalls=%0d output_words=%0d",
           starved_cycles[s], credit_cycles[s], symbols[s], drain_stalls[s], output_words[s]);
    $display(" alpha_size=%0d table_count=%0d selector_count=%0d bits=%0d sorted=%0d",
             alphabet[s], tables[s], selectors[s], bits[s], sorted[s]);
  endtask

  always @(posedge clk) begin
    cycle++;

    if (!reset_n) begin
      front_block  = -1;
      middle_block = -1;
      back_block   = -1;
      enumerating  = 1'b0;
    end else begin
      // front end
      if (block_start) begin
        front_block++;
        f = front_block % SLOTS;
        clear_slot(f);
        t_start[f] = cycle;
        first_bit = int'(start_bit);
      end
      f = front_block < 0 ? 0 : front_block % SLOTS;
      m = middle_block < 0 ? 0 : middle_block % SLOTS;
      b = back_block < 0 ? 0 : back_block % SLOTS;

      if (front_block >= 0 && t_front_done[f] < 0 && !block_start) begin
        if (ring_write) begin
          if (t_ring_first[f] < 0) t_ring_first[f] = cycle;
          if (ring_words[f] < 2048) ring_time[ring_words[f]] = cycle;
          ring_words[f]++;
        end
        if (word_waiting && !ring_available) input_waits[f]++;
        if (header_step && t_header[f] < 0) t_header[f] = cycle;
        if (header_valid) begin
          t_map[f] = cycle;
          alphabet[f] = int'(alpha_size);
        end
        if (header_state == HEADER_SELECTORS && header_state_q != HEADER_SELECTORS) begin
          t_selectors[f] = cycle;
          tables[f] = int'(group_count);
          selectors[f] = int'(selector_count);
        end
        if (header_state == HEADER_LENGTH_START && t_lengths[f] < 0) t_lengths[f] = cycle;
        if (length_push && length_last) t_length_end[f] = cycle;
        if (header_state == HEADER_DONE && header_state_q != HEADER_DONE) t_header_done[f] = cycle;
        if (parse_full && !table_available) table_waits[f]++;
        if (enumerate_start) begin
          if (t_enumerate_first[f] < 0) t_enumerate_first[f] = cycle;
          enumerating = 1'b1;
        end
        if (enumerating) enumerate_cycles[f]++;
        if (enumerate_end) begin
          t_enumerate_last[f] = cycle;
          enumerating = 1'b0;
        end
        if (tables_done && t_tables_done[f] < 0) t_tables_done[f] = cycle;
        if (decoder_state == DECODER_LOAD && decoder_state_q != DECODER_LOAD) t_decode[f] = cycle;
        if (decoder_state == DECODER_FINISH && decoder_state_q != DECODER_FINISH) t_end_code[f] = cycle;
        if (t_decode[f] >= 0 && t_end_code[f] < 0) begin
          if (decoder_waiting) starved_cycles[f]++;
          else if (!decoder_credit) credit_cycles[f]++;
        end
        if (symbol_taken) symbols[f]++;
        // The block's own words end at its last bit; later words belong to the next blocks.
        if (end_taken) begin
          t_front_done[f] = cycle;
          bits[f] = int'(block_bits);
          own_words[f] = (first_bit + bits[f] - 1) / 64 + 1;
          if (own_words[f] <= ring_words[f] && own_words[f] <= 2048)
            t_ring_last[f] = ring_time[own_words[f] - 1];
        end
      end

      // middle
      if (middle_start) begin
        middle_block++;
        m = middle_block % SLOTS;
        t_middle[m] = cycle;
      end
      if (middle_block >= 0) begin
        if (mtf_state == MTF_DECODE && mtf_state_q != MTF_DECODE) t_mtf_ready[m] = cycle;
        if (decode_done) t_decode_done[m] = cycle;
        if (sums_start) t_sums[m] = cycle;
        if (sums_done) t_sums_done[m] = cycle;
        if (builder_start) t_vector[m] = cycle;
      end

      // back end, which starts at the middle's vector_done
      if (grant) last_grant = cycle;
      if (vector_done) begin
        back_block++;
        b = back_block % SLOTS;
        t_vector_done[b] = cycle;
        sorted[b] = int'(block_length);
      end
      if (back_block >= 0 && t_drain_done[b] < 0) begin
        if (chase_done) t_chase_done[b] = cycle;
        if (drain_finished && cycle > t_vector_done[b] && t_drain_finished[b] < 0)
          t_drain_finished[b] = cycle;
        if (drain_stalled) drain_stalls[b]++;
        if (outbuf_write) output_words[b]++;
        if (drain_done) begin
          t_drain_done[b] = cycle;
          t_grant[b] = last_grant;
          report(back_block);
        end
      end

      if (cancel) begin
        cancelled[f] = 1'b1;
        $display("PHASES lane=%s cancel at %0d, front block %0d", lane_name, cycle, front_block);
      end
    end

    header_state_q  = header_state;
    decoder_state_q = decoder_state;
    mtf_state_q     = mtf_state;
  end

endmodule

bind lane lane_phase_monitor u_phase_monitor (
  .clk             (clk),
  .reset_n         (reset_n),
  .cancel          (cancel),
  .block_start     (u_front.block_start),
  .ring_write      (ring_write_enable && banks_owner == OWNER_FRONT),
  .ring_available  (banks_owner == OWNER_FRONT),
  .word_waiting    (u_front.u_receive.entry_present && u_front.u_receive.head_keep),
  .start_bit       (link_start_bit),
  .header_state    (u_front.u_header.state),
  .header_step     (u_front.header_consume),
  .header_valid    (header_valid),
  .alpha_size      (alpha_size),
  .group_count     (u_front.group_count),
  .selector_count  (u_front.selector_count),
  .length_push     (u_front.u_tables.push),
  .length_last     (u_front.length_last),
  .table_available (!big_owner_back),
  .parse_full      (u_front.u_tables.parse_full),
  .enumerate_start (u_front.u_tables.enumerate_start),
  .enumerate_end   (u_front.u_tables.copy_pending),
  .tables_done     (u_front.tables_done && u_front.header_done),
  .decoder_state   (u_front.u_decoder.state),
  .decoder_waiting (u_front.decoder_waiting),
  .decoder_credit  (u_front.u_decoder.credit),
  .symbol_taken    (symbol_valid && symbol_ready),
  .end_taken       (symbol_end_taken),
  .block_bits      (block_bits),
  .middle_start    (u_middle.start),
  .mtf_state       (u_middle.u_mtf_decoder.state),
  .decode_done     (u_middle.decoder_done),
  .sums_start      (u_middle.sums_start),
  .sums_done       (u_middle.sums_done),
  .builder_start   (u_middle.builder_start),
  .vector_done     (vector_done),
  .block_length    (block_length),
  .chase_done      (chase_done),
  .drain_finished  (u_back.finished),
  .drain_stalled   (u_back.u_drain.class_valid && !u_back.u_drain.space_ok),
  .outbuf_write    (outbuf_write_enable),
  .grant           (grant),
  .drain_done      (drain_done)
);
