// Lane: decodes one block at a time and returns its bytes in block order.
// The front end, middle and back end share the 14 macros, and the owner of each
// macro follows the block's phase. The front end can take the next block while
// the back end still chases and drains the last one.
module lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_start,
  input  logic [5:0]  in_start_bit,
  input  logic        in_last,
  input  logic [3:0]  in_bytes,
  input  logic        in_cancel,
  output logic        in_credit,

  input  logic        out_grant,
  input  logic        out_credit,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [3:0]  out_bytes,
  output logic        out_last,
  output logic [31:0] out_crc,
  output logic        out_crc_ok,

  output logic        status_ready,
  output logic        status_listening,
  output logic        status_starved,
  output logic        status_end,
  output logic [19:0] status_block_bits,
  output logic        status_error,
  output logic [3:0]  status_error_code,
  output logic        status_busy,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int BANKS = 8;

  // Reset and port registers
  logic        reset_n;
  logic        link_valid;
  logic [63:0] link_data;
  logic        link_start;
  logic [5:0]  link_start_bit;
  logic        link_last;
  logic [3:0]  link_bytes;
  logic        cancel;
  logic        grant;
  logic        credit_back;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_valid  <= 1'b0;
      link_start  <= 1'b0;
      link_last   <= 1'b0;
      cancel      <= 1'b0;
      grant       <= 1'b0;
      credit_back <= 1'b0;
    end else begin
      link_valid  <= in_valid;
      link_start  <= in_valid && in_start;
      link_last   <= in_valid && in_last;
      cancel      <= in_cancel;
      grant       <= out_grant;
      credit_back <= out_credit;
    end
  end

  always_ff @(posedge clk) begin
    link_data      <= in_data;
    link_start_bit <= in_start_bit;
    link_bytes     <= in_bytes;
  end

  // Part signals
  logic         front_credit;
  logic         inbuf_read_enable;
  logic [5:0]   inbuf_read_address;
  logic [63:0]  inbuf_read_data;
  logic         inbuf_write_enable;
  logic [5:0]   inbuf_write_address;
  logic [63:0]  inbuf_write_data;
  logic         ring_write_enable;
  logic [9:0]   ring_write_address;
  logic [63:0]  ring_write_data;
  logic         ring_read_enable;
  logic [9:0]   ring_read_address;
  logic [63:0]  ring_read_data;
  logic         table_enable;
  logic         table_write;
  logic [7:0]   table_address;
  logic [127:0] table_write_data;
  logic         header_valid;
  logic [23:0]  orig_ptr;
  logic [31:0]  stored_crc;
  logic [255:0] symbol_map;
  logic [8:0]   alpha_size;
  logic         symbol_valid;
  logic [8:0]   symbol_value;
  logic         symbol_end;
  logic         symbol_ready;
  logic [19:0]  block_bits;
  logic         front_idle;
  logic         front_listening;
  logic         front_starved;
  logic         front_error;
  logic [3:0]   front_error_code;

  logic [1:0]   middle_store_enable;
  logic [1:0]   middle_store_write;
  logic [7:0]   middle_store_address_0;
  logic [7:0]   middle_store_address_1;
  logic [63:0]  middle_store_write_data;
  logic         counts_read_enable;
  logic [6:0]   counts_read_address;
  logic [63:0]  counts_read_data;
  logic         counts_write_enable;
  logic [6:0]   counts_write_address;
  logic [63:0]  counts_write_data;
  logic [63:0]  counts_write_mask;
  logic [BANKS-1:0]        vector_write_enable;
  logic [BANKS-1:0][6:0]   vector_write_row;
  logic [BANKS-1:0][63:0]  vector_write_data;
  logic [BANKS-1:0][63:0]  vector_write_mask;
  logic         end_checked;
  logic         vector_done;
  logic [12:0]  block_length;
  logic [11:0]  start_pointer;
  logic [31:0]  vector_stored_crc;
  logic         middle_busy;
  logic         middle_error;
  logic [3:0]   middle_error_code;

  logic         chase_read_enable;
  logic [6:0]   chase_read_row;
  logic [BANKS-1:0][63:0]  bank_read_data;
  logic         chase_store_enable;
  logic [8:0]   chase_store_address;
  logic [63:0]  store_read_data_0;
  logic [63:0]  store_read_data_1;
  logic         output_store_enable;
  logic         output_store_write;
  logic [7:0]   output_store_address;
  logic [127:0] output_store_write_data;
  logic [127:0] big_read_data;
  logic         outbuf_read_enable;
  logic [5:0]   outbuf_read_address;
  logic [63:0]  outbuf_read_data;
  logic         outbuf_write_enable;
  logic [5:0]   outbuf_write_address;
  logic [63:0]  outbuf_write_data;
  logic         send_valid;
  logic [63:0]  send_data;
  logic [3:0]   send_bytes;
  logic         send_last;
  logic [31:0]  send_crc;
  logic         send_crc_ok;
  logic         chase_done;
  logic         drain_done;
  logic         back_busy;

  // Macro owners
  typedef enum logic [1:0] {
    OWNER_FRONT  = 2'd0,
    OWNER_MIDDLE = 2'd1,
    OWNER_BACK   = 2'd2
  } owner_t;

  owner_t banks_owner;
  logic   big_owner_back;
  logic   middle_holds_older;
  logic   symbol_end_taken;
  logic   front_handed;
  logic   past_front;
  logic   cancel_front;
  logic   cancel_middle;
  logic   cancel_back;

  assign symbol_end_taken = symbol_valid && symbol_end && symbol_ready;

  // The newest block is past the front end from the cycle in which its end
  // symbol is taken, two cycles before the front end reports idle
  assign past_front = front_idle || front_handed || symbol_end_taken;

  // A cancel is for the newest block, and only one past the front end frees the macros
  assign cancel_front  = cancel && !front_idle;
  assign cancel_middle = cancel && (past_front || !middle_holds_older);
  assign cancel_back   = cancel && past_front;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      banks_owner        <= OWNER_FRONT;
      big_owner_back     <= 1'b0;
      middle_holds_older <= 1'b0;
      front_handed       <= 1'b0;
    end else begin
      if (cancel || front_idle) begin
        front_handed <= 1'b0;
      end else if (symbol_end_taken) begin
        front_handed <= 1'b1;
      end

      if (cancel_back) begin
        banks_owner <= OWNER_FRONT;
      end else if (symbol_end_taken) begin
        banks_owner <= OWNER_MIDDLE;
      end else if (vector_done) begin
        banks_owner <= OWNER_BACK;
      end else if (chase_done) begin
        banks_owner <= OWNER_FRONT;
      end

      if (cancel_back) begin
        big_owner_back <= 1'b0;
      end else if (end_checked) begin
        big_owner_back <= 1'b1;
      end else if (drain_done) begin
        big_owner_back <= 1'b0;
      end

      if (cancel_middle || vector_done) begin
        middle_holds_older <= 1'b0;
      end else if (symbol_end_taken) begin
        middle_holds_older <= 1'b1;
      end
    end
  end

  // Front end
  lane_front u_front (
    .clk                 (clk),
    .reset_n             (reset_n),
    .test_enable         (scan_en),
    .cancel              (cancel_front),
    .in_valid            (link_valid),
    .in_data             (link_data),
    .in_start            (link_start),
    .in_start_bit        (link_start_bit),
    .in_last             (link_last),
    .in_bytes            (link_bytes),
    .in_credit           (front_credit),
    .inbuf_read_enable   (inbuf_read_enable),
    .inbuf_read_address  (inbuf_read_address),
    .inbuf_read_data     (inbuf_read_data),
    .inbuf_write_enable  (inbuf_write_enable),
    .inbuf_write_address (inbuf_write_address),
    .inbuf_write_data    (inbuf_write_data),
    .ring_available      (banks_owner == OWNER_FRONT),
    .ring_write_enable   (ring_write_enable),
    .ring_write_address  (ring_write_address),
    .ring_write_data     (ring_write_data),
    .ring_read_enable    (ring_read_enable),
    .ring_read_address   (ring_read_address),
    .ring_read_data      (ring_read_data),
    .table_available     (!big_owner_back),
    .table_enable        (table_enable),
    .table_write         (table_write),
    .table_address       (table_address),
    .table_write_data    (table_write_data),
    .table_read_data     (big_read_data),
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
    .idle                (front_idle),
    .listening           (front_listening),
    .starved             (front_starved),
    .error               (front_error),
    .error_code          (front_error_code)
  );

  // Middle
  lane_middle u_middle (
    .clk                  (clk),
    .reset_n              (reset_n),
    .test_enable          (scan_en),
    .cancel               (cancel_middle),
    .header_valid         (header_valid),
    .orig_ptr             (orig_ptr),
    .stored_crc           (stored_crc),
    .symbol_map           (symbol_map),
    .alpha_size           (alpha_size),
    .symbol_valid         (symbol_valid),
    .symbol_value         (symbol_value),
    .symbol_end           (symbol_end),
    .symbol_ready         (symbol_ready),
    .store_enable         (middle_store_enable),
    .store_write          (middle_store_write),
    .store_address_0      (middle_store_address_0),
    .store_address_1      (middle_store_address_1),
    .store_write_data     (middle_store_write_data),
    .store_read_data_0    (store_read_data_0),
    .store_read_data_1    (store_read_data_1),
    .counts_read_enable   (counts_read_enable),
    .counts_read_address  (counts_read_address),
    .counts_read_data     (counts_read_data),
    .counts_write_enable  (counts_write_enable),
    .counts_write_address (counts_write_address),
    .counts_write_data    (counts_write_data),
    .counts_write_mask    (counts_write_mask),
    .vector_write_enable  (vector_write_enable),
    .vector_write_row     (vector_write_row),
    .vector_write_data    (vector_write_data),
    .vector_write_mask    (vector_write_mask),
    .end_checked          (end_checked),
    .vector_done          (vector_done),
    .block_length         (block_length),
    .start_pointer        (start_pointer),
    .vector_stored_crc    (vector_stored_crc),
    .busy                 (middle_busy),
    .error                (middle_error),
    .error_code           (middle_error_code)
  );

  // Back end
  lane_back u_back (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .test_enable             (scan_en),
    .cancel                  (cancel_back),
    .vector_done             (vector_done),
    .block_length            (block_length),
    .start_pointer           (start_pointer),
    .stored_crc              (vector_stored_crc),
    .chase_read_enable       (chase_read_enable),
    .chase_read_row          (chase_read_row),
    .bank_read_data          (bank_read_data),
    .chase_store_enable      (chase_store_enable),
    .chase_store_address     (chase_store_address),
    .store_read_data_0       (store_read_data_0),
    .store_read_data_1       (store_read_data_1),
    .output_store_enable     (output_store_enable),
    .output_store_write      (output_store_write),
    .output_store_address    (output_store_address),
    .output_store_write_data (output_store_write_data),
    .output_store_read_data  (big_read_data),
    .outbuf_read_enable      (outbuf_read_enable),
    .outbuf_read_address     (outbuf_read_address),
    .outbuf_read_data        (outbuf_read_data),
    .outbuf_write_enable     (outbuf_write_enable),
    .outbuf_write_address    (outbuf_write_address),
    .outbuf_write_data       (outbuf_write_data),
    .out_grant               (grant),
    .out_credit              (credit_back),
    .out_valid               (send_valid),
    .out_data                (send_data),
    .out_bytes               (send_bytes),
    .out_last                (send_last),
    .out_crc                 (send_crc),
    .out_crc_ok              (send_crc_ok),
    .chase_done              (chase_done),
    .drain_done              (drain_done),
    .busy                    (back_busy)
  );

  // Input and output buffers
  regfile_64x64 u_input_buffer (
    .clk           (clk),
    .read_enable   (inbuf_read_enable),
    .read_address  (inbuf_read_address),
    .read_data     (inbuf_read_data),
    .write_enable  (inbuf_write_enable),
    .write_address (inbuf_write_address),
    .write_data    (inbuf_write_data),
    .write_mask    ({64{1'b1}})
  );

  regfile_64x64 u_output_buffer (
    .clk           (clk),
    .read_enable   (outbuf_read_enable),
    .read_address  (outbuf_read_address),
    .read_data     (outbuf_read_data),
    .write_enable  (outbuf_write_enable),
    .write_address (outbuf_write_address),
    .write_data    (outbuf_write_data),
    .write_mask    ({64{1'b1}})
  );

  // Pointer banks
  // The chase row goes through this one mux straight to the macro pins, so hold
  // padding for the ring's address must sit on the ring leg ahead of it.
  logic       chase_mode;
  logic [2:0] ring_read_bank;
  logic [BANKS-1:0]      bank_read_enable;
  logic [BANKS-1:0][6:0] bank_read_row;
  logic [BANKS-1:0]      bank_write_enable;
  logic [BANKS-1:0][6:0] bank_write_row;
  logic [BANKS-1:0][63:0] bank_write_data;
  logic [BANKS-1:0][63:0] bank_write_mask;

  assign chase_mode = (banks_owner == OWNER_BACK);

  always_ff @(posedge clk) begin
    ring_read_bank <= ring_read_address[2:0];
  end

  assign ring_read_data = bank_read_data[ring_read_bank];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_read_enable[bank] = chase_mode ? chase_read_enable
                                               : (ring_read_enable && (ring_read_address[2:0] == bank));
    assign bank_read_row[bank] = chase_mode ? chase_read_row : ring_read_address[9:3];

    assign bank_write_enable[bank] = (banks_owner == OWNER_MIDDLE) ? vector_write_enable[bank]
                                   : (banks_owner == OWNER_FRONT) && ring_write_enable && (ring_write_address[2:0] == bank);
    assign bank_write_row[bank]  = (banks_owner == OWNER_MIDDLE) ? vector_write_row[bank] : ring_write_address[9:3];
    assign bank_write_data[bank] = (banks_owner == OWNER_MIDDLE) ? vector_write_data[bank] : ring_write_data;
    assign bank_write_mask[bank] = (banks_owner == OWNER_MIDDLE) ? vector_write_mask[bank] : {64{1'b1}};

    regfile_128x64 u_pointer_bank (
      .clk           (clk),
      .read_enable   (bank_read_enable[bank]),
      .read_address  (bank_read_row[bank]),
      .read_data     (bank_read_data[bank]),
      .write_enable  (bank_write_enable[bank]),
      .write_address (bank_write_row[bank]),
      .write_data    (bank_write_data[bank]),
      .write_mask    (bank_write_mask[bank])
    );
  end

  // Counts bank
  regfile_128x64 u_counts_bank (
    .clk           (clk),
    .read_enable   (counts_read_enable),
    .read_address  (counts_read_address),
    .read_data     (counts_read_data),
    .write_enable  (counts_write_enable),
    .write_address (counts_write_address),
    .write_data    (counts_write_data),
    .write_mask    (counts_write_mask)
  );

  // Block store pair
  logic store_chase;

  assign store_chase = (banks_owner == OWNER_BACK);

  sram_256x64 u_block_store_0 (
    .clk        (clk),
    .enable     (store_chase ? chase_store_enable : middle_store_enable[0]),
    .write      (store_chase ? 1'b0 : middle_store_write[0]),
    .address    (store_chase ? chase_store_address[7:0] : middle_store_address_0),
    .write_data (middle_store_write_data),
    .read_data  (store_read_data_0)
  );

  sram_256x64 u_block_store_1 (
    .clk        (clk),
    .enable     (store_chase ? chase_store_enable : middle_store_enable[1]),
    .write      (store_chase ? 1'b0 : middle_store_write[1]),
    .address    (store_chase ? chase_store_address[7:0] : middle_store_address_1),
    .write_data (middle_store_write_data),
    .read_data  (store_read_data_1)
  );

  // Symbol tables, then block output store
  sram_256x128 u_table_store (
    .clk        (clk),
    .enable     (big_owner_back ? output_store_enable : table_enable),
    .write      (big_owner_back ? output_store_write : table_write),
    .address    (big_owner_back ? output_store_address : table_address),
    .write_data (big_owner_back ? output_store_write_data : table_write_data),
    .read_data  (big_read_data)
  );

  // Status
  logic       end_seen;
  logic [19:0] end_bits;
  logic       error_seen;
  logic [3:0] error_code;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      end_seen   <= 1'b0;
      error_seen <= 1'b0;
      error_code <= 4'd0;
    end else begin
      if (cancel || link_start) begin
        end_seen <= 1'b0;
      end else if (end_checked) begin
        end_seen <= 1'b1;
      end

      if (cancel) begin
        error_seen <= 1'b0;
        error_code <= 4'd0;
      end else if (!error_seen && front_error) begin
        error_seen <= 1'b1;
        error_code <= front_error_code;
      end else if (!error_seen && middle_error) begin
        error_seen <= 1'b1;
        error_code <= middle_error_code;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_end_taken) begin
      end_bits <= block_bits;
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_credit         <= 1'b0;
      out_valid         <= 1'b0;
      out_last          <= 1'b0;
      status_ready      <= 1'b0;
      status_listening  <= 1'b0;
      status_starved    <= 1'b0;
      status_end        <= 1'b0;
      status_error      <= 1'b0;
      status_error_code <= 4'd0;
      status_busy       <= 1'b0;
    end else begin
      in_credit         <= front_credit;
      out_valid         <= send_valid;
      out_last          <= send_valid && send_last;
      status_ready      <= front_idle && !cancel;
      status_listening  <= front_listening;
      status_starved    <= front_starved;
      status_end        <= end_seen;
      status_error      <= error_seen;
      status_error_code <= error_code;
      status_busy       <= !front_idle || middle_busy || back_busy;
    end
  end

  always_ff @(posedge clk) begin
    out_data          <= send_data;
    out_bytes         <= send_bytes;
    out_crc           <= send_crc;
    out_crc_ok        <= send_crc_ok;
    status_block_bits <= end_bits;
  end

  // Scan chains are stitched in the layout
  assign scan_out = 4'd0;

endmodule
