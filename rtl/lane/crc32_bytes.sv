// Block CRC-32 (MSB first) over output words, byte 0 in bits 7:0.
//
// A full word takes two stages: the data term is registered first and then
// XORed into the CRC term of the running state, which the linearity of the CRC
// allows. The block's partial last word is folded in one byte a cycle.
module crc32_bytes (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [3:0]  word_bytes,
  output logic [31:0] crc,
  output logic        busy
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  function automatic logic [31:0] shift_byte(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] next;
    logic        feedback;
    next = state;
    for (int b = 7; b >= 0; b--) begin
      feedback = next[31] ^ data[b];
      next     = {next[30:0], 1'b0} ^ (POLYNOMIAL & {32{feedback}});
    end
    return next;
  endfunction

  function automatic logic [31:0] shift_word(input logic [31:0] state, input logic [63:0] data);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 8; i++)
      next = shift_byte(next, data[8*i +: 8]);
    return next;
  endfunction

  // Each CRC bit is one flat XOR over the bits it depends on, so synthesis
  // builds balanced trees instead of chaining the shared terms of the shifts.
  function automatic logic [31:0][31:0] state_matrix(input int bytes);
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = 32'd1 << i;
      for (int k = 0; k < bytes; k++)
        column = shift_byte(column, 8'd0);
      for (int j = 0; j < 32; j++)
        state_matrix[j][i] = column[j];
    end
  endfunction

  function automatic logic [31:0][63:0] data_matrix();
    logic [31:0] column;
    for (int i = 0; i < 64; i++) begin
      column = shift_word(32'd0, 64'd1 << i);
      for (int j = 0; j < 32; j++)
        data_matrix[j][i] = column[j];
    end
  endfunction

  function automatic logic [31:0][7:0] byte_matrix();
    logic [31:0] column;
    for (int i = 0; i < 8; i++) begin
      column = shift_byte(32'd0, 8'd1 << i);
      for (int j = 0; j < 32; j++)
        byte_matrix[j][i] = column[j];
    end
  endfunction

  localparam logic [31:0][31:0] WORD_STATE = state_matrix(8);
  localparam logic [31:0][63:0] WORD_DATA  = data_matrix();
  localparam logic [31:0][31:0] BYTE_STATE = state_matrix(1);
  localparam logic [31:0][7:0]  BYTE_DATA  = byte_matrix();

  logic        term_valid;
  logic [31:0] data_term;
  logic [2:0]  tail_count;
  logic [55:0] tail_data;
  logic [31:0] state;

  // Data term
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      term_valid <= 1'b0;
      tail_count <= '0;
    end else begin
      term_valid <= word_valid && word_bytes[3];
      if (word_valid && !word_bytes[3])
        tail_count <= word_bytes[2:0];
      else if (tail_count != 3'd0)
        tail_count <= tail_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 32; j++)
      data_term[j] <= ^(word_data & WORD_DATA[j]);
    if (word_valid && !word_bytes[3])
      tail_data <= word_data[55:0];
    else if (tail_count != 3'd0)
      tail_data <= tail_data >> 8;
  end

  // Running CRC
  logic [31:0] word_state;
  logic [31:0] byte_state;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      word_state[j] = ^(state & WORD_STATE[j]);
      byte_state[j] = ^(state & BYTE_STATE[j]) ^ ^(tail_data[7:0] & BYTE_DATA[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear)
      state <= 32'hFFFFFFFF;
    else if (term_valid)
      state <= word_state ^ data_term;
    else if (tail_count != 3'd0)
      state <= byte_state;
  end

  assign crc  = ~state;
  assign busy = term_valid || tail_count != 3'd0;

endmodule
