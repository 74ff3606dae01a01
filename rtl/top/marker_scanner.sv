// Block marker scanner over a sliding window of three input words.
// Words are turned around so that bit 63 is the earliest stream bit and shifted
// through two window registers, one step per word. At each step we compare all 64
// start offsets of the middle word against the block marker and register the hits
// for the step at which that word is evaluated. Two empty steps follow every packet,
// so the last words of a packet are evaluated without waiting for the next packet.
module marker_scanner (
  input  logic        clk,
  input  logic        reset_n,

  // input words, stream byte 0 in bits 7:0
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word_data,
  input  logic [7:0]  word_keep,
  input  logic        word_last,

  // window
  input  logic        advance_enable,
  output logic        step,
  output logic [63:0] current_data,
  output logic        current_real,
  output logic        current_first,
  output logic        current_last,
  output logic [3:0]  current_bytes,
  output logic [63:0] current_hits,
  output logic [63:0] following_data,
  output logic        following_last,
  output logic [63:0] incoming_data,
  output logic        incoming_real,
  output logic        incoming_last,
  output logic [3:0]  incoming_bytes,

  output logic        busy
);

  localparam logic [47:0] BLOCK_MARKER = 48'h314159265359;

  logic [1:0]   flush_count;
  logic         between_packets;
  logic [63:0]  current_word;
  logic [63:0]  following_word;
  logic         following_real;
  logic         following_first;
  logic [3:0]   following_bytes;
  logic [63:0]  turned;
  logic [3:0]   keep_count;
  logic [127:0] pair;
  logic [63:0]  hits;

  // byte turn-around
  always_comb begin
    keep_count = '0;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      turned[63 - 8 * byte_index -: 8] = word_keep[byte_index] ? word_data[8 * byte_index +: 8] : 8'h00;
      keep_count = keep_count + {3'b000, word_keep[byte_index]};
    end
  end

  // step control
  assign word_ready = advance_enable & (flush_count == 2'd0);
  assign step = advance_enable & ((flush_count != 2'd0) | word_valid);

  assign incoming_real = (flush_count == 2'd0);
  assign incoming_data = incoming_real ? turned : 64'h0;
  assign incoming_last = incoming_real & word_last;
  assign incoming_bytes = incoming_real ? keep_count : 4'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_count     <= 2'd0;
      between_packets <= 1'b1;
    end else if (step) begin
      if (!incoming_real) begin
        flush_count <= flush_count - 2'd1;
      end else if (word_last) begin
        flush_count     <= 2'd2;
        between_packets <= 1'b1;
      end else begin
        between_packets <= 1'b0;
      end
    end
  end

  // marker compare on the middle word
  assign pair = {following_data, incoming_data};

  always_comb begin
    for (int offset = 0; offset < 64; offset++) begin
      hits[offset] = (pair[127 - offset -: 48] == BLOCK_MARKER);
    end
  end

  // window registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_real   <= 1'b0;
      following_real <= 1'b0;
    end else if (step) begin
      current_real   <= following_real;
      following_real <= incoming_real;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      current_word    <= following_data;
      current_first   <= following_first;
      current_last    <= following_last;
      current_bytes   <= following_bytes;
      current_hits    <= hits;
      following_word  <= incoming_data;
      following_first <= incoming_real & between_packets;
      following_last  <= incoming_last;
      following_bytes <= incoming_bytes;
    end
  end

  // Data of empty slots reads as zero, so the window never shows bits of the
  // previous packet or of registers not yet loaded after reset.
  assign current_data = current_real ? current_word : 64'h0;
  assign following_data = following_real ? following_word : 64'h0;

  assign busy = ~between_packets | (flush_count != 2'd0) | current_real | following_real;

endmodule
