// Word dispatcher: sends each input word to the lanes that need it.
// Words wait in a short queue with their candidate offsets. The head word goes to
// every lane that is decoding an active block of the stream, and each candidate in
// it is given the next free lane (round robin) together with the word and its start
// bit. A word leaves the queue once every such lane has it and every candidate and
// stream event of the word has been handed to the resolver. Lane status is trusted
// only STATUS_DELAY cycles after the last start or cancel sent to that lane.
module block_dispatcher #(
  parameter int NUM_LANES    = 8,
  parameter int STATUS_DELAY = 24,
  parameter int QUEUE_DEPTH  = 8
) (
  input  logic                          clk,
  input  logic                          reset_n,

  // words from the candidate filter
  input  logic                          entry_valid,
  input  logic [63:0]                   entry_data,
  input  logic [3:0]                    entry_bytes,
  input  logic                          entry_first,
  input  logic                          entry_last,
  input  logic                          entry_header_ok,
  input  logic [1:0]                    entry_candidates,
  input  logic [5:0]                    entry_first_offset,
  input  logic [5:0]                    entry_second_offset,
  input  logic                          entry_end_found,
  input  logic [3:0]                    entry_end_shift,
  input  logic [31:0]                   entry_end_crc,
  input  logic [1:0]                    in_flight,
  input  logic                          scan_step,
  output logic                          advance_enable,

  // lane status after the spine
  input  logic [NUM_LANES-1:0]          lane_credit,
  input  logic [NUM_LANES-1:0]          lane_ready,
  input  logic [NUM_LANES-1:0]          lane_listening,
  input  logic [NUM_LANES-1:0]          lane_starved,
  input  logic [NUM_LANES-1:0]          lane_end,
  input  logic [NUM_LANES-1:0]          lane_error,
  output logic [NUM_LANES-1:0]          lane_settled,

  // lane link before the spine
  output logic [NUM_LANES-1:0]          link_valid,
  output logic [NUM_LANES-1:0]          link_start,
  output logic [NUM_LANES-1:0][5:0]     link_start_bit,
  output logic [NUM_LANES-1:0]          link_cancel,
  output logic [63:0]                   link_data,
  output logic [3:0]                    link_bytes,
  output logic                          link_last,

  // resolver
  output logic                          event_valid,
  input  logic                          event_ready,
  output logic [1:0]                    event_kind,
  output logic [2:0]                    event_lane,
  output logic [31:0]                   event_start,
  output logic                          event_flag,
  output logic [31:0]                   event_crc,
  input  logic [NUM_LANES-1:0]          cancel_request,
  input  logic [NUM_LANES-1:0]          release_request,
  input  logic                          waiting_valid,
  input  logic [2:0]                    waiting_lane,
  output logic                          drop_inside,

  output logic                          busy
);

  localparam logic [1:0] EVENT_START     = 2'd0;
  localparam logic [1:0] EVENT_CANDIDATE = 2'd1;
  localparam logic [1:0] EVENT_END       = 2'd2;
  localparam int CREDITS      = 64;
  localparam int DELAY_BITS   = $clog2(STATUS_DELAY + 1);
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  bytes;
    logic        first;
    logic        last;
    logic        header_ok;
    logic [1:0]  candidates;
    logic [5:0]  first_offset;
    logic [5:0]  second_offset;
    logic        end_found;
    logic [3:0]  end_shift;
    logic [31:0] end_crc;
  } entry_t;

  entry_t                    queue [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [POINTER_BITS:0]     queue_count;
  entry_t                    head;
  logic                      head_valid;
  logic                      pop;

  // head word progress
  logic [NUM_LANES-1:0]      sent;
  logic                      start_done;
  logic [1:0]                candidates_done;
  logic                      end_done;
  logic [25:0]               word_count;
  logic                      stream_dead;

  // lane state
  logic [NUM_LANES-1:0][6:0]            credits;
  logic [NUM_LANES-1:0]                 has_credit;
  logic [NUM_LANES-1:0]                 credits_full;
  logic [NUM_LANES-1:0]                 active;
  logic [NUM_LANES-1:0]                 assigned;
  logic [NUM_LANES-1:0][DELAY_BITS-1:0] holdoff;
  logic [NUM_LANES-1:0][DELAY_BITS-1:0] quiet;
  logic [NUM_LANES-1:0]                 quiet_done;
  logic [2:0]                           turn;

  logic                      start_pending;
  logic                      candidate_pending;
  logic                      end_pending;
  logic [5:0]                candidate_offset;
  logic [31:0]               candidate_start;
  logic [31:0]               end_start;
  logic                      push_start;
  logic                      push_end;
  logic                      assign_candidate;
  logic                      drop_candidate;
  logic                      skip_candidate;
  logic                      deadlock;

  logic [NUM_LANES-1:0]      free;
  logic [NUM_LANES-1:0]      free_after_turn;
  logic [NUM_LANES-1:0]      pick;
  logic [2:0]                pick_index;
  logic                      any_free;

  logic [NUM_LANES-1:0]      need;
  logic [NUM_LANES-1:0]      send_word;
  logic [NUM_LANES-1:0]      send_start;
  logic [NUM_LANES-1:0]      send;
  logic [NUM_LANES-1:0]      sent_next;
  logic [1:0]                candidates_done_next;

  // word queue
  assign head = queue[read_pointer];
  assign head_valid = (queue_count != '0);

  // Registered, so it counts the step now under way as well as the next one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      advance_enable <= 1'b0;
    end else begin
      advance_enable <= (32'(queue_count) + 32'(in_flight) + 32'(scan_step) + 1) < QUEUE_DEPTH;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      queue[write_pointer] <= '{
        data:          entry_data,
        bytes:         entry_bytes,
        first:         entry_first,
        last:          entry_last,
        header_ok:     entry_header_ok,
        candidates:    entry_candidates,
        first_offset:  entry_first_offset,
        second_offset: entry_second_offset,
        end_found:     entry_end_found,
        end_shift:     entry_end_shift,
        end_crc:       entry_end_crc
      };
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (entry_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queue_count <= queue_count + (POINTER_BITS + 1)'(entry_valid) - (POINTER_BITS + 1)'(pop);
    end
  end

  // stream events of the head word, one per cycle: start, candidates, end
  assign start_pending = head_valid & head.first & ~start_done;
  assign candidate_pending = head_valid & ~start_pending & (candidates_done != head.candidates);
  assign end_pending = head_valid & ~start_pending & ~candidate_pending & head.last & ~end_done;

  assign candidate_offset = (candidates_done == 2'd0) ? head.first_offset : head.second_offset;
  assign candidate_start = {word_count, candidate_offset};
  assign end_start = {word_count, 6'b000000} + {25'd0, head.bytes, 3'b000} + {28'd0, head.end_shift} - 32'd88;

  // free lanes, taken in turn
  assign free = ~assigned & ~active & lane_settled & lane_ready & credits_full;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      free_after_turn[lane] = free[lane] & (lane >= int'(turn));
    end
    pick_index = '0;
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (free[lane]) begin
        pick_index = 3'(lane);
      end
    end
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (free_after_turn[lane]) begin
        pick_index = 3'(lane);
      end
    end
    pick = '0;
    pick[pick_index] = 1'b1;
  end

  assign any_free = |free;

  // The oldest kept block has the head word, all its credits and still wants
  // bits, so it ends after this word and the candidate lies inside it.
  assign deadlock = waiting_valid
                  & sent[waiting_lane]
                  & credits_full[waiting_lane]
                  & quiet_done[waiting_lane]
                  & lane_settled[waiting_lane]
                  & lane_starved[waiting_lane];

  assign push_start = start_pending & event_ready;
  assign skip_candidate = candidate_pending & stream_dead;
  assign assign_candidate = candidate_pending & ~stream_dead & any_free & event_ready;
  assign drop_candidate = candidate_pending & ~stream_dead & ~any_free & deadlock;
  assign push_end = end_pending & event_ready;

  assign candidates_done_next = candidates_done + {1'b0, skip_candidate | assign_candidate | drop_candidate};

  // sends
  assign need = active & {NUM_LANES{head_valid}};
  assign send_word = need & ~sent & has_credit & ~cancel_request;
  assign send_start = pick & {NUM_LANES{assign_candidate}};
  assign send = send_word | send_start;
  assign sent_next = sent | send;

  assign pop = head_valid
             & (&(~need | sent_next))
             & (~head.first | start_done | push_start)
             & (candidates_done_next == head.candidates)
             & (~head.last | end_done | push_end);

  // events to the resolver
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= push_start | assign_candidate | push_end;
    end
  end

  always_ff @(posedge clk) begin
    event_lane <= pick_index;
    event_crc  <= head.end_crc;
    if (assign_candidate) begin
      event_kind  <= EVENT_CANDIDATE;
      event_start <= candidate_start;
      event_flag  <= head.header_ok;
    end else if (push_end) begin
      event_kind  <= EVENT_END;
      event_start <= end_start;
      event_flag  <= head.end_found;
    end else begin
      event_kind  <= EVENT_START;
      event_start <= candidate_start;
      event_flag  <= head.header_ok;
    end
  end

  // head word progress
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent            <= '0;
      start_done      <= 1'b0;
      candidates_done <= '0;
      end_done        <= 1'b0;
      word_count      <= '0;
      stream_dead     <= 1'b0;
      turn            <= '0;
    end else begin
      if (pop) begin
        sent            <= '0;
        start_done      <= 1'b0;
        candidates_done <= '0;
        end_done        <= 1'b0;
        word_count      <= head.last ? '0 : word_count + 1'b1;
      end else begin
        sent            <= sent_next;
        start_done      <= start_done | push_start;
        candidates_done <= candidates_done_next;
        end_done        <= end_done | push_end;
      end
      if (push_start) begin
        stream_dead <= ~head.header_ok;
      end
      if (assign_candidate) begin
        turn <= (int'(pick_index) == NUM_LANES - 1) ? '0 : pick_index + 1'b1;
      end
    end
  end

  // per-lane credits, activity and status age
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        credits[lane] <= 7'(CREDITS);
        holdoff[lane] <= '0;
        quiet[lane]   <= DELAY_BITS'(STATUS_DELAY);
      end
      has_credit   <= '1;
      credits_full <= '1;
      active       <= '0;
      assigned     <= '0;
      lane_settled <= '1;
      quiet_done   <= '1;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        logic [6:0] credits_next;
        credits_next = credits[lane] + 7'(lane_credit[lane]) - 7'(send[lane]);
        credits[lane]      <= credits_next;
        has_credit[lane]   <= (credits_next != 7'd0);
        credits_full[lane] <= (credits_next == 7'(CREDITS));

        if (cancel_request[lane] || release_request[lane]) begin
          active[lane] <= 1'b0;
        end else if (send_start[lane]) begin
          active[lane] <= ~head.last;
        end else if (send_word[lane] && head.last) begin
          active[lane] <= 1'b0;
        end else if (lane_settled[lane] && (lane_end[lane] || lane_error[lane] || !lane_listening[lane])) begin
          active[lane] <= 1'b0;
        end

        if (cancel_request[lane] || release_request[lane]) begin
          assigned[lane] <= 1'b0;
        end else if (send_start[lane]) begin
          assigned[lane] <= 1'b1;
        end

        if (send_start[lane] || cancel_request[lane]) begin
          holdoff[lane]      <= DELAY_BITS'(STATUS_DELAY);
          lane_settled[lane] <= 1'b0;
        end else if (holdoff[lane] != '0) begin
          holdoff[lane]      <= holdoff[lane] - 1'b1;
          lane_settled[lane] <= (holdoff[lane] == DELAY_BITS'(1));
        end

        if (send[lane]) begin
          quiet[lane]      <= '0;
          quiet_done[lane] <= 1'b0;
        end else if (!quiet_done[lane]) begin
          quiet[lane]      <= quiet[lane] + 1'b1;
          quiet_done[lane] <= (quiet[lane] == DELAY_BITS'(STATUS_DELAY - 1));
        end
      end
    end
  end

  // link register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_valid  <= '0;
      link_start  <= '0;
      link_cancel <= '0;
      drop_inside <= 1'b0;
    end else begin
      link_valid  <= send;
      link_start  <= send_start;
      link_cancel <= cancel_request;
      drop_inside <= drop_candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (|send) begin
      link_data  <= head.data;
      link_bytes <= head.bytes;
      link_last  <= head.last;
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (send_start[lane]) begin
        link_start_bit[lane] <= candidate_offset;
      end
    end
  end

  assign busy = head_valid | (|active) | (|assigned) | (|link_valid);

endmodule
