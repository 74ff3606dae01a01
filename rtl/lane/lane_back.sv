// Lane back end: pointer chase, drain and output link.
//
// The chase writes the block output store one cycle in sixteen and always wins
// its single port. The drain reads the rows behind it in the other cycles and
// fills the output buffer, which is sent once the merger grants the block.
module lane_back (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             cancel,

  input  logic             vector_done,
  input  logic [12:0]      block_length,
  input  logic [11:0]      start_pointer,
  input  logic [31:0]      stored_crc,

  output logic             chase_read_enable,
  output logic [6:0]       chase_read_row,
  input  logic [7:0][63:0] bank_read_data,

  output logic             chase_store_enable,
  output logic [8:0]       chase_store_address,
  input  logic [63:0]      store_read_data_0,
  input  logic [63:0]      store_read_data_1,

  output logic             output_store_enable,
  output logic             output_store_write,
  output logic [7:0]       output_store_address,
  output logic [127:0]     output_store_write_data,
  input  logic [127:0]     output_store_read_data,

  output logic             outbuf_read_enable,
  output logic [5:0]       outbuf_read_address,
  input  logic [63:0]      outbuf_read_data,
  output logic             outbuf_write_enable,
  output logic [5:0]       outbuf_write_address,
  output logic [63:0]      outbuf_write_data,

  input  logic             out_grant,
  input  logic             out_credit,
  output logic             out_valid,
  output logic [63:0]      out_data,
  output logic [3:0]       out_bytes,
  output logic             out_last,
  output logic [31:0]      out_crc,
  output logic             out_crc_ok,

  output logic             chase_done,
  output logic             drain_done,
  output logic             busy
);

  logic         row_write;
  logic [7:0]   row_address;
  logic [127:0] row_data;
  logic [8:0]   rows_written;
  logic         drain_read;
  logic [7:0]   drain_row;
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic         finished;
  logic [3:0]   last_bytes;
  logic [31:0]  block_crc;

  pointer_chase u_chase (
    .clk                 (clk),
    .reset_n             (reset_n),
    .cancel              (cancel),
    .vector_done         (vector_done),
    .block_length        (block_length),
    .start_pointer       (start_pointer),
    .chase_read_enable   (chase_read_enable),
    .chase_read_row      (chase_read_row),
    .bank_read_data      (bank_read_data),
    .chase_store_enable  (chase_store_enable),
    .chase_store_address (chase_store_address),
    .store_read_data_0   (store_read_data_0),
    .store_read_data_1   (store_read_data_1),
    .row_write           (row_write),
    .row_address         (row_address),
    .row_data            (row_data),
    .rows_written        (rows_written),
    .chase_done          (chase_done)
  );

  block_drain u_drain (
    .clk                  (clk),
    .reset_n              (reset_n),
    .cancel               (cancel),
    .vector_done          (vector_done),
    .block_length         (block_length),
    .rows_written         (rows_written),
    .store_busy           (row_write),
    .store_read           (drain_read),
    .store_read_row       (drain_row),
    .store_read_data      (output_store_read_data),
    .outbuf_write_enable  (outbuf_write_enable),
    .outbuf_write_address (outbuf_write_address),
    .outbuf_write_data    (outbuf_write_data),
    .read_pointer         (read_pointer),
    .write_pointer        (write_pointer),
    .finished             (finished),
    .last_bytes           (last_bytes),
    .block_crc            (block_crc)
  );

  lane_send u_send (
    .clk                 (clk),
    .reset_n             (reset_n),
    .cancel              (cancel),
    .vector_done         (vector_done),
    .stored_crc          (stored_crc),
    .write_pointer       (write_pointer),
    .finished            (finished),
    .last_bytes          (last_bytes),
    .block_crc           (block_crc),
    .read_pointer        (read_pointer),
    .outbuf_read_enable  (outbuf_read_enable),
    .outbuf_read_address (outbuf_read_address),
    .outbuf_read_data    (outbuf_read_data),
    .out_grant           (out_grant),
    .out_credit          (out_credit),
    .out_valid           (out_valid),
    .out_data            (out_data),
    .out_bytes           (out_bytes),
    .out_last            (out_last),
    .out_crc             (out_crc),
    .out_crc_ok          (out_crc_ok),
    .drain_done          (drain_done)
  );

  // Output store port, chase writes first
  assign output_store_enable     = row_write || drain_read;
  assign output_store_write      = row_write;
  assign output_store_address    = row_write ? row_address : drain_row;
  assign output_store_write_data = row_data;

  always_ff @(posedge clk) begin
    if (!reset_n || cancel)
      busy <= 1'b0;
    else if (vector_done)
      busy <= 1'b1;
    else if (drain_done)
      busy <= 1'b0;
  end

endmodule
