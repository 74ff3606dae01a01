// Input buffer, link credits and staging ring writes.
// Every link word goes through the input buffer, whether it is kept or dropped, so
// exactly one credit leaves per cycle at most. Kept words move to the ring while the
// pointer banks belong to the front end and the bit reader has passed the slot.
module lane_receive #(
  parameter int RING_WORDS = 1024
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        cancel,

  // block control
  input  logic        accept_enable,
  input  logic        block_end,
  output logic        block_start,

  // link
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_start,
  input  logic        in_last,
  input  logic [3:0]  in_bytes,
  output logic        in_credit,

  // input buffer
  output logic        inbuf_read_enable,
  output logic [5:0]  inbuf_read_address,
  input  logic [63:0] inbuf_read_data,
  output logic        inbuf_write_enable,
  output logic [5:0]  inbuf_write_address,
  output logic [63:0] inbuf_write_data,

  // staging ring
  input  logic        ring_available,
  output logic        ring_write_enable,
  output logic [9:0]  ring_write_address,
  output logic [63:0] ring_write_data,

  // to the bit reader
  output logic [13:0] ring_words,
  output logic [13:0] block_words,
  output logic        last_known,
  output logic [13:0] last_word,
  output logic [6:0]  last_bits,
  input  logic [13:0] fetch_word
);

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [63:0] keep;
  logic        accepting;
  logic        moving;
  logic [13:0] issue_count;
  logic        read_pending;
  logic        write_pending;
  logic [63:0] write_word;

  // link side
  logic keep_word;

  assign block_start = in_valid && in_start && accept_enable && !cancel;
  assign keep_word   = block_start || (in_valid && accepting && !in_start && !block_end && !cancel);

  assign inbuf_write_enable  = in_valid;
  assign inbuf_write_address = write_pointer[5:0];
  assign inbuf_write_data    = in_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      accepting     <= 1'b0;
      block_words   <= '0;
      last_known    <= 1'b0;
    end else begin
      if (in_valid)
        write_pointer <= write_pointer + 7'd1;

      if (block_start) begin
        accepting   <= !in_last;
        block_words <= 14'd1;
        last_known  <= in_last;
      end else if (cancel || block_end) begin
        accepting <= 1'b0;
      end else if (keep_word) begin
        block_words <= block_words + 14'd1;
        if (in_last) begin
          accepting  <= 1'b0;
          last_known <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep_word && in_last) begin
      last_word <= block_start ? 14'd0 : block_words;
      last_bits <= {in_bytes, 3'b000};
    end
  end

  // keep flags
  // The end of a block clears every flag, so the rest of its words drain as drops.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      keep <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (in_valid && write_pointer[5:0] == 6'(i))
          keep[i] <= keep_word;
        else if (cancel || block_end)
          keep[i] <= 1'b0;
      end
    end
  end

  // buffer head
  logic entry_present;
  logic head_keep;
  logic ring_space;
  logic drop;
  logic move;

  assign entry_present = write_pointer != read_pointer;
  assign head_keep     = keep[read_pointer[5:0]];
  assign ring_space    = (issue_count - fetch_word) < 14'(RING_WORDS);
  assign drop          = entry_present && !head_keep;
  assign move          = entry_present && head_keep && moving && ring_available && ring_space
                         && !cancel && !block_end;

  assign inbuf_read_enable  = move;
  assign inbuf_read_address = read_pointer[5:0];
  assign in_credit          = drop || move;

  // move pipeline
  assign ring_write_enable  = write_pending && moving && ring_available;
  assign ring_write_address = 10'(ring_words % 14'(RING_WORDS));
  assign ring_write_data    = write_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer  <= '0;
      moving        <= 1'b0;
      issue_count   <= '0;
      ring_words    <= '0;
      read_pending  <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      if (drop || move)
        read_pointer <= read_pointer + 7'd1;

      read_pending  <= move;
      write_pending <= read_pending && !cancel && !block_end;

      if (block_start) begin
        moving      <= 1'b1;
        issue_count <= '0;
        ring_words  <= '0;
      end else if (cancel || block_end) begin
        moving <= 1'b0;
      end else begin
        if (move)
          issue_count <= issue_count + 14'd1;
        if (ring_write_enable)
          ring_words <= ring_words + 14'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending)
      write_word <= inbuf_read_data;
  end

endmodule
