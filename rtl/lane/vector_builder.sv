// Pointer vector build: T[cftab[L[i]]++] = i for the whole block store.
// Block store words are read ahead into a three-word queue. Each cycle the head
// word gives one segment, the longest run of equal symbols from the current
// position to the end of the word, and one counts event fetches and advances its
// running sum. The slots of a segment (at most eight, in at most three banks) are
// written in one cycle through the bank write masks.
module vector_builder (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              cancel,
  input  logic              start,
  input  logic [12:0]       block_length,

  output logic              store_read_enable,
  output logic [8:0]        store_read_word,
  input  logic [63:0]       store_read_data_0,
  input  logic [63:0]       store_read_data_1,

  output logic              event_valid,
  output logic [7:0]        event_value,
  output logic [12:0]       event_amount,
  output logic [11:0]       event_tag,
  input  logic              result_valid,
  input  logic [12:0]       result_base,
  input  logic [12:0]       result_amount,
  input  logic [11:0]       result_tag,
  input  logic              counts_idle,

  output logic [7:0]        vector_write_enable,
  output logic [7:0][6:0]   vector_write_row,
  output logic [7:0][63:0]  vector_write_data,
  output logic [7:0][63:0]  vector_write_mask,
  output logic              done
);

  logic        running;
  logic [9:0]  word_count;
  logic [8:0]  last_word;
  logic [3:0]  last_fill;
  logic [9:0]  read_word;
  logic [9:0]  head_word;
  logic        head_last;
  logic [2:0]  position;

  logic        arrive_valid;
  logic        arrive_macro;

  logic [63:0] queue [3];
  logic [1:0]  queue_count;

  // segment of the head word
  logic [63:0] head;
  logic        head_valid;
  logic [3:0]  limit;
  logic [8:1]  stop;
  logic [7:1]  blocking;
  logic [3:0]  segment_end;
  logic        consume;

  assign head       = queue[0];
  assign head_valid = running && (queue_count != 2'd0);
  assign limit      = head_last ? last_fill : 4'd8;

  always_comb begin
    for (int j = 1; j < 8; j++)
      stop[j] = (head[8*j +: 8] != head[8*(j-1) +: 8]) || (limit == 4'(j));
    stop[8] = 1'b1;
    segment_end = 4'd8;
    for (int j = 8; j >= 1; j--) begin
      if ((j > position) && stop[j])
        segment_end = 4'(j);
    end
    for (int j = 1; j < 8; j++)
      blocking[j] = stop[j] && (j > position) && (j < limit);
  end

  assign consume = head_valid && (blocking == 7'd0);

  always_ff @(posedge clk) begin
    if (!reset_n || cancel || start)
      event_valid <= 1'b0;
    else
      event_valid <= head_valid;
    event_value  <= head[8*position +: 8];
    event_amount <= 13'(segment_end - {1'b0, position});
    event_tag    <= {head_word[8:0], position};
  end

  always_ff @(posedge clk) begin
    if (start) begin
      position  <= 3'd0;
      head_word <= 10'd0;
      head_last <= (block_length <= 13'd8);
    end else if (consume) begin
      position  <= 3'd0;
      head_word <= head_word + 10'd1;
      head_last <= (head_word[8:0] + 9'd1 == last_word);
    end else if (head_valid) begin
      position <= segment_end[2:0];
    end
  end

  // block store reads
  logic [2:0] pending;
  logic       issue;

  assign pending = {1'b0, queue_count} + {2'd0, store_read_enable} + {2'd0, arrive_valid} - {2'd0, consume};
  assign issue   = running && (read_word != word_count) && (pending < 3'd3);

  always_ff @(posedge clk) begin
    if (!reset_n || cancel || start) begin
      store_read_enable <= 1'b0;
      arrive_valid      <= 1'b0;
    end else begin
      store_read_enable <= issue;
      arrive_valid      <= store_read_enable;
    end
    store_read_word <= read_word[8:0];
    arrive_macro    <= store_read_word[8];
  end

  always_ff @(posedge clk) begin
    if (start)
      read_word <= 10'd0;
    else if (issue)
      read_word <= read_word + 10'd1;
  end

  // word queue
  logic [1:0]  insert_at;
  logic [63:0] arrive_data;

  assign insert_at   = queue_count - {1'b0, consume};
  assign arrive_data = arrive_macro ? store_read_data_1 : store_read_data_0;

  always_ff @(posedge clk) begin
    if (!reset_n || cancel || start)
      queue_count <= 2'd0;
    else
      queue_count <= insert_at + {1'b0, arrive_valid};
    if (consume) begin
      queue[0] <= queue[1];
      queue[1] <= queue[2];
    end
    if (arrive_valid)
      queue[insert_at] <= arrive_data;
  end

  // slot writes
  logic [7:0]       next_enable;
  logic [7:0][6:0]  next_row;
  logic [7:0][63:0] next_data;
  logic [7:0][63:0] next_mask;
  logic [7:0][11:0] slot_value;

  // A segment never leaves its word, so a slot's value differs from the tag in the
  // low three bits only.
  always_comb begin
    for (int d = 0; d < 8; d++)
      slot_value[d] = {result_tag[11:3], result_tag[2:0] + 3'(d)};
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      next_enable[k] = 1'b0;
      next_row[k]    = result_base[11:5] + 7'(k < int'(result_base[4:2]));
      for (int f = 0; f < 4; f++) begin
        logic [4:0] distance;
        distance = 5'(4 * k + f) - result_base[4:0];
        next_data[k][16*f +: 16] = {4'd0, slot_value[distance[2:0]]};
        next_mask[k][16*f +: 16] = 16'h0000;
        if (result_valid && ({8'd0, distance} < result_amount)) begin
          next_enable[k]           = 1'b1;
          next_mask[k][16*f +: 16] = 16'hffff;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || cancel)
      vector_write_enable <= 8'd0;
    else
      vector_write_enable <= next_enable;
    vector_write_row  <= next_row;
    vector_write_data <= next_data;
    vector_write_mask <= next_mask;
  end

  // control
  logic finished;

  assign finished = running && (head_word == word_count) && !event_valid && counts_idle &&
                    (vector_write_enable == 8'd0);

  always_ff @(posedge clk) begin
    if (!reset_n || cancel) begin
      running <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= finished;
      if (start)
        running <= 1'b1;
      else if (finished)
        running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      word_count <= 10'((block_length + 13'd7) >> 3);
      last_word  <= 9'((block_length - 13'd1) >> 3);
      last_fill  <= (block_length[2:0] == 3'd0) ? 4'd8 : {1'b0, block_length[2:0]};
    end
  end

endmodule
