// Input path: stream skid buffer, marker scan, dispatch to the lanes and block resolution.
// Input words pass the skid buffer and the marker scanner, whose window the candidate
// filter checks. The dispatcher hands the words to the lanes over the spine, one
// register stage per lane column each way, and the resolver keeps the blocks of each
// stream in order and writes the merge records for the output path.
module input_path #(
  parameter int NUM_LANES = 8
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           early_reset_n,
  input  logic                           test_enable,

  // stream input
  input  logic [63:0]                    s_axis_tdata,
  input  logic [7:0]                     s_axis_tkeep,
  input  logic                           s_axis_tlast,
  input  logic                           s_axis_tvalid,
  output logic                           s_axis_tready,

  // lane links
  output logic [NUM_LANES-1:0]           lane_in_valid,
  output logic [NUM_LANES-1:0][63:0]     lane_in_data,
  output logic [NUM_LANES-1:0]           lane_in_start,
  output logic [NUM_LANES-1:0][5:0]      lane_in_start_bit,
  output logic [NUM_LANES-1:0]           lane_in_last,
  output logic [NUM_LANES-1:0][3:0]      lane_in_bytes,
  output logic [NUM_LANES-1:0]           lane_in_cancel,
  input  logic [NUM_LANES-1:0]           lane_in_credit,
  input  logic [NUM_LANES-1:0]           lane_status_ready,
  input  logic [NUM_LANES-1:0]           lane_status_listening,
  input  logic [NUM_LANES-1:0]           lane_status_starved,
  input  logic [NUM_LANES-1:0]           lane_status_end,
  input  logic [NUM_LANES-1:0]           lane_status_error,
  input  logic [NUM_LANES-1:0][19:0]     lane_status_block_bits,

  // merge records
  output logic                           merge_valid,
  input  logic                           merge_ready,
  output logic                           merge_kind,
  output logic [2:0]                     merge_lane,
  output logic                           merge_stream_ok,
  output logic [31:0]                    merge_stream_crc,

  // events
  output logic                           event_candidate_discarded,
  output logic                           event_format_error,
  output logic                           event_decode_error,

  output logic                           busy
);

  localparam int COLUMNS = 4;
  // The farthest lane answers a start in 11 cycles plus its own reaction time
  // (link register, four columns, lane port registers, four columns back); 24 leaves room for that reaction.
  localparam int STATUS_DELAY = 24;

  typedef struct packed {
    logic        credit;
    logic        ready;
    logic        listening;
    logic        starved;
    logic        block_end;
    logic        error;
    logic [19:0] block_bits;
  } status_t;

  // skid buffer
  logic        port_open;
  logic        skid_in_ready;
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word_data;
  logic [7:0]  word_keep;
  logic        word_last;

  assign port_open = early_reset_n & reset_n;
  assign s_axis_tready = skid_in_ready & port_open;

  axis_skid #(
    .WIDTH (73)
  ) u_skid (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (s_axis_tvalid & port_open),
    .in_ready  (skid_in_ready),
    .in_data   ({s_axis_tlast, s_axis_tkeep, s_axis_tdata}),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  ({word_last, word_keep, word_data})
  );

  // scanner and filter
  logic        advance_enable;
  logic        step;
  logic [63:0] current_data;
  logic        current_real;
  logic        current_first;
  logic        current_last;
  logic [3:0]  current_bytes;
  logic [63:0] current_hits;
  logic [63:0] following_data;
  logic        following_last;
  logic [63:0] incoming_data;
  logic        incoming_real;
  logic        incoming_last;
  logic [3:0]  incoming_bytes;
  logic        scanner_busy;

  marker_scanner u_scanner (
    .clk            (clk),
    .reset_n        (reset_n),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_data      (word_data),
    .word_keep      (word_keep),
    .word_last      (word_last),
    .advance_enable (advance_enable),
    .step           (step),
    .current_data   (current_data),
    .current_real   (current_real),
    .current_first  (current_first),
    .current_last   (current_last),
    .current_bytes  (current_bytes),
    .current_hits   (current_hits),
    .following_data (following_data),
    .following_last (following_last),
    .incoming_data  (incoming_data),
    .incoming_real  (incoming_real),
    .incoming_last  (incoming_last),
    .incoming_bytes (incoming_bytes),
    .busy           (scanner_busy)
  );

  logic        entry_valid;
  logic [63:0] entry_data;
  logic [3:0]  entry_bytes;
  logic        entry_first;
  logic        entry_last;
  logic        entry_header_ok;
  logic [1:0]  entry_candidates;
  logic [5:0]  entry_first_offset;
  logic [5:0]  entry_second_offset;
  logic        entry_end_found;
  logic [3:0]  entry_end_shift;
  logic [31:0] entry_end_crc;
  logic [1:0]  in_flight;

  candidate_filter u_filter (
    .clk                 (clk),
    .reset_n             (reset_n),
    .step                (step),
    .current_data        (current_data),
    .current_real        (current_real),
    .current_first       (current_first),
    .current_last        (current_last),
    .current_bytes       (current_bytes),
    .current_hits        (current_hits),
    .following_data      (following_data),
    .following_last      (following_last),
    .incoming_data       (incoming_data),
    .incoming_real       (incoming_real),
    .incoming_last       (incoming_last),
    .incoming_bytes      (incoming_bytes),
    .entry_valid         (entry_valid),
    .entry_data          (entry_data),
    .entry_bytes         (entry_bytes),
    .entry_first         (entry_first),
    .entry_last          (entry_last),
    .entry_header_ok     (entry_header_ok),
    .entry_candidates    (entry_candidates),
    .entry_first_offset  (entry_first_offset),
    .entry_second_offset (entry_second_offset),
    .entry_end_found     (entry_end_found),
    .entry_end_shift     (entry_end_shift),
    .entry_end_crc       (entry_end_crc),
    .in_flight           (in_flight)
  );

  // dispatcher
  status_t                              status_stage [COLUMNS][NUM_LANES];
  status_t [NUM_LANES-1:0]              lane_status;
  logic [NUM_LANES-1:0]                 seen_credit;
  logic [NUM_LANES-1:0]                 seen_ready;
  logic [NUM_LANES-1:0]                 seen_listening;
  logic [NUM_LANES-1:0]                 seen_starved;
  logic [NUM_LANES-1:0]                 seen_end;
  logic [NUM_LANES-1:0]                 seen_error;
  logic [NUM_LANES-1:0][19:0]           seen_block_bits;
  logic [NUM_LANES-1:0]                 lane_settled;

  logic [NUM_LANES-1:0]                 link_valid;
  logic [NUM_LANES-1:0]                 link_start;
  logic [NUM_LANES-1:0][5:0]            link_start_bit;
  logic [NUM_LANES-1:0]                 link_cancel;
  logic [63:0]                          link_data;
  logic [3:0]                           link_bytes;
  logic                                 link_last;

  logic                                 event_valid;
  logic                                 event_ready;
  logic [1:0]                           event_kind;
  logic [2:0]                           event_lane;
  logic [31:0]                          event_start;
  logic                                 event_flag;
  logic [31:0]                          event_crc;
  logic [NUM_LANES-1:0]                 cancel_request;
  logic [NUM_LANES-1:0]                 release_request;
  logic                                 waiting_valid;
  logic [2:0]                           waiting_lane;
  logic                                 drop_inside;
  logic                                 dispatcher_busy;
  logic                                 resolver_busy;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      seen_credit[lane]     = status_stage[0][lane].credit;
      seen_ready[lane]      = status_stage[0][lane].ready;
      seen_listening[lane]  = status_stage[0][lane].listening;
      seen_starved[lane]    = status_stage[0][lane].starved;
      seen_end[lane]        = status_stage[0][lane].block_end;
      seen_error[lane]      = status_stage[0][lane].error;
      seen_block_bits[lane] = status_stage[0][lane].block_bits;
    end
  end

  block_dispatcher #(
    .NUM_LANES    (NUM_LANES),
    .STATUS_DELAY (STATUS_DELAY)
  ) u_dispatcher (
    .clk                 (clk),
    .reset_n             (reset_n),
    .entry_valid         (entry_valid),
    .entry_data          (entry_data),
    .entry_bytes         (entry_bytes),
    .entry_first         (entry_first),
    .entry_last          (entry_last),
    .entry_header_ok     (entry_header_ok),
    .entry_candidates    (entry_candidates),
    .entry_first_offset  (entry_first_offset),
    .entry_second_offset (entry_second_offset),
    .entry_end_found     (entry_end_found),
    .entry_end_shift     (entry_end_shift),
    .entry_end_crc       (entry_end_crc),
    .in_flight           (in_flight),
    .scan_step           (step),
    .advance_enable      (advance_enable),
    .lane_credit         (seen_credit),
    .lane_ready          (seen_ready),
    .lane_listening      (seen_listening),
    .lane_starved        (seen_starved),
    .lane_end            (seen_end),
    .lane_error          (seen_error),
    .lane_settled        (lane_settled),
    .link_valid          (link_valid),
    .link_start          (link_start),
    .link_start_bit      (link_start_bit),
    .link_cancel         (link_cancel),
    .link_data           (link_data),
    .link_bytes          (link_bytes),
    .link_last           (link_last),
    .event_valid         (event_valid),
    .event_ready         (event_ready),
    .event_kind          (event_kind),
    .event_lane          (event_lane),
    .event_start         (event_start),
    .event_flag          (event_flag),
    .event_crc           (event_crc),
    .cancel_request      (cancel_request),
    .release_request     (release_request),
    .waiting_valid       (waiting_valid),
    .waiting_lane        (waiting_lane),
    .drop_inside         (drop_inside),
    .busy                (dispatcher_busy)
  );

  block_resolver #(
    .NUM_LANES (NUM_LANES)
  ) u_resolver (
    .clk                       (clk),
    .reset_n                   (reset_n),
    .event_valid               (event_valid),
    .event_ready               (event_ready),
    .event_kind                (event_kind),
    .event_lane                (event_lane),
    .event_start               (event_start),
    .event_flag                (event_flag),
    .event_crc                 (event_crc),
    .drop_inside               (drop_inside),
    .lane_settled              (lane_settled),
    .lane_end                  (seen_end),
    .lane_error                (seen_error),
    .lane_block_bits           (seen_block_bits),
    .cancel_request            (cancel_request),
    .release_request           (release_request),
    .waiting_valid             (waiting_valid),
    .waiting_lane              (waiting_lane),
    .merge_valid               (merge_valid),
    .merge_ready               (merge_ready),
    .merge_kind                (merge_kind),
    .merge_lane                (merge_lane),
    .merge_stream_ok           (merge_stream_ok),
    .merge_stream_crc          (merge_stream_crc),
    .event_candidate_discarded (event_candidate_discarded),
    .event_format_error        (event_format_error),
    .event_decode_error        (event_decode_error),
    .busy                      (resolver_busy)
  );

  // spine, one stage per lane column each way
  logic [NUM_LANES-1:0]      column_valid [COLUMNS];
  logic [NUM_LANES-1:0]      column_start [COLUMNS];
  logic [NUM_LANES-1:0][5:0] column_start_bit [COLUMNS];
  logic [NUM_LANES-1:0]      column_cancel [COLUMNS];
  logic [63:0]               column_data [COLUMNS];
  logic [3:0]                column_bytes [COLUMNS];
  logic                      column_last [COLUMNS];

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_status[lane].credit     = lane_in_credit[lane];
      lane_status[lane].ready      = lane_status_ready[lane];
      lane_status[lane].listening  = lane_status_listening[lane];
      lane_status[lane].starved    = lane_status_starved[lane];
      lane_status[lane].block_end  = lane_status_end[lane];
      lane_status[lane].error      = lane_status_error[lane];
      lane_status[lane].block_bits = lane_status_block_bits[lane];
    end
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    // outbound
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        column_valid[column]  <= '0;
        column_start[column]  <= '0;
        column_cancel[column] <= '0;
      end else if (column == 0) begin
        column_valid[column]  <= link_valid;
        column_start[column]  <= link_start;
        column_cancel[column] <= link_cancel;
      end else begin
        column_valid[column]  <= column_valid[column - 1];
        column_start[column]  <= column_start[column - 1];
        column_cancel[column] <= column_cancel[column - 1];
      end
    end

    always_ff @(posedge clk) begin
      if (column == 0) begin
        column_start_bit[column] <= link_start_bit;
        column_data[column]      <= link_data;
        column_bytes[column]     <= link_bytes;
        column_last[column]      <= link_last;
      end else begin
        column_start_bit[column] <= column_start_bit[column - 1];
        column_data[column]      <= column_data[column - 1];
        column_bytes[column]     <= column_bytes[column - 1];
        column_last[column]      <= column_last[column - 1];
      end
    end

    // inbound, for the lanes in this column and those east of it
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
      if (lane % COLUMNS == column) begin : g_own
        always_ff @(posedge clk) begin
          if (!reset_n) begin
            status_stage[column][lane] <= '0;
          end else begin
            status_stage[column][lane] <= lane_status[lane];
          end
        end
      end else if (lane % COLUMNS > column) begin : g_pass
        always_ff @(posedge clk) begin
          if (!reset_n) begin
            status_stage[column][lane] <= '0;
          end else begin
            status_stage[column][lane] <= status_stage[column + 1][lane];
          end
        end
      end else begin : g_none
        assign status_stage[column][lane] = '0;
      end
    end
  end

  // lane taps
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_in_valid[lane]     = column_valid[lane % COLUMNS][lane];
      lane_in_start[lane]     = column_start[lane % COLUMNS][lane];
      lane_in_start_bit[lane] = column_start_bit[lane % COLUMNS][lane];
      lane_in_cancel[lane]    = column_cancel[lane % COLUMNS][lane];
      lane_in_data[lane]      = column_data[lane % COLUMNS];
      lane_in_bytes[lane]     = column_bytes[lane % COLUMNS];
      lane_in_last[lane]      = column_last[lane % COLUMNS];
    end
  end

  assign busy = word_valid | scanner_busy | (in_flight != 2'd0) | dispatcher_busy | resolver_busy | (|seen_listening);

endmodule
