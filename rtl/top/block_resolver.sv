// Block resolver: decides, in dispatch order, which candidates are blocks.
// It keeps the stream bit where the next block must start (expect). A candidate
// before it lies inside a block and is cancelled, one after it shows a missing block,
// and one exactly at it is kept and waited for until its lane reports the end or an error.
// Kept blocks and stream ends leave as merge records. Candidates that the dispatcher
// dropped inside the kept block we wait for are counted only if that block ends well.
module block_resolver #(
  parameter int NUM_LANES   = 8,
  parameter int EVENT_DEPTH = 16
) (
  input  logic                      clk,
  input  logic                      reset_n,

  // events from the dispatcher
  input  logic                      event_valid,
  output logic                      event_ready,
  input  logic [1:0]                event_kind,
  input  logic [2:0]                event_lane,
  input  logic [31:0]               event_start,
  input  logic                      event_flag,
  input  logic [31:0]               event_crc,
  input  logic                      drop_inside,

  // lane status after the spine
  input  logic [NUM_LANES-1:0]      lane_settled,
  input  logic [NUM_LANES-1:0]      lane_end,
  input  logic [NUM_LANES-1:0]      lane_error,
  input  logic [NUM_LANES-1:0][19:0] lane_block_bits,

  // lane control
  output logic [NUM_LANES-1:0]      cancel_request,
  output logic [NUM_LANES-1:0]      release_request,
  output logic                      waiting_valid,
  output logic [2:0]                waiting_lane,

  // merge records
  output logic                      merge_valid,
  input  logic                      merge_ready,
  output logic                      merge_kind,
  output logic [2:0]                merge_lane,
  output logic                      merge_stream_ok,
  output logic [31:0]               merge_stream_crc,

  // events
  output logic                      event_candidate_discarded,
  output logic                      event_format_error,
  output logic                      event_decode_error,

  output logic                      busy
);

  localparam logic [1:0] EVENT_START     = 2'd0;
  localparam logic [1:0] EVENT_CANDIDATE = 2'd1;
  localparam logic [1:0] EVENT_END       = 2'd2;
  localparam logic [31:0] FIRST_BLOCK    = 32'd32;
  localparam int POINTER_BITS = $clog2(EVENT_DEPTH);

  typedef enum logic [1:0] {
    FETCH,
    CLASSIFY,
    ACT
  } state_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  lane;
    logic [31:0] start;
    logic        flag;
    logic [31:0] crc;
  } event_t;

  event_t                  events [EVENT_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   event_count;
  logic                    take_event;

  state_t                  state;
  event_t                  current;
  logic [31:0]             expect_start;
  logic                    failed;
  logic                    start_early;
  logic                    start_exact;
  logic [11:0]             inside_count;
  logic [11:0]             discard_pending;
  logic [11:0]             discard_add;

  logic                    waiting;
  logic                    end_seen;
  logic                    error_seen;
  logic [19:0]             bits_seen;
  logic                    kept_end;
  logic                    kept_error;
  logic                    merge_free;
  logic                    cancel_now;
  logic                    format_now;

  // event queue, with room kept for the event in the dispatcher's output register
  assign event_ready = (32'(event_count) < EVENT_DEPTH - 1);
  assign take_event = (state == FETCH) & (event_count != '0);

  always_ff @(posedge clk) begin
    if (event_valid) begin
      events[write_pointer] <= '{
        kind:  event_kind,
        lane:  event_lane,
        start: event_start,
        flag:  event_flag,
        crc:   event_crc
      };
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      event_count   <= '0;
    end else begin
      if (event_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take_event) begin
        read_pointer <= read_pointer + 1'b1;
      end
      event_count <= event_count + (POINTER_BITS + 1)'(event_valid) - (POINTER_BITS + 1)'(take_event);
    end
  end

  // decision
  // The kept lane's status is judged a cycle after it is seen. We stop offering
  // the lane for drops from then on, so a drop never meets the cycle that resolves it.
  always_ff @(posedge clk) begin
    end_seen   <= lane_settled[current.lane] & lane_end[current.lane];
    error_seen <= lane_settled[current.lane] & lane_error[current.lane];
    bits_seen  <= lane_block_bits[current.lane];
  end

  assign waiting = (state == ACT) & (current.kind == EVENT_CANDIDATE) & ~failed & start_exact;
  assign waiting_valid = waiting & ~end_seen & ~error_seen;
  assign waiting_lane = current.lane;
  assign merge_free = ~merge_valid | merge_ready;
  assign kept_end = waiting & end_seen & merge_free;
  assign kept_error = waiting & error_seen & ~end_seen;

  always_comb begin
    cancel_now = 1'b0;
    format_now = 1'b0;
    if (state == ACT) begin
      case (current.kind)
        EVENT_START: begin
          format_now = ~current.flag;
        end
        EVENT_CANDIDATE: begin
          cancel_now = failed | ~start_exact | kept_error;
          format_now = ~failed & ~start_early & ~start_exact;
        end
        EVENT_END: begin
          format_now = merge_free & ~failed & ~(current.flag & start_exact);
        end
        default: begin
        end
      endcase
    end
  end

  // discards inside the waited block
  always_comb begin
    discard_add = '0;
    if (state == ACT && current.kind == EVENT_CANDIDATE && !failed && start_early) begin
      discard_add = 12'd1;
    end else if (kept_end) begin
      discard_add = inside_count + 12'(drop_inside);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state                     <= FETCH;
      expect_start              <= FIRST_BLOCK;
      failed                    <= 1'b0;
      inside_count              <= '0;
      discard_pending           <= '0;
      cancel_request            <= '0;
      release_request           <= '0;
      merge_valid               <= 1'b0;
      event_candidate_discarded <= 1'b0;
      event_format_error        <= 1'b0;
      event_decode_error        <= 1'b0;
    end else begin
      cancel_request  <= '0;
      release_request <= '0;

      if (merge_ready) begin
        merge_valid <= 1'b0;
      end

      case (state)
        FETCH: begin
          if (take_event) begin
            state <= CLASSIFY;
          end
        end
        CLASSIFY: begin
          state <= ACT;
        end
        ACT: begin
          case (current.kind)
            EVENT_START: begin
              expect_start <= FIRST_BLOCK;
              failed       <= ~current.flag;
              state        <= FETCH;
            end
            EVENT_CANDIDATE: begin
              if (waiting) begin
                if (kept_end) begin
                  expect_start                  <= current.start + {12'd0, bits_seen};
                  release_request[current.lane] <= 1'b1;
                  merge_valid                   <= 1'b1;
                  inside_count                  <= '0;
                  state                         <= FETCH;
                end else if (kept_error) begin
                  failed       <= 1'b1;
                  inside_count <= '0;
                  state        <= FETCH;
                end else begin
                  inside_count <= inside_count + 12'(drop_inside);
                end
              end else begin
                if (format_now) begin
                  failed <= 1'b1;
                end
                state <= FETCH;
              end
            end
            default: begin
              if (merge_free) begin
                merge_valid <= 1'b1;
                state       <= FETCH;
              end
            end
          endcase
        end
        default: begin
          state <= FETCH;
        end
      endcase

      if (cancel_now) begin
        cancel_request[current.lane] <= 1'b1;
      end

      event_format_error        <= format_now;
      event_decode_error        <= kept_error;
      event_candidate_discarded <= (discard_pending != '0);
      discard_pending           <= discard_pending + discard_add - 12'(discard_pending != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (take_event) begin
      current <= events[read_pointer];
    end
    if (state == CLASSIFY) begin
      start_early <= current.start < expect_start;
      start_exact     <= current.start == expect_start;
    end
  end

  // merge record
  always_ff @(posedge clk) begin
    if (state == ACT && merge_free) begin
      merge_kind       <= (current.kind == EVENT_END);
      merge_lane       <= current.lane;
      merge_stream_ok  <= ~failed & current.flag & start_exact;
      merge_stream_crc <= current.crc;
    end
  end

  assign busy = (event_count != '0) | (state != FETCH) | merge_valid | (discard_pending != '0);

endmodule
