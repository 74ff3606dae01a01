// Output path: merger, output spine, byte packer and the m_axis skid buffer
module output_path #(
  parameter int NUM_LANES = 8
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       early_reset_n,
  input  logic                       test_enable,

  input  logic                       merge_valid,
  output logic                       merge_ready,
  input  logic                       merge_kind,
  input  logic [2:0]                 merge_lane,
  input  logic                       merge_stream_ok,
  input  logic [31:0]                merge_stream_crc,

  output logic [NUM_LANES-1:0]       lane_out_grant,
  output logic [NUM_LANES-1:0]       lane_out_credit,
  input  logic [NUM_LANES-1:0]       lane_out_valid,
  input  logic [NUM_LANES-1:0][63:0] lane_out_data,
  input  logic [NUM_LANES-1:0][3:0]  lane_out_bytes,
  input  logic [NUM_LANES-1:0]       lane_out_last,
  input  logic [NUM_LANES-1:0][31:0] lane_out_crc,
  input  logic [NUM_LANES-1:0]       lane_out_crc_ok,

  output logic [63:0]                m_axis_tdata,
  output logic [7:0]                 m_axis_tkeep,
  output logic                       m_axis_tlast,
  output logic                       m_axis_tvalid,
  input  logic                       m_axis_tready,

  output logic                       event_stream_ok,
  output logic                       event_stream_failed,
  output logic                       event_block_ok,
  output logic                       event_block_crc_error,
  output logic                       event_stream_crc_error,
  output logic [3:0]                 event_bytes,

  output logic                       busy
);

  // Spine to merger
  logic [NUM_LANES-1:0] grant;
  logic [NUM_LANES-1:0] credit;
  logic                 word_valid;
  logic [63:0]          word_data;
  logic [3:0]           word_bytes;
  logic                 word_last;
  logic [31:0]          word_crc;
  logic                 word_crc_ok;
  logic                 spine_busy;

  // Merger to packer
  logic                 queue_valid;
  logic                 queue_ready;
  logic [63:0]          queue_data;
  logic [3:0]           queue_bytes;
  logic                 queue_last;
  logic [31:0]          queue_crc;
  logic                 queue_crc_ok;
  logic                 flush_valid;
  logic                 flush_ready;
  logic                 flush_stream_ok;
  logic [31:0]          flush_stream_crc;
  logic                 merger_busy;

  // Packer to skid buffer
  logic                 packed_valid;
  logic                 packed_ready;
  logic [63:0]          packed_data;
  logic [7:0]           packed_keep;
  logic                 packed_last;
  logic                 packer_busy;
  logic                 skid_valid;

  output_spine #(
    .NUM_LANES (NUM_LANES)
  ) u_output_spine (
    .clk             (clk),
    .reset_n         (reset_n),
    .grant           (grant),
    .credit          (credit),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_bytes      (word_bytes),
    .word_last       (word_last),
    .word_crc        (word_crc),
    .word_crc_ok     (word_crc_ok),
    .busy            (spine_busy),
    .lane_out_grant  (lane_out_grant),
    .lane_out_credit (lane_out_credit),
    .lane_out_valid  (lane_out_valid),
    .lane_out_data   (lane_out_data),
    .lane_out_bytes  (lane_out_bytes),
    .lane_out_last   (lane_out_last),
    .lane_out_crc    (lane_out_crc),
    .lane_out_crc_ok (lane_out_crc_ok)
  );

  block_merger #(
    .NUM_LANES (NUM_LANES)
  ) u_block_merger (
    .clk              (clk),
    .reset_n          (reset_n),
    .merge_valid      (merge_valid),
    .merge_ready      (merge_ready),
    .merge_kind       (merge_kind),
    .merge_lane       (merge_lane),
    .merge_stream_ok  (merge_stream_ok),
    .merge_stream_crc (merge_stream_crc),
    .grant            (grant),
    .credit           (credit),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_bytes       (word_bytes),
    .word_last        (word_last),
    .word_crc         (word_crc),
    .word_crc_ok      (word_crc_ok),
    .queue_valid      (queue_valid),
    .queue_ready      (queue_ready),
    .queue_data       (queue_data),
    .queue_bytes      (queue_bytes),
    .queue_last       (queue_last),
    .queue_crc        (queue_crc),
    .queue_crc_ok     (queue_crc_ok),
    .flush_valid      (flush_valid),
    .flush_ready      (flush_ready),
    .flush_stream_ok  (flush_stream_ok),
    .flush_stream_crc (flush_stream_crc),
    .busy             (merger_busy)
  );

  byte_packer u_byte_packer (
    .clk                    (clk),
    .reset_n                (reset_n),
    .word_valid             (queue_valid),
    .word_ready             (queue_ready),
    .word_data              (queue_data),
    .word_bytes             (queue_bytes),
    .word_last              (queue_last),
    .word_crc               (queue_crc),
    .word_crc_ok            (queue_crc_ok),
    .flush_valid            (flush_valid),
    .flush_ready            (flush_ready),
    .flush_stream_ok        (flush_stream_ok),
    .flush_stream_crc       (flush_stream_crc),
    .out_valid              (packed_valid),
    .out_ready              (packed_ready),
    .out_data               (packed_data),
    .out_keep               (packed_keep),
    .out_last               (packed_last),
    .event_stream_ok        (event_stream_ok),
    .event_stream_failed    (event_stream_failed),
    .event_block_ok         (event_block_ok),
    .event_block_crc_error  (event_block_crc_error),
    .event_stream_crc_error (event_stream_crc_error),
    .event_bytes            (event_bytes),
    .busy                   (packer_busy)
  );

  // m_axis_tready goes straight into the skid buffer. A beat it pops while the
  // valid is gated off is never seen outside, but that only happens at edges at
  // which the core is in reset or about to be, so the word is discarded anyway.
  logic skid_last;

  axis_output_buffer #(
    .WIDTH (64 + 8 + 1)
  ) u_output_skid (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (packed_valid),
    .in_ready  (packed_ready),
    .in_data   ({packed_last, packed_keep, packed_data}),
    .out_valid (skid_valid),
    .out_ready (m_axis_tready),
    .out_data  ({skid_last, m_axis_tkeep, m_axis_tdata})
  );

  assign m_axis_tvalid = skid_valid && early_reset_n && reset_n;

  // The buffer's entries have no reset, so tlast is masked until a beat is held
  assign m_axis_tlast = skid_last && skid_valid;

  assign busy = spine_busy || merger_busy || packer_busy || skid_valid;

endmodule
