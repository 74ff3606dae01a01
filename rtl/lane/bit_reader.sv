// Bit window over the staging ring for the header parser and the Huffman decoder.
// A four-word queue is filled from the ring ahead of use; the window is the first two
// queue words shifted by the bit offset, and window_bits says how many of its bits the
// queue holds (64 with two words). Slots past the held words read zero, so the window
// is padded with zeros, and a consumer takes a step only when its length fits the held
// bits. Words past the last link word are pushed as zeros, and a consume that reaches
// past the last valid bit raises overrun.
module bit_reader #(
  parameter int RING_WORDS = 1024
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        cancel,
  input  logic        run,

  // block start
  input  logic        start,
  input  logic [5:0]  start_bit,

  // receive state
  input  logic [13:0] ring_words,
  input  logic [13:0] block_words,
  input  logic        last_known,
  input  logic [13:0] last_word,
  input  logic [6:0]  last_bits,

  // ring reads
  output logic        ring_read_enable,
  output logic [9:0]  ring_read_address,
  input  logic [63:0] ring_read_data,
  output logic [13:0] fetch_word,

  // window
  output logic [63:0] window,
  output logic [6:0]  window_bits,
  input  logic        consume,
  input  logic [6:0]  consume_count,
  output logic        overrun,
  output logic [19:0] bit_count,
  output logic        drained
);

  logic [63:0] queue [4];
  logic [2:0]  queue_count;
  logic [5:0]  offset;
  logic [13:0] head_word;
  logic [5:0]  first_bit;
  logic        fetch_pending;
  logic        fetch_zero;

  // fetch
  logic [13:0] past_last;
  logic        fetch_beyond;
  logic        fetch_ready;
  logic        fetch_issue;

  assign past_last    = fetch_word - last_word;
  assign fetch_beyond = last_known && past_last != 14'd0 && !past_last[13];
  assign fetch_ready  = fetch_word != ring_words;
  assign fetch_issue  = run && !start && !cancel && (queue_count + 3'(fetch_pending)) < 3'd4
                        && (fetch_beyond || fetch_ready);

  assign ring_read_enable  = fetch_issue && !fetch_beyond;
  assign ring_read_address = 10'(fetch_word % 14'(RING_WORDS));

  // window
  logic [127:0] pair;

  assign pair         = {queue[0], queue[1]} << offset;
  assign window       = pair[127 -: 64];
  assign window_bits  = queue_count >= 3'd2 ? 7'd64
                      : queue_count == 3'd1 ? 7'd64 - {1'b0, offset} : 7'd0;

  // consume
  logic [6:0] bit_sum;
  logic       advance;
  logic [2:0] kept_count;
  logic       push;
  logic [63:0] push_word;

  assign bit_sum    = {1'b0, offset} + consume_count;
  assign advance    = consume && bit_sum[6];
  assign kept_count = queue_count - 3'(advance);
  assign push       = fetch_pending;
  assign push_word  = fetch_zero ? 64'd0 : ring_read_data;

  // Only the first two slots reach the window, and a slot that a shift leaves past the
  // held words is cleared, so those two never show an old word as padding
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if ((!reset_n || start || cancel) && i < 2)
        queue[i] <= '0;
      else if (push && kept_count == 3'(i))
        queue[i] <= push_word;
      else if (advance && i < 3)
        queue[i] <= 3'(i + 1) < queue_count ? queue[(i + 1) % 4] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count   <= '0;
      offset        <= '0;
      head_word     <= '0;
      fetch_word    <= '0;
      fetch_pending <= 1'b0;
      fetch_zero    <= 1'b0;
      first_bit     <= '0;
    end else if (start || cancel) begin
      queue_count   <= '0;
      offset        <= start_bit;
      head_word     <= '0;
      fetch_word    <= '0;
      fetch_pending <= 1'b0;
      first_bit     <= start_bit;
    end else begin
      fetch_pending <= fetch_issue;
      fetch_zero    <= fetch_beyond;
      if (fetch_issue)
        fetch_word <= fetch_word + 14'd1;
      queue_count <= kept_count + 3'(push);
      if (consume) begin
        offset    <= bit_sum[5:0];
        head_word <= head_word + 14'(advance);
      end
    end
  end

  // end of data
  // The last word is at most one word past the head when a consume can reach it.
  logic [13:0] head_distance;
  logic [7:0]  head_bits_left;

  assign head_distance  = last_word - head_word;
  assign head_bits_left = head_distance == 14'd0 ? {1'b0, last_bits} : 8'd64 + {1'b0, last_bits};

  always_comb begin
    overrun = 1'b0;
    if (consume && last_known && consume_count != 7'd0) begin
      if (head_distance[13])
        overrun = 1'b1;
      else if (head_distance <= 14'd1)
        overrun = {1'b0, bit_sum} > head_bits_left;
    end
  end

  assign bit_count = {head_word, offset} - {14'd0, first_bit};
  assign drained   = fetch_word == block_words && !fetch_pending && !last_known;

endmodule
