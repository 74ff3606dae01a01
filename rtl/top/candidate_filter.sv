// Candidate filter, stream header check and end marker search.
// When the scanner evaluates a word, every marker hit in it is checked in parallel
// against the header fields that follow (randomised bit, top of origPtr, symbol
// map), all of which must lie inside the packet. A second stage picks the lowest
// and highest kept offset; the block marker overlaps itself only at a shift of 45,
// so a word never holds more than two candidates. At the last word of a packet we
// take its final 88 bits and look for the end marker at the eight places where the
// marker, its CRC and 0 to 7 pad bits end exactly at the packet's last byte.
module candidate_filter (
  input  logic        clk,
  input  logic        reset_n,

  // scanner window
  input  logic        step,
  input  logic [63:0] current_data,
  input  logic        current_real,
  input  logic        current_first,
  input  logic        current_last,
  input  logic [3:0]  current_bytes,
  input  logic [63:0] current_hits,
  input  logic [63:0] following_data,
  input  logic        following_last,
  input  logic [63:0] incoming_data,
  input  logic        incoming_real,
  input  logic        incoming_last,
  input  logic [3:0]  incoming_bytes,

  // words with their candidates
  output logic        entry_valid,
  output logic [63:0] entry_data,
  output logic [3:0]  entry_bytes,
  output logic        entry_first,
  output logic        entry_last,
  output logic        entry_header_ok,
  output logic [1:0]  entry_candidates,
  output logic [5:0]  entry_first_offset,
  output logic [5:0]  entry_second_offset,
  output logic        entry_end_found,
  output logic [3:0]  entry_end_shift,
  output logic [31:0] entry_end_crc,

  output logic [1:0]  in_flight
);

  localparam logic [47:0] END_MARKER = 48'h177245385090;

  logic [191:0] window;
  logic [63:0]  in_packet;
  logic [63:0]  kept;
  logic         header_ok;

  logic         checked_valid;
  logic [63:0]  checked_kept;
  logic [63:0]  checked_data;
  logic [3:0]   checked_bytes;
  logic         checked_first;
  logic         checked_last;
  logic         checked_header_ok;

  logic [5:0]   lowest;
  logic [5:0]   highest;
  logic         any_kept;

  logic [87:0]  trailer;
  logic [87:0]  trailer_bits;
  logic [7:0]   end_match;
  logic         end_found;
  logic [3:0]   end_shift;
  logic [31:0]  end_crc;

  assign window = {current_data, following_data, incoming_data};

  // header fields after each offset
  always_comb begin
    for (int offset = 0; offset < 64; offset++) begin
      if (!current_real || current_last || following_last) begin
        in_packet[offset] = 1'b0;
      end else if (incoming_last) begin
        in_packet[offset] = (offset + 121 <= 128 + 8 * int'(incoming_bytes));
      end else begin
        in_packet[offset] = 1'b1;
      end
      kept[offset] = current_hits[offset]
                   & ~window[111 - offset]
                   & ~|window[110 - offset -: 12]
                   & |window[86 - offset -: 16]
                   & in_packet[offset];
    end
  end

  // stream header "BZh" and a digit
  assign header_ok = (current_data[63:40] == 24'h425A68)
                   & (current_data[39:32] >= 8'h31)
                   & (current_data[39:32] <= 8'h39)
                   & ~(current_last & (current_bytes < 4'd4));

  // stage one: checks
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checked_valid <= 1'b0;
    end else begin
      checked_valid <= step & current_real;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      checked_kept      <= kept;
      checked_data      <= current_data;
      checked_bytes     <= current_bytes;
      checked_first     <= current_first;
      checked_last      <= current_last;
      checked_header_ok <= current_first & header_ok;
    end
  end

  // lowest and highest kept offsets
  always_comb begin
    lowest  = '0;
    highest = '0;
    for (int offset = 63; offset >= 0; offset--) begin
      if (checked_kept[offset]) begin
        lowest = 6'(offset);
      end
    end
    for (int offset = 0; offset < 64; offset++) begin
      if (checked_kept[offset]) begin
        highest = 6'(offset);
      end
    end
  end

  assign any_kept = |checked_kept;

  // stage two: entry for the dispatcher
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= checked_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (checked_valid) begin
      entry_data          <= checked_data;
      entry_bytes         <= checked_bytes;
      entry_first         <= checked_first;
      entry_last          <= checked_last;
      entry_header_ok     <= checked_header_ok;
      entry_first_offset  <= lowest;
      entry_second_offset <= highest;
      entry_end_found     <= checked_last & end_found;
      entry_end_shift     <= end_shift;
      entry_end_crc       <= end_crc;
      if (!any_kept) begin
        entry_candidates <= 2'd0;
      end else if (lowest == highest) begin
        entry_candidates <= 2'd1;
      end else begin
        entry_candidates <= 2'd2;
      end
    end
  end

  assign in_flight = {1'b0, checked_valid} + {1'b0, entry_valid};

  // last 88 bits of the packet
  always_comb begin
    trailer_bits = window[143:56];
    for (int count = 1; count <= 8; count++) begin
      if (incoming_bytes == 4'(count)) begin
        trailer_bits = window[151 - 8 * count -: 88];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && incoming_real && incoming_last) begin
      trailer <= trailer_bits;
    end
  end

  // End marker at trailer bit `shift` (1 to 8), so its CRC ends 8 - shift bits before the packet end.
  always_ff @(posedge clk) begin
    for (int shift = 1; shift <= 8; shift++) begin
      end_match[shift - 1] <= (trailer[87 - shift -: 48] == END_MARKER);
    end
  end

  always_ff @(posedge clk) begin
    end_found <= |end_match;
    end_shift <= '0;
    end_crc   <= '0;
    for (int shift = 1; shift <= 8; shift++) begin
      if (end_match[shift - 1]) begin
        end_shift <= 4'(shift);
        end_crc   <= trailer[39 - shift -: 32];
      end
    end
  end

endmodule
