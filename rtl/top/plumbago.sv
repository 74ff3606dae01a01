// Plumbago-BSD: block-sort decompressor with NUM_LANES lanes (define PLUMBAGO_LANES, else 7).
// The input path finds block markers and deals each block to the next free lane,
// the output path grants the lanes in block order and packs their bytes onto
// m_axis, and the register file reports counts and interrupts on axil_clk.
module plumbago #(
  parameter int NUM_LANES = `ifdef PLUMBAGO_LANES `PLUMBAGO_LANES `else 7 `endif
) (
  input  logic                   clk,
  input  logic                   axil_clk,
  input  logic                   rst_n,
  input  logic                   axil_rst_n,

  input  logic [63:0]            s_axis_tdata,
  input  logic [7:0]             s_axis_tkeep,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  output logic [63:0]            m_axis_tdata,
  output logic [7:0]             m_axis_tkeep,
  output logic                   m_axis_tlast,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,

  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [11:0]            s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,

  output logic                   irq,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [4*NUM_LANES-1:0] scan_in,
  output logic [4*NUM_LANES-1:0] scan_out
);

  // Clocks and resets
  logic core_early_reset_n;
  logic core_reset_n;
  logic register_clk;
  logic axil_early_reset_n;
  logic axil_reset_n;

  reset_sync u_core_reset (
    .clk           (clk),
    .reset_in_n    (rst_n),
    .early_reset_n (core_early_reset_n),
    .reset_n       (core_reset_n)
  );

  // In scan mode the register bus flops shift on clk
  clock_mux u_register_clock (
    .clk_0   (axil_clk),
    .clk_1   (clk),
    .select  (scan_mode),
    .clk_out (register_clk)
  );

  reset_sync u_axil_reset (
    .clk           (register_clk),
    .reset_in_n    (axil_rst_n),
    .early_reset_n (axil_early_reset_n),
    .reset_n       (axil_reset_n)
  );

  // Lane links
  logic [NUM_LANES-1:0]        lane_in_valid;
  logic [NUM_LANES-1:0][63:0]  lane_in_data;
  logic [NUM_LANES-1:0]        lane_in_start;
  logic [NUM_LANES-1:0][5:0]   lane_in_start_bit;
  logic [NUM_LANES-1:0]        lane_in_last;
  logic [NUM_LANES-1:0][3:0]   lane_in_bytes;
  logic [NUM_LANES-1:0]        lane_in_cancel;
  logic [NUM_LANES-1:0]        lane_in_credit;
  logic [NUM_LANES-1:0]        lane_out_grant;
  logic [NUM_LANES-1:0]        lane_out_credit;
  logic [NUM_LANES-1:0]        lane_out_valid;
  logic [NUM_LANES-1:0][63:0]  lane_out_data;
  logic [NUM_LANES-1:0][3:0]   lane_out_bytes;
  logic [NUM_LANES-1:0]        lane_out_last;
  logic [NUM_LANES-1:0][31:0]  lane_out_crc;
  logic [NUM_LANES-1:0]        lane_out_crc_ok;
  logic [NUM_LANES-1:0]        lane_status_ready;
  logic [NUM_LANES-1:0]        lane_status_listening;
  logic [NUM_LANES-1:0]        lane_status_starved;
  logic [NUM_LANES-1:0]        lane_status_end;
  logic [NUM_LANES-1:0][19:0]  lane_status_block_bits;
  logic [NUM_LANES-1:0]        lane_status_error;
  logic [NUM_LANES-1:0][3:0]   lane_status_error_code;
  logic [NUM_LANES-1:0]        lane_status_busy;

  // Merge records and events
  logic        merge_valid;
  logic        merge_ready;
  logic        merge_kind;
  logic [2:0]  merge_lane;
  logic        merge_stream_ok;
  logic [31:0] merge_stream_crc;
  logic        event_candidate_discarded;
  logic        event_format_error;
  logic        event_decode_error;
  logic        event_stream_ok;
  logic        event_stream_failed;
  logic        event_block_ok;
  logic        event_block_crc_error;
  logic        event_stream_crc_error;
  logic [3:0]  event_bytes;
  logic        input_busy;
  logic        output_busy;

  input_path #(
    .NUM_LANES (NUM_LANES)
  ) u_input_path (
    .clk                       (clk),
    .reset_n                   (core_reset_n),
    .early_reset_n             (core_early_reset_n),
    .test_enable               (scan_en),
    .s_axis_tdata              (s_axis_tdata),
    .s_axis_tkeep              (s_axis_tkeep),
    .s_axis_tlast              (s_axis_tlast),
    .s_axis_tvalid             (s_axis_tvalid),
    .s_axis_tready             (s_axis_tready),
    .lane_in_valid             (lane_in_valid),
    .lane_in_data              (lane_in_data),
    .lane_in_start             (lane_in_start),
    .lane_in_start_bit         (lane_in_start_bit),
    .lane_in_last              (lane_in_last),
    .lane_in_bytes             (lane_in_bytes),
    .lane_in_cancel            (lane_in_cancel),
    .lane_in_credit            (lane_in_credit),
    .lane_status_ready         (lane_status_ready),
    .lane_status_listening     (lane_status_listening),
    .lane_status_starved       (lane_status_starved),
    .lane_status_end           (lane_status_end),
    .lane_status_error         (lane_status_error),
    .lane_status_block_bits    (lane_status_block_bits),
    .merge_valid               (merge_valid),
    .merge_ready               (merge_ready),
    .merge_kind                (merge_kind),
    .merge_lane                (merge_lane),
    .merge_stream_ok           (merge_stream_ok),
    .merge_stream_crc          (merge_stream_crc),
    .event_candidate_discarded (event_candidate_discarded),
    .event_format_error        (event_format_error),
    .event_decode_error        (event_decode_error),
    .busy                      (input_busy)
  );

  output_path #(
    .NUM_LANES (NUM_LANES)
  ) u_output_path (
    .clk                    (clk),
    .reset_n                (core_reset_n),
    .early_reset_n          (core_early_reset_n),
    .test_enable            (scan_en),
    .merge_valid            (merge_valid),
    .merge_ready            (merge_ready),
    .merge_kind             (merge_kind),
    .merge_lane             (merge_lane),
    .merge_stream_ok        (merge_stream_ok),
    .merge_stream_crc       (merge_stream_crc),
    .lane_out_grant         (lane_out_grant),
    .lane_out_credit        (lane_out_credit),
    .lane_out_valid         (lane_out_valid),
    .lane_out_data          (lane_out_data),
    .lane_out_bytes         (lane_out_bytes),
    .lane_out_last          (lane_out_last),
    .lane_out_crc           (lane_out_crc),
    .lane_out_crc_ok        (lane_out_crc_ok),
    .m_axis_tdata           (m_axis_tdata),
    .m_axis_tkeep           (m_axis_tkeep),
    .m_axis_tlast           (m_axis_tlast),
    .m_axis_tvalid          (m_axis_tvalid),
    .m_axis_tready          (m_axis_tready),
    .event_stream_ok        (event_stream_ok),
    .event_stream_failed    (event_stream_failed),
    .event_block_ok         (event_block_ok),
    .event_block_crc_error  (event_block_crc_error),
    .event_stream_crc_error (event_stream_crc_error),
    .event_bytes            (event_bytes),
    .busy                   (output_busy)
  );

  register_file #(
    .NUM_LANES (NUM_LANES)
  ) u_register_file (
    .clk                       (clk),
    .core_reset_n              (core_reset_n),
    .axil_clk                  (register_clk),
    .axil_reset_n              (axil_reset_n),
    .axil_early_reset_n        (axil_early_reset_n),
    .s_axil_awaddr             (s_axil_awaddr),
    .s_axil_awvalid            (s_axil_awvalid),
    .s_axil_awready            (s_axil_awready),
    .s_axil_wdata              (s_axil_wdata),
    .s_axil_wstrb              (s_axil_wstrb),
    .s_axil_wvalid             (s_axil_wvalid),
    .s_axil_wready             (s_axil_wready),
    .s_axil_bresp              (s_axil_bresp),
    .s_axil_bvalid             (s_axil_bvalid),
    .s_axil_bready             (s_axil_bready),
    .s_axil_araddr             (s_axil_araddr),
    .s_axil_arvalid            (s_axil_arvalid),
    .s_axil_arready            (s_axil_arready),
    .s_axil_rdata              (s_axil_rdata),
    .s_axil_rresp              (s_axil_rresp),
    .s_axil_rvalid             (s_axil_rvalid),
    .s_axil_rready             (s_axil_rready),
    .event_stream_ok           (event_stream_ok),
    .event_stream_failed       (event_stream_failed),
    .event_block_ok            (event_block_ok),
    .event_block_crc_error     (event_block_crc_error),
    .event_stream_crc_error    (event_stream_crc_error),
    .event_decode_error        (event_decode_error),
    .event_format_error        (event_format_error),
    .event_candidate_discarded (event_candidate_discarded),
    .event_bytes               (event_bytes),
    .busy                      (input_busy || output_busy || (|lane_status_busy)),
    .lanes_busy                (lane_status_busy),
    .irq                       (irq)
  );

  // Lanes, each with its own registered copy of the core reset
  for (genvar index = 0; index < NUM_LANES; index++) begin : g_lane
    logic lane_reset_n;

    always_ff @(posedge clk) begin
      lane_reset_n <= core_reset_n;
    end

    lane u_lane (
      .clk               (clk),
      .rst_n             (lane_reset_n),
      .in_valid          (lane_in_valid[index]),
      .in_data           (lane_in_data[index]),
      .in_start          (lane_in_start[index]),
      .in_start_bit      (lane_in_start_bit[index]),
      .in_last           (lane_in_last[index]),
      .in_bytes          (lane_in_bytes[index]),
      .in_cancel         (lane_in_cancel[index]),
      .in_credit         (lane_in_credit[index]),
      .out_grant         (lane_out_grant[index]),
      .out_credit        (lane_out_credit[index]),
      .out_valid         (lane_out_valid[index]),
      .out_data          (lane_out_data[index]),
      .out_bytes         (lane_out_bytes[index]),
      .out_last          (lane_out_last[index]),
      .out_crc           (lane_out_crc[index]),
      .out_crc_ok        (lane_out_crc_ok[index]),
      .status_ready      (lane_status_ready[index]),
      .status_listening  (lane_status_listening[index]),
      .status_starved    (lane_status_starved[index]),
      .status_end        (lane_status_end[index]),
      .status_block_bits (lane_status_block_bits[index]),
      .status_error      (lane_status_error[index]),
      .status_error_code (lane_status_error_code[index]),
      .status_busy       (lane_status_busy[index]),
      .scan_en           (scan_en),
      .scan_mode         (scan_mode),
      .scan_in           (scan_in[4*index +: 4]),
      .scan_out          ()
    );
  end

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
