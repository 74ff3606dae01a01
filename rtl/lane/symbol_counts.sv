// Per-byte symbol counts in the counts bank, later turned into running sums.
// An event adds its amount to one 16-bit entry by read, add and masked write over
// three cycles, and hands back the entry's old value, so the same path counts the
// symbols while decoding and hands out slots during the vector build. Events to an
// entry still in flight take the new value from the write stage instead of the bank.
// The sums pass reads the 64 rows in order and writes back the sums of all lower
// entries.
module symbol_counts (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        cancel,
  input  logic        clear_start,
  input  logic        sums_start,
  output logic        ready,
  output logic        idle,
  output logic        sums_done,

  input  logic        event_valid,
  input  logic [7:0]  event_value,
  input  logic [12:0] event_amount,
  input  logic [11:0] event_tag,
  output logic        result_valid,
  output logic [12:0] result_base,
  output logic [12:0] result_amount,
  output logic [11:0] result_tag,

  output logic        counts_read_enable,
  output logic [6:0]  counts_read_address,
  input  logic [63:0] counts_read_data,
  output logic        counts_write_enable,
  output logic [6:0]  counts_write_address,
  output logic [63:0] counts_write_data,
  output logic [63:0] counts_write_mask
);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    SUMS
  } state_t;

  state_t state;

  logic [6:0] row;

  // event pipeline
  logic        s1_valid;
  logic [7:0]  s1_value;
  logic [12:0] s1_amount;
  logic [11:0] s1_tag;
  logic        s1_forward;
  logic [12:0] s1_forward_count;

  logic        s2_valid;
  logic [7:0]  s2_value;
  logic [12:0] s2_amount;
  logic [11:0] s2_tag;
  logic [12:0] s2_base;
  logic [12:0] s2_sum;

  logic [12:0] s1_read_count;
  logic [12:0] s1_base;
  logic        event_go;

  assign event_go      = event_valid && (state == IDLE);
  assign s2_sum        = s2_base + s2_amount;
  assign s1_read_count = counts_read_data[16*s1_value[1:0] +: 13];

  // A read in the write cycle returns the old word, so that write is kept for the event.
  always_comb begin
    if (s2_valid && (s2_value == s1_value))
      s1_base = s2_sum;
    else if (s1_forward)
      s1_base = s1_forward_count;
    else
      s1_base = s1_read_count;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || cancel) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= event_go;
      s2_valid <= s1_valid;
    end
    s1_value         <= event_value;
    s1_amount        <= event_amount;
    s1_tag           <= event_tag;
    s1_forward       <= s2_valid && (s2_value == event_value);
    s1_forward_count <= s2_sum;
    s2_value         <= s1_value;
    s2_amount        <= s1_amount;
    s2_tag           <= s1_tag;
    s2_base          <= s1_base;
  end

  assign result_valid  = s2_valid;
  assign result_base   = s2_base;
  assign result_amount = s2_amount;
  assign result_tag    = s2_tag;
  assign idle          = !s1_valid && !s2_valid;
  assign ready         = (state == IDLE);

  // sums pipeline
  logic        p1_valid;
  logic [5:0]  p1_row;
  logic        p2_valid;
  logic [5:0]  p2_row;
  logic [12:0] p2_count [4];
  logic        p3_valid;
  logic [5:0]  p3_row;
  logic [12:0] p3_below [4];
  logic [12:0] p3_row_total;
  logic [12:0] total;
  logic        sum_read;

  logic [12:0] pair_low;
  logic [12:0] pair_high;

  assign sum_read  = (state == SUMS) && !row[6];
  assign pair_low  = p2_count[0] + p2_count[1];
  assign pair_high = p2_count[2] + p2_count[3];

  always_ff @(posedge clk) begin
    if (!reset_n || cancel) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else begin
      p1_valid <= sum_read;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
    p1_row <= row[5:0];
    p2_row <= p1_row;
    p3_row <= p2_row;
    for (int f = 0; f < 4; f++)
      p2_count[f] <= counts_read_data[16*f +: 13];
    p3_below[0]  <= 13'd0;
    p3_below[1]  <= p2_count[0];
    p3_below[2]  <= pair_low;
    p3_below[3]  <= pair_low + p2_count[2];
    p3_row_total <= pair_low + pair_high;
  end

  always_ff @(posedge clk) begin
    if (sums_start)
      total <= 13'd0;
    else if (p3_valid)
      total <= total + p3_row_total;
  end

  // bank ports
  always_comb begin
    counts_read_enable  = event_go || sum_read;
    counts_read_address = event_go ? {1'b0, event_value[7:2]} : row;

    counts_write_enable  = 1'b0;
    counts_write_address = {1'b0, s2_value[7:2]};
    counts_write_data    = {4{3'd0, s2_sum}};
    counts_write_mask    = 64'hffff << (16 * s2_value[1:0]);
    if (state == CLEAR) begin
      counts_write_enable  = 1'b1;
      counts_write_address = row;
      counts_write_data    = 64'd0;
      counts_write_mask    = {64{1'b1}};
    end else if (p3_valid) begin
      counts_write_enable  = 1'b1;
      counts_write_address = {1'b0, p3_row};
      for (int f = 0; f < 4; f++)
        counts_write_data[16*f +: 16] = {3'd0, total + p3_below[f]};
      counts_write_mask    = {64{1'b1}};
    end else if (s2_valid) begin
      counts_write_enable  = 1'b1;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!reset_n || cancel) begin
      state     <= IDLE;
      sums_done <= 1'b0;
    end else begin
      sums_done <= p3_valid && (p3_row == 6'd63);
      case (state)
        IDLE: begin
          row <= 7'd0;
          if (clear_start)
            state <= CLEAR;
          else if (sums_start)
            state <= SUMS;
        end
        CLEAR: begin
          row <= row + 7'd1;
          if (row == 7'd63)
            state <= IDLE;
        end
        SUMS: begin
          if (!row[6])
            row <= row + 7'd1;
          else if (!p1_valid && !p2_valid && !p3_valid)
            state <= IDLE;
        end
        default: ;
      endcase
    end
  end

endmodule
