// Register file: AXI4-Lite slave on axil_clk over the clk-domain event counters.
//
// The bus takes one read and one write at a time, and a write's address and data
// in either order. The write is done in the cycle after both are held, so a read
// taken together with them returns the old value. axil_clk edges are clk edges,
// so clk-domain values are read directly and sampled at the aligned edge.
module register_file #(
  parameter int NUM_LANES = 8
) (
  input  logic                 clk,
  input  logic                 core_reset_n,
  input  logic                 axil_clk,
  input  logic                 axil_reset_n,
  input  logic                 axil_early_reset_n,

  input  logic [11:0]          s_axil_awaddr,
  input  logic                 s_axil_awvalid,
  output logic                 s_axil_awready,
  input  logic [31:0]          s_axil_wdata,
  input  logic [3:0]           s_axil_wstrb,
  input  logic                 s_axil_wvalid,
  output logic                 s_axil_wready,
  output logic [1:0]           s_axil_bresp,
  output logic                 s_axil_bvalid,
  input  logic                 s_axil_bready,
  input  logic [11:0]          s_axil_araddr,
  input  logic                 s_axil_arvalid,
  output logic                 s_axil_arready,
  output logic [31:0]          s_axil_rdata,
  output logic [1:0]           s_axil_rresp,
  output logic                 s_axil_rvalid,
  input  logic                 s_axil_rready,

  input  logic                 event_stream_ok,
  input  logic                 event_stream_failed,
  input  logic                 event_block_ok,
  input  logic                 event_block_crc_error,
  input  logic                 event_stream_crc_error,
  input  logic                 event_decode_error,
  input  logic                 event_format_error,
  input  logic                 event_candidate_discarded,
  input  logic [3:0]           event_bytes,
  input  logic                 busy,
  input  logic [NUM_LANES-1:0] lanes_busy,

  output logic                 irq
);

  localparam logic [9:0] ID_ADDRESS                   = 10'h000;
  localparam logic [9:0] CONFIG_ADDRESS               = 10'h001;
  localparam logic [9:0] STATUS_ADDRESS               = 10'h002;
  localparam logic [9:0] IRQ_STATUS_ADDRESS           = 10'h003;
  localparam logic [9:0] IRQ_ENABLE_ADDRESS           = 10'h004;
  localparam logic [9:0] STREAMS_OK_ADDRESS           = 10'h008;
  localparam logic [9:0] STREAMS_FAILED_ADDRESS       = 10'h009;
  localparam logic [9:0] BLOCKS_OK_ADDRESS            = 10'h00A;
  localparam logic [9:0] BLOCK_CRC_ERRORS_ADDRESS     = 10'h00B;
  localparam logic [9:0] STREAM_CRC_ERRORS_ADDRESS    = 10'h00C;
  localparam logic [9:0] DECODE_ERRORS_ADDRESS        = 10'h00D;
  localparam logic [9:0] FORMAT_ERRORS_ADDRESS        = 10'h00E;
  localparam logic [9:0] CANDIDATES_DISCARDED_ADDRESS = 10'h00F;
  localparam logic [9:0] BYTES_OUT_ADDRESS            = 10'h010;

  localparam logic [31:0] ID_VALUE     = 32'h5042_5344;
  localparam logic [31:0] CONFIG_VALUE = {16'd4096, 12'd0, 4'(NUM_LANES)};

  logic                 bus_enable;
  logic [31:0]          streams_ok;
  logic [31:0]          streams_failed;
  logic [31:0]          blocks_ok;
  logic [31:0]          block_crc_errors;
  logic [31:0]          stream_crc_errors;
  logic [31:0]          decode_errors;
  logic [31:0]          format_errors;
  logic [31:0]          candidates_discarded;
  logic [31:0]          bytes_out;
  logic [5:0]           irq_status;
  logic                 status_busy;
  logic [NUM_LANES-1:0] status_lanes_busy;
  logic                 clear_toggle;
  logic [5:0]           clear_mask;
  logic [5:0]           irq_enable;
  logic                 irq_pending;

  event_counters #(
    .NUM_LANES (NUM_LANES)
  ) u_event_counters (
    .clk                       (clk),
    .reset_n                   (core_reset_n),
    .event_stream_ok           (event_stream_ok),
    .event_stream_failed       (event_stream_failed),
    .event_block_ok            (event_block_ok),
    .event_block_crc_error     (event_block_crc_error),
    .event_stream_crc_error    (event_stream_crc_error),
    .event_decode_error        (event_decode_error),
    .event_format_error        (event_format_error),
    .event_candidate_discarded (event_candidate_discarded),
    .event_bytes               (event_bytes),
    .busy                      (busy),
    .lanes_busy                (lanes_busy),
    .clear_toggle              (clear_toggle),
    .clear_mask                (clear_mask),
    .streams_ok                (streams_ok),
    .streams_failed            (streams_failed),
    .blocks_ok                 (blocks_ok),
    .block_crc_errors          (block_crc_errors),
    .stream_crc_errors         (stream_crc_errors),
    .decode_errors             (decode_errors),
    .format_errors             (format_errors),
    .candidates_discarded      (candidates_discarded),
    .bytes_out                 (bytes_out),
    .irq_status                (irq_status),
    .status_busy               (status_busy),
    .status_lanes_busy         (status_lanes_busy)
  );

  // Reset gating of readies and valids
  assign bus_enable = axil_early_reset_n && axil_reset_n;

  // Write channel
  logic        address_held;
  logic        data_held;
  logic        write_response;
  logic [9:0]  write_address;
  logic [5:0]  write_data;
  logic        write_low_byte;
  logic        write_now;

  assign s_axil_awready = !address_held && !write_response && bus_enable;
  assign s_axil_wready  = !data_held && !write_response && bus_enable;
  assign s_axil_bvalid  = write_response && bus_enable;
  assign s_axil_bresp   = 2'b00;
  assign write_now      = address_held && data_held;

  always_ff @(posedge axil_clk) begin
    if (!axil_reset_n) begin
      address_held   <= 1'b0;
      data_held      <= 1'b0;
      write_response <= 1'b0;
    end else begin
      if (s_axil_awvalid && s_axil_awready)
        address_held <= 1'b1;
      if (s_axil_wvalid && s_axil_wready)
        data_held <= 1'b1;
      if (write_now) begin
        address_held   <= 1'b0;
        data_held      <= 1'b0;
        write_response <= 1'b1;
      end
      if (s_axil_bvalid && s_axil_bready)
        write_response <= 1'b0;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_awvalid && s_axil_awready)
      write_address <= s_axil_awaddr[11:2];
    if (s_axil_wvalid && s_axil_wready) begin
      write_data     <= s_axil_wdata[5:0];
      write_low_byte <= s_axil_wstrb[0];
    end
  end

  // Writable registers
  always_ff @(posedge axil_clk) begin
    if (!axil_reset_n) begin
      irq_enable   <= '0;
      clear_toggle <= 1'b0;
      clear_mask   <= '0;
    end else if (write_now && write_low_byte) begin
      if (write_address == IRQ_ENABLE_ADDRESS)
        irq_enable <= write_data;
      if (write_address == IRQ_STATUS_ADDRESS) begin
        clear_toggle <= !clear_toggle;
        clear_mask   <= write_data;
      end
    end
  end

  // Read channel
  logic        read_response;
  logic [31:0] read_value;

  assign s_axil_arready = !read_response && bus_enable;
  assign s_axil_rvalid  = read_response && bus_enable;
  assign s_axil_rresp   = 2'b00;

  always_comb begin
    case (s_axil_araddr[11:2])
      ID_ADDRESS:                   read_value = ID_VALUE;
      CONFIG_ADDRESS:               read_value = CONFIG_VALUE;
      STATUS_ADDRESS:               read_value = {16'd0, 8'(status_lanes_busy), 7'd0, status_busy};
      IRQ_STATUS_ADDRESS:           read_value = {26'd0, irq_status};
      IRQ_ENABLE_ADDRESS:           read_value = {26'd0, irq_enable};
      STREAMS_OK_ADDRESS:           read_value = streams_ok;
      STREAMS_FAILED_ADDRESS:       read_value = streams_failed;
      BLOCKS_OK_ADDRESS:            read_value = blocks_ok;
      BLOCK_CRC_ERRORS_ADDRESS:     read_value = block_crc_errors;
      STREAM_CRC_ERRORS_ADDRESS:    read_value = stream_crc_errors;
      DECODE_ERRORS_ADDRESS:        read_value = decode_errors;
      FORMAT_ERRORS_ADDRESS:        read_value = format_errors;
      CANDIDATES_DISCARDED_ADDRESS: read_value = candidates_discarded;
      BYTES_OUT_ADDRESS:            read_value = bytes_out;
      default:                      read_value = '0;
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_reset_n)
      read_response <= 1'b0;
    else if (s_axil_arvalid && s_axil_arready)
      read_response <= 1'b1;
    else if (s_axil_rvalid && s_axil_rready)
      read_response <= 1'b0;
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_arvalid && s_axil_arready)
      s_axil_rdata <= read_value;
  end

  // Interrupt
  always_ff @(posedge axil_clk) begin
    if (!axil_reset_n)
      irq_pending <= 1'b0;
    else
      irq_pending <= |(irq_status & irq_enable);
  end

  assign irq = irq_pending && bus_enable;

endmodule
