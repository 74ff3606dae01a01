// lane_front with its memories wired as the lane wires them
module front_harness #(
  parameter int RING_WORDS = 1024
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         cancel,
  input  logic         in_valid,
  input  logic [63:0]  in_data,
  input  logic         in_start,
  input  logic [5:0]   in_start_bit,
  input  logic         in_last,
  input  logic [3:0]   in_bytes,
  output logic         in_credit,
  input  logic         ring_available,
  input  logic         table_available,
  output logic         header_valid,
  output logic [23:0]  orig_ptr,
  output logic [31:0]  stored_crc,
  output logic [255:0] symbol_map,
  output logic [8:0]   alpha_size,
  output logic         symbol_valid,
  output logic [8:0]   symbol_value,
  output logic         symbol_end,
  input  logic         symbol_ready,
  output logic [19:0]  block_bits,
  output logic         idle,
  output logic         listening,
  output logic         starved,
  output logic         error,
  output logic [3:0]   error_code,
  // memory activity for the checks
  output logic         ring_write_enable,
  output logic [9:0]   ring_write_address,
  output logic         ring_read_enable,
  output logic [9:0]   ring_read_address,
  output logic         table_enable
);

  logic         inbuf_read_enable;
  logic [5:0]   inbuf_read_address;
  logic [63:0]  inbuf_read_data;
  logic         inbuf_write_enable;
  logic [5:0]   inbuf_write_address;
  logic [63:0]  inbuf_write_data;
  logic [63:0]  ring_write_data;
  logic [63:0]  ring_read_data;
  logic         table_write;
  logic [7:0]   table_address;
  logic [127:0] table_write_data;
  logic [127:0] table_read_data;

  lane_front #(
    .RING_WORDS (RING_WORDS)
  ) u_front (
    .clk                 (clk),
    .reset_n             (reset_n),
    .test_enable         (1'b0),
    .cancel              (cancel),
    .in_valid            (in_valid),
    .in_data             (in_data),
    .in_start            (in_start),
    .in_start_bit        (in_start_bit),
    .in_last             (in_last),
    .in_bytes            (in_bytes),
    .in_credit           (in_credit),
    .inbuf_read_enable   (inbuf_read_enable),
    .inbuf_read_address  (inbuf_read_address),
    .inbuf_read_data     (inbuf_read_data),
    .inbuf_write_enable  (inbuf_write_enable),
    .inbuf_write_address (inbuf_write_address),
    .inbuf_write_data    (inbuf_write_data),
    .ring_available      (ring_available),
    .ring_write_enable   (ring_write_enable),
    .ring_write_address  (ring_write_address),
    .ring_write_data     (ring_write_data),
    .ring_read_enable    (ring_read_enable),
    .ring_read_address   (ring_read_address),
    .ring_read_data      (ring_read_data),
    .table_available     (table_available),
    .table_enable        (table_enable),
    .table_write         (table_write),
    .table_address       (table_address),
    .table_write_data    (table_write_data),
    .table_read_data     (table_read_data),
    .header_valid        (header_valid),
    .orig_ptr            (orig_ptr),
    .stored_crc          (stored_crc),
    .symbol_map          (symbol_map),
    .alpha_size          (alpha_size),
    .symbol_valid        (symbol_valid),
    .symbol_value        (symbol_value),
    .symbol_end          (symbol_end),
    .symbol_ready        (symbol_ready),
    .block_bits          (block_bits),
    .idle                (idle),
    .listening           (listening),
    .starved             (starved),
    .error               (error),
    .error_code          (error_code)
  );

  regfile_64x64 u_inbuf (
    .clk           (clk),
    .read_enable   (inbuf_read_enable),
    .read_address  (inbuf_read_address),
    .read_data     (inbuf_read_data),
    .write_enable  (inbuf_write_enable),
    .write_address (inbuf_write_address),
    .write_data    (inbuf_write_data),
    .write_mask    ({64{1'b1}})
  );

  // pointer banks: ring word w in bank w[2:0], row w[9:3]
  logic [63:0] bank_read_data [8];
  logic [2:0]  read_bank;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    regfile_128x64 u_bank (
      .clk           (clk),
      .read_enable   (ring_read_enable && ring_read_address[2:0] == 3'(b)),
      .read_address  (ring_read_address[9:3]),
      .read_data     (bank_read_data[b]),
      .write_enable  (ring_write_enable && ring_write_address[2:0] == 3'(b)),
      .write_address (ring_write_address[9:3]),
      .write_data    (ring_write_data),
      .write_mask    ({64{1'b1}})
    );
  end

  always_ff @(posedge clk)
    if (ring_read_enable)
      read_bank <= ring_read_address[2:0];

  assign ring_read_data = bank_read_data[read_bank];

  sram_256x128 u_tables (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

endmodule
