// Miter of the pointer chase as written and a changed copy of it (pointer_chase_copy)
module chase_start_row_miter (
  input logic             clk,
  input logic             reset_n,
  input logic             cancel,
  input logic             vector_done,
  input logic [12:0]      block_length,
  input logic [11:0]      start_pointer,
  input logic [7:0][63:0] bank_read_data,
  input logic [63:0]      store_read_data_0,
  input logic [63:0]      store_read_data_1
);

  logic         rtl_read_enable,  copy_read_enable;
  logic [6:0]   rtl_read_row,     copy_read_row;
  logic         rtl_store_enable, copy_store_enable;
  logic [8:0]   rtl_store_address, copy_store_address;
  logic         rtl_row_write,    copy_row_write;
  logic [7:0]   rtl_row_address,  copy_row_address;
  logic [127:0] rtl_row_data,     copy_row_data;
  logic [8:0]   rtl_rows_written, copy_rows_written;
  logic         rtl_done,         copy_done;

  pointer_chase u_rtl (
    .clk, .reset_n, .cancel, .vector_done, .block_length, .start_pointer,
    .chase_read_enable   (rtl_read_enable),
    .chase_read_row      (rtl_read_row),
    .bank_read_data,
    .chase_store_enable  (rtl_store_enable),
    .chase_store_address (rtl_store_address),
    .store_read_data_0, .store_read_data_1,
    .row_write           (rtl_row_write),
    .row_address         (rtl_row_address),
    .row_data            (rtl_row_data),
    .rows_written        (rtl_rows_written),
    .chase_done          (rtl_done)
  );

  pointer_chase_copy u_copy (
    .clk, .reset_n, .cancel, .vector_done, .block_length, .start_pointer,
    .chase_read_enable   (copy_read_enable),
    .chase_read_row      (copy_read_row),
    .bank_read_data,
    .chase_store_enable  (copy_store_enable),
    .chase_store_address (copy_store_address),
    .store_read_data_0, .store_read_data_1,
    .row_write           (copy_row_write),
    .row_address         (copy_row_address),
    .row_data            (copy_row_data),
    .rows_written        (copy_rows_written),
    .chase_done          (copy_done)
  );

  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;

  // Reset and shared start state
  // Most flops of the chase have no reset and the reset takes a cycle, so we
  // start both copies from one free state. Each flop of the copy is assumed
  // equal to the RTL's in the first cycle only.
  always_comb
    if (first) begin
      assume (!reset_n);
      assume (u_copy.start_read    == u_rtl.start_read);
      assume (u_copy.start_row     == u_rtl.start_row);
      assume (u_copy.start_slot    == u_rtl.start_slot);
      assume (u_copy.chasing       == u_rtl.chasing);
      assume (u_copy.remaining     == u_rtl.remaining);
      assume (u_copy.slot_select   == u_rtl.slot_select);
      assume (u_copy.emit_valid    == u_rtl.emit_valid);
      assume (u_copy.emit_last     == u_rtl.emit_last);
      assume (u_copy.emit_position == u_rtl.emit_position);
      assume (u_copy.emit_index    == u_rtl.emit_index);
      assume (u_copy.fetch_valid   == u_rtl.fetch_valid);
      assume (u_copy.fetch_last    == u_rtl.fetch_last);
      assume (u_copy.fetch_macro   == u_rtl.fetch_macro);
      assume (u_copy.fetch_byte    == u_rtl.fetch_byte);
      assume (u_copy.fetch_index   == u_rtl.fetch_index);
      assume (u_copy.row_write     == u_rtl.row_write);
      assume (u_copy.row_address   == u_rtl.row_address);
      assume (u_copy.row_data      == u_rtl.row_data);
      assume (u_copy.rows_written  == u_rtl.rows_written);
      assume (u_copy.chase_done    == u_rtl.chase_done);
    end

  // Every output in every cycle
  always_comb begin
    read_enable:   assert (copy_read_enable   == rtl_read_enable);
    read_row:      assert (copy_read_row      == rtl_read_row);
    store_enable:  assert (copy_store_enable  == rtl_store_enable);
    store_address: assert (copy_store_address == rtl_store_address);
    row_write:     assert (copy_row_write     == rtl_row_write);
    row_address:   assert (copy_row_address   == rtl_row_address);
    row_data:      assert (copy_row_data      == rtl_row_data);
    rows_written:  assert (copy_rows_written  == rtl_rows_written);
    done:          assert (copy_done          == rtl_done);
  end

  // Invariants for the induction
  // The copies may part only in start_row, and only while the start read is
  // off. With these proved as well, the outputs are 1-inductive.
  always_comb begin
    start_state: assert (
      {u_copy.start_read, u_copy.start_slot, u_copy.chasing, u_copy.remaining,
       u_copy.slot_select} ==
      {u_rtl.start_read, u_rtl.start_slot, u_rtl.chasing, u_rtl.remaining,
       u_rtl.slot_select});
    emit_state: assert (
      {u_copy.emit_valid, u_copy.emit_last, u_copy.emit_position, u_copy.emit_index,
       u_copy.fetch_valid, u_copy.fetch_last, u_copy.fetch_macro, u_copy.fetch_byte,
       u_copy.fetch_index} ==
      {u_rtl.emit_valid, u_rtl.emit_last, u_rtl.emit_position, u_rtl.emit_index,
       u_rtl.fetch_valid, u_rtl.fetch_last, u_rtl.fetch_macro, u_rtl.fetch_byte,
       u_rtl.fetch_index});
    if (u_rtl.start_read)
      start_row: assert (u_copy.start_row == u_rtl.start_row);
  end

  // Cases the proof must reach
  // Both must be reached, because a start state that the assumptions make
  // impossible would let the proof pass on no traces at all.
  always_comb
    if (!first) begin
      parted: cover (u_copy.start_row != u_rtl.start_row);
      block:  cover (rtl_done && u_copy.start_row != u_rtl.start_row);
    end

endmodule
