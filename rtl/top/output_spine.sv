// Output spine: lane words to the merger as a pipelined AND-OR bus, grants and
// credits back out, one register stage per lane column in each direction.
//
// Lane i sits in column i % 4 and the merger between columns 1 and 2, so each
// half of the spine ORs its lanes' words column by column toward the middle.
// Only the granted lane sends, so the OR never sees two words at once.
module output_spine #(
  parameter int NUM_LANES = 8
) (
  input  logic                       clk,
  input  logic                       reset_n,

  // Merger side
  input  logic [NUM_LANES-1:0]       grant,
  input  logic [NUM_LANES-1:0]       credit,
  output logic                       word_valid,
  output logic [63:0]                word_data,
  output logic [3:0]                 word_bytes,
  output logic                       word_last,
  output logic [31:0]                word_crc,
  output logic                       word_crc_ok,
  output logic                       busy,

  // Lane side
  output logic [NUM_LANES-1:0]       lane_out_grant,
  output logic [NUM_LANES-1:0]       lane_out_credit,
  input  logic [NUM_LANES-1:0]       lane_out_valid,
  input  logic [NUM_LANES-1:0][63:0] lane_out_data,
  input  logic [NUM_LANES-1:0][3:0]  lane_out_bytes,
  input  logic [NUM_LANES-1:0]       lane_out_last,
  input  logic [NUM_LANES-1:0][31:0] lane_out_crc,
  input  logic [NUM_LANES-1:0]       lane_out_crc_ok
);

  localparam int NUM_COLUMNS  = 4;
  localparam int MIDDLE       = 2;
  localparam int PAYLOAD_BITS = 64 + 4 + 1 + 32 + 1;

  // Lane words gated by their own valid
  logic [NUM_LANES-1:0][PAYLOAD_BITS-1:0] lane_payload;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    assign lane_payload[lane] = {PAYLOAD_BITS{lane_out_valid[lane]}} &
                                {lane_out_data[lane], lane_out_bytes[lane], lane_out_last[lane],
                                 lane_out_crc[lane], lane_out_crc_ok[lane]};
  end

  // Column stages
  logic [NUM_COLUMNS-1:0]                   column_valid;
  logic [NUM_COLUMNS-1:0][PAYLOAD_BITS-1:0] column_payload;
  logic [NUM_COLUMNS-1:0][NUM_LANES-1:0]    column_grant;
  logic [NUM_COLUMNS-1:0][NUM_LANES-1:0]    column_credit;

  for (genvar column = 0; column < NUM_COLUMNS; column++) begin : g_column
    logic                    local_valid;
    logic [PAYLOAD_BITS-1:0] local_payload;
    logic                    outer_valid;
    logic [PAYLOAD_BITS-1:0] outer_payload;
    logic [NUM_LANES-1:0]    inner_grant;
    logic [NUM_LANES-1:0]    inner_credit;

    // Lanes of this column, north and south row
    always_comb begin
      local_valid   = 1'b0;
      local_payload = '0;
      for (int lane = column; lane < NUM_LANES; lane += NUM_COLUMNS) begin
        local_valid   = local_valid | lane_out_valid[lane];
        local_payload = local_payload | lane_payload[lane];
      end
    end

    // Neighbors away from and toward the merger
    if (column == 0 || column == NUM_COLUMNS - 1) begin : g_end
      assign outer_valid   = 1'b0;
      assign outer_payload = '0;
    end else if (column < MIDDLE) begin : g_west
      assign outer_valid   = column_valid[column - 1];
      assign outer_payload = column_payload[column - 1];
    end else begin : g_east
      assign outer_valid   = column_valid[column + 1];
      assign outer_payload = column_payload[column + 1];
    end

    if (column == MIDDLE - 1 || column == MIDDLE) begin : g_inner
      assign inner_grant  = grant;
      assign inner_credit = credit;
    end else if (column < MIDDLE) begin : g_west_out
      assign inner_grant  = column_grant[column + 1];
      assign inner_credit = column_credit[column + 1];
    end else begin : g_east_out
      assign inner_grant  = column_grant[column - 1];
      assign inner_credit = column_credit[column - 1];
    end

    logic                    stage_valid;
    logic [PAYLOAD_BITS-1:0] stage_payload;
    logic [NUM_LANES-1:0]    stage_grant;
    logic [NUM_LANES-1:0]    stage_credit;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        stage_valid  <= 1'b0;
        stage_grant  <= '0;
        stage_credit <= '0;
      end else begin
        stage_valid  <= local_valid | outer_valid;
        stage_grant  <= inner_grant;
        stage_credit <= inner_credit;
      end
    end

    always_ff @(posedge clk) begin
      stage_payload <= local_payload | outer_payload;
    end

    assign column_valid[column]   = stage_valid;
    assign column_payload[column] = stage_payload;
    assign column_grant[column]   = stage_grant;
    assign column_credit[column]  = stage_credit;
  end

  // Lanes tap their own column
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_tap
    assign lane_out_grant[lane]  = column_grant[lane % NUM_COLUMNS][lane];
    assign lane_out_credit[lane] = column_credit[lane % NUM_COLUMNS][lane];
  end

  // Both halves meet at the merger
  assign word_valid = column_valid[MIDDLE - 1] | column_valid[MIDDLE];
  assign {word_data, word_bytes, word_last, word_crc, word_crc_ok} =
    column_payload[MIDDLE - 1] | column_payload[MIDDLE];

  assign busy = |column_valid;

endmodule
