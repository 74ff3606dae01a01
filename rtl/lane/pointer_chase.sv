// Pointer chase (loop two) and block output store writes.
//
// We read T[origPtr] once and then follow the pointers, one slot a cycle: the
// eight banks return a row, a one-hot slot select held in flops picks the next
// pointer, and its row bits go straight back to the banks as the next address.
// Each pointer also reads its symbol from the block store a cycle later, and the
// symbols are gathered 16 to a row for the block output store.
module pointer_chase (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             cancel,

  input  logic             vector_done,
  input  logic [12:0]      block_length,
  input  logic [11:0]      start_pointer,

  output logic             chase_read_enable,
  output logic [6:0]       chase_read_row,
  input  logic [7:0][63:0] bank_read_data,

  output logic             chase_store_enable,
  output logic [8:0]       chase_store_address,
  input  logic [63:0]      store_read_data_0,
  input  logic [63:0]      store_read_data_1,

  output logic             row_write,
  output logic [7:0]       row_address,
  output logic [127:0]     row_data,
  output logic [8:0]       rows_written,
  output logic             chase_done
);

  logic              start_read;
  logic [6:0]        start_row;
  logic [4:0]        start_slot;
  logic              chasing;
  logic [12:0]       remaining;
  logic [31:0]       slot_select;
  logic [31:0][15:0] slots;
  logic [11:0]       next_pointer;

  // Slot select as a flat AND-OR so that the start row is one more OR term
  // instead of a mux behind the select. Only the row bits (11:5) are in the loop.
  assign slots = bank_read_data;

  always_comb begin
    next_pointer = '0;
    for (int i = 0; i < 32; i++)
      next_pointer = next_pointer | (slots[i][11:0] & {12{slot_select[i]}});
  end

  assign chase_read_row    = next_pointer[11:5] | (start_row & {7{start_read}});
  assign chase_read_enable = start_read | (chasing & (remaining != 13'd1));

  // Loop control
  always_ff @(posedge clk) begin
    if (!reset_n || cancel) begin
      start_read  <= 1'b0;
      chasing     <= 1'b0;
      remaining   <= '0;
      slot_select <= '0;
    end else begin
      start_read <= vector_done;
      if (vector_done)
        remaining <= block_length;
      if (start_read) begin
        chasing     <= 1'b1;
        slot_select <= 32'd1 << start_slot;
      end else if (chasing) begin
        chasing     <= remaining != 13'd1;
        remaining   <= remaining - 13'd1;
        slot_select <= (remaining != 13'd1) ? (32'd1 << next_pointer[4:0]) : 32'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vector_done) begin
      start_row  <= start_pointer[11:5];
      start_slot <= start_pointer[4:0];
    end
  end

  // Emit pipeline: position, block store read, byte into the row
  logic        emit_valid;
  logic        emit_last;
  logic [11:0] emit_position;
  logic [11:0] emit_index;
  logic        fetch_valid;
  logic        fetch_last;
  logic        fetch_macro;
  logic [2:0]  fetch_byte;
  logic [11:0] fetch_index;
  logic [63:0] fetch_word;
  logic [7:0]  fetch_symbol;

  always_ff @(posedge clk) begin
    if (!reset_n || cancel) begin
      emit_valid     <= 1'b0;
      fetch_valid    <= 1'b0;
      row_write      <= 1'b0;
      chase_done     <= 1'b0;
      emit_index     <= '0;
      rows_written   <= '0;
    end else begin
      emit_valid     <= chasing;
      fetch_valid    <= emit_valid;
      row_write      <= fetch_valid && (fetch_index[3:0] == 4'd15 || fetch_last);
      chase_done     <= fetch_valid && fetch_last;
      if (vector_done)
        emit_index <= '0;
      else if (emit_valid)
        emit_index <= emit_index + 12'd1;
      if (vector_done)
        rows_written <= '0;
      else if (row_write)
        rows_written <= rows_written + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    emit_position <= next_pointer;
    emit_last     <= remaining == 13'd1;
    fetch_last    <= emit_last;
    fetch_macro   <= emit_position[11];
    fetch_byte    <= emit_position[2:0];
    fetch_index   <= emit_index;
    row_address   <= fetch_index[11:4];
  end

  assign chase_store_enable  = emit_valid;
  assign chase_store_address = emit_position[11:3];

  // Byte select from raw store data
  assign fetch_word   = fetch_macro ? store_read_data_1 : store_read_data_0;
  assign fetch_symbol = fetch_word[8*fetch_byte +: 8];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 16; lane++)
      if (fetch_valid && fetch_index[3:0] == lane[3:0])
        row_data[8*lane +: 8] <= fetch_symbol;
  end

endmodule
