// Huffman decode tables: length limits and bases in flops, symbol tables in the 256x128.
// Code lengths shift into a parse buffer; a full table is copied to an enumeration
// buffer, so the next table parses while this one is enumerated. The enumerator walks
// lengths 1 to 17 and, for each, picks the matching symbols in increasing order with a
// priority encoder, one a cycle, packing them eight to a row of the 256x128.
//
// A table entry holds, per length L, the count of codes up to L plus one (limit, L+1
// bits, saturated at 2^L) and the perm base modulo 512, then the end-of-block code
// left-aligned in 17 bits and its length (0 when it cannot be decoded).
module table_builder (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         cancel,
  input  logic         start,

  // header
  input  logic         alpha_load,
  input  logic [8:0]   alpha_size,
  input  logic [2:0]   group_count,

  // code lengths
  input  logic         length_valid,
  input  logic [4:0]   length_value,
  input  logic         length_last,
  output logic         length_ready,

  // symbol tables
  input  logic         table_available,
  output logic         table_enable,
  output logic         table_write,
  output logic [7:0]   table_address,
  output logic [127:0] table_write_data,

  // current table for the decoder
  output logic         tables_done,
  input  logic         select_load,
  input  logic [2:0]   select_table,
  output logic [344:0] current_table,
  output logic [2:0]   current_index
);

  localparam int BASE_AT    = 170;
  localparam int EOB_LENGTH_AT = 323;
  localparam int EOB_CODE_AT   = 328;
  localparam int TABLE_BITS = 345;
  localparam int SLOTS      = 258;

  function automatic int limit_at(int length);
    return (length - 1) * (length + 2) / 2;
  endfunction

  // block state
  logic         running;
  logic [8:0]   slot_offset;
  logic [SLOTS-1:0] slot_used;
  logic         parse_full;
  logic [4:0]   parse_eob_length;
  logic [2:0]   parse_table;
  logic         enumerating;
  logic         enumerate_start;
  logic         copy_pending;
  logic [2:0]   tables_built;

  assign length_ready = running && !parse_full;

  logic push;

  assign push = length_valid && length_ready;

  always_ff @(posedge clk) begin
    if (alpha_load) begin
      slot_offset <= 9'(SLOTS) - alpha_size;
      for (int i = 0; i < SLOTS; i++)
        slot_used[i] <= i >= SLOTS - int'(alpha_size);
    end
  end

  // parse buffer
  logic              parse_clock;
  logic [4:0]        parse_lengths [SLOTS];

  clock_gate u_parse_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_enable),
    .gated_clk   (parse_clock)
  );

  always_ff @(posedge parse_clock) begin
    for (int i = 0; i < SLOTS - 1; i++)
      parse_lengths[i] <= parse_lengths[i + 1];
    parse_lengths[SLOTS - 1] <= length_value;
  end

  // enumeration buffer
  logic              enumerate_clock;
  logic [4:0]        lengths [SLOTS];

  clock_gate u_enumerate_gate (
    .clk         (clk),
    .enable      (enumerate_start),
    .test_enable (test_enable),
    .gated_clk   (enumerate_clock)
  );

  always_ff @(posedge enumerate_clock) begin
    for (int i = 0; i < SLOTS; i++)
      lengths[i] <= parse_lengths[i];
  end

  // enumerator state
  logic             emitting;
  logic [4:0]       length;
  logic [8:0]       position;
  logic [17:0]      limit_sum;
  logic [SLOTS-1:0] remaining;
  logic [2:0]       build_table;
  logic [4:0]       eob_length;
  logic [17:0]      stage_limit [1:17];
  logic [8:0]       stage_base [1:17];
  logic [4:0]       stage_eob_length;
  logic [16:0]      stage_eob_code;
  logic [TABLE_BITS-1:0] stage;
  logic [127:0]     row_data;
  logic             row_write;
  logic [7:0]       row_address;
  logic [2:0]       copy_table;

  assign enumerate_start = parse_full && !enumerating && !copy_pending && table_available && !cancel;

  // slots of this length
  logic [SLOTS-1:0] match;

  always_comb begin
    for (int i = 0; i < SLOTS; i++)
      match[i] = slot_used[i] && lengths[i] == length;
  end

  // first remaining slot
  logic [271:0]     padded;
  logic [16:0]      group_any;
  logic [3:0]       group_first [17];
  logic [4:0]       first_group;
  logic [8:0]       first_slot;
  logic [SLOTS-1:0] first_onehot;
  logic [SLOTS-1:0] remaining_after;

  assign padded = {14'd0, remaining};

  always_comb begin
    for (int g = 0; g < 17; g++) begin
      group_any[g]   = |padded[16 * g +: 16];
      group_first[g] = 4'd0;
      for (int k = 15; k >= 0; k--)
        if (padded[16 * g + k])
          group_first[g] = 4'(k);
    end
    first_group = 5'd0;
    for (int g = 16; g >= 0; g--)
      if (group_any[g])
        first_group = 5'(g);
  end

  assign first_slot      = {first_group, group_first[first_group]};
  assign first_onehot    = SLOTS'(1) << first_slot;
  assign remaining_after = remaining & ~first_onehot;

  // limit arithmetic
  logic [18:0] limit_double;
  logic [17:0] limit_doubled;
  logic [17:0] limit_next;
  logic [4:0]  previous_length;
  logic [17:0] previous_cap;
  logic [17:0] previous_limit;
  logic [16:0] eob_code;

  assign limit_double    = {limit_sum, 1'b0};
  assign limit_doubled   = limit_double > 19'h20000 ? 18'h20000 : limit_double[17:0];
  assign limit_next      = limit_sum == 18'h20000 ? limit_sum : limit_sum + 18'd1;
  assign previous_length = length - 5'd1;
  assign previous_cap    = 18'd1 << previous_length;
  assign previous_limit  = limit_sum > previous_cap ? previous_cap : limit_sum;
  assign eob_code        = 17'((limit_sum - 18'd1) << (5'd17 - previous_length));

  // enumerator
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running      <= 1'b0;
      parse_full   <= 1'b0;
      enumerating  <= 1'b0;
      copy_pending <= 1'b0;
      tables_built <= '0;
      row_write    <= 1'b0;
      parse_table  <= '0;
    end else if (cancel || start) begin
      running      <= start;
      parse_full   <= 1'b0;
      enumerating  <= 1'b0;
      copy_pending <= 1'b0;
      tables_built <= '0;
      row_write    <= 1'b0;
      parse_table  <= '0;
    end else begin
      row_write    <= 1'b0;
      copy_pending <= 1'b0;

      if (push && length_last) begin
        parse_full       <= 1'b1;
        parse_eob_length <= length_value;
      end

      if (copy_pending)
        tables_built <= tables_built + 3'd1;

      if (enumerate_start) begin
        parse_full  <= 1'b0;
        parse_table <= parse_table + 3'd1;
        enumerating <= 1'b1;
        emitting    <= 1'b0;
        length      <= 5'd1;
        position    <= '0;
        limit_sum   <= '0;
        build_table <= parse_table;
        eob_length  <= parse_eob_length;
      end else if (enumerating && !emitting) begin
        if (length >= 5'd2) begin
          for (int k = 1; k <= 17; k++)
            if (5'(k) == previous_length)
              stage_limit[k] <= previous_limit;
          if (previous_length == eob_length) begin
            stage_eob_code   <= eob_code;
            stage_eob_length <= limit_sum > previous_cap ? 5'd0 : previous_length;
          end
        end
        if (length <= 5'd17) begin
          for (int k = 1; k <= 17; k++)
            if (5'(k) == length)
              stage_base[k] <= limit_double[8:0] - position;
          limit_sum <= limit_doubled;
          remaining <= match;
          if (|match)
            emitting <= 1'b1;
          else
            length <= length + 5'd1;
        end else begin
          enumerating  <= 1'b0;
          copy_pending <= 1'b1;
          copy_table   <= build_table;
        end
      end else if (enumerating) begin
        for (int k = 0; k < 8; k++)
          if (position[2:0] == 3'(k))
            row_data[16 * k +: 16] <= {7'd0, first_slot - slot_offset};
        position  <= position + 9'd1;
        limit_sum <= limit_next;
        remaining <= remaining_after;
        if (position[2:0] == 3'd7 || position == alpha_size - 9'd1) begin
          row_write   <= 1'b1;
          row_address <= 8'(build_table) * 8'd33 + 8'(position[8:3]);
        end
        if (remaining_after == '0) begin
          emitting <= 1'b0;
          length   <= length + 5'd1;
        end
      end
    end
  end

  assign table_enable     = row_write && table_available;
  assign table_write      = 1'b1;
  assign table_address    = row_address;
  assign table_write_data = row_data;
  assign tables_done      = running && tables_built == group_count && tables_built != 3'd0;

  // table layout
  for (genvar k = 1; k <= 17; k++) begin : g_stage
    assign stage[limit_at(k) +: k + 1]      = stage_limit[k][k:0];
    assign stage[BASE_AT + 9 * (k - 1) +: 9] = stage_base[k];
  end

  assign stage[EOB_LENGTH_AT +: 5] = stage_eob_length;
  assign stage[EOB_CODE_AT +: 17]  = stage_eob_code;

  // stored tables
  logic [TABLE_BITS-1:0] tables [6];

  for (genvar t = 0; t < 6; t++) begin : g_table
    logic                  table_clock;
    logic [TABLE_BITS-1:0] stored;

    clock_gate u_table_gate (
      .clk         (clk),
      .enable      (copy_pending && copy_table == 3'(t)),
      .test_enable (test_enable),
      .gated_clk   (table_clock)
    );

    always_ff @(posedge table_clock)
      stored <= stage;

    assign tables[t] = stored;
  end

  // current table
  logic current_clock;

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (select_load),
    .test_enable (test_enable),
    .gated_clk   (current_clock)
  );

  always_ff @(posedge current_clock) begin
    current_table <= tables[select_table];
    current_index <= select_table;
  end

endmodule
