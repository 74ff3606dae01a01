// Block header parser: CRC, origPtr, symbol map, selectors and code lengths.
// Each state takes one field from the top of the bit window and consumes its bits in
// the same cycle. Selectors are undone from their move-to-front coding as they arrive
// and kept in flops for the decoder. A code length is decoded whole in one cycle when
// its delta string has at most three steps, and otherwise takes three steps a cycle.
module block_header (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        cancel,
  input  logic        start,
  input  logic        stop,

  // bit window
  input  logic [63:0] window,
  input  logic [6:0]  window_bits,
  output logic        consume,
  output logic [6:0]  consume_count,

  // header fields
  output logic        header_valid,
  output logic [23:0] orig_ptr,
  output logic [31:0] stored_crc,
  output logic [255:0] symbol_map,
  output logic [8:0]  alpha_size,
  output logic [2:0]  group_count,
  output logic [7:0]  selector_count,

  // selectors
  input  logic [6:0]  selector_index,
  output logic [2:0]  selector_value,

  // code lengths
  output logic        length_valid,
  output logic [4:0]  length_value,
  output logic        length_last,
  input  logic        length_ready,

  output logic        waiting,
  output logic        done,
  output logic        error,
  output logic [3:0]  error_code
);

  typedef enum logic [3:0] {
    IDLE,
    MAGIC,
    CRC,
    ORIGIN,
    MAP,
    SUBMAP,
    GROUPS,
    SELECTORS,
    LENGTH_START,
    LENGTHS,
    DONE,
    FAILED
  } state_t;

  state_t      state;
  logic [15:0] groups_left;
  logic [8:0]  used_count;
  logic [2:0]  mtf_order [6];
  logic [2:0]  selectors [128];
  logic [6:0]  selector_fill;
  logic [2:0]  table_index;
  logic [8:0]  symbol_index;
  logic [4:0]  current_length;
  logic        map_end;
  logic        fits;

  assign alpha_size     = used_count + 9'd2;
  assign selector_value = selectors[selector_index];
  assign waiting        = state inside {MAGIC, CRC, ORIGIN, MAP, SUBMAP, GROUPS, SELECTORS,
                                        LENGTH_START, LENGTHS} && !fits;
  assign done           = state == DONE;
  assign error          = state == FAILED;

  // submap choice
  logic [3:0]  group;
  logic [15:0] groups_after;

  always_comb begin
    group = 4'd0;
    for (int i = 15; i >= 0; i--)
      if (groups_left[i])
        group = 4'(i);
  end

  assign groups_after = groups_left & ~(16'd1 << group);

  logic [4:0] submap_count;

  always_comb begin
    submap_count = 5'd0;
    for (int i = 0; i < 16; i++)
      submap_count = submap_count + 5'(window[63 - i]);
  end

  // selector unary code
  logic [2:0] ones;

  always_comb begin
    ones = 3'd6;
    for (int i = 5; i >= 0; i--)
      if (!window[63 - i])
        ones = 3'(i);
  end

  // code length steps
  // Step k looks at bit 2k (0 ends the symbol) and bit 2k+1 (0 adds one, 1 takes one).
  logic [5:0] step_length [4];
  logic [3:0] step_bad;
  logic [1:0] step_end;
  logic       step_ends;

  always_comb begin
    step_length[0] = {1'b0, current_length};
    for (int k = 1; k < 4; k++)
      step_length[k] = window[63 - 2 * (k - 1) - 1] ? step_length[k - 1] - 6'd1
                                                     : step_length[k - 1] + 6'd1;
    for (int k = 0; k < 4; k++)
      step_bad[k] = step_length[k] == 6'd0 || step_length[k] > 6'd17;

    step_ends = 1'b0;
    step_end  = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (!window[63 - 2 * k]) begin
        step_ends = 1'b1;
        step_end  = 2'(k);
      end
    end
  end

  logic length_error;

  always_comb begin
    length_error = 1'b0;
    for (int k = 0; k < 4; k++)
      if (step_bad[k] && (k < 3 || step_ends) && (!step_ends || k <= int'(step_end)))
        length_error = 1'b1;
  end

  assign length_value = step_length[step_end][4:0];
  assign length_last  = symbol_index == alpha_size - 9'd1;
  assign length_valid = state == LENGTHS && fits && !stop && step_ends && !length_error;

  // field checks
  logic [3:0] field_error;

  always_comb begin
    field_error = 4'd0;
    case (state)
      ORIGIN:
        if (window[63] || window[62:51] != 12'd0)
          field_error = 4'd1;
      MAP:
        if (window[63:48] == 16'd0)
          field_error = 4'd2;
      SUBMAP:
        if (groups_after == 16'd0 && used_count == 9'd0 && submap_count == 5'd0)
          field_error = 4'd2;
      GROUPS:
        if (window[63:61] < 3'd2 || window[63:61] > 3'd6)
          field_error = 4'd2;
        else if (window[60:46] == 15'd0 || window[60:46] > 15'd128)
          field_error = 4'd3;
      SELECTORS:
        if (ones >= group_count)
          field_error = 4'd3;
      LENGTHS:
        if (length_error)
          field_error = 4'd4;
      default:
        field_error = 4'd0;
    endcase
  end

  // consume amount
  logic step;

  always_comb begin
    case (state)
      MAGIC:        consume_count = 7'd48;
      CRC:          consume_count = 7'd32;
      ORIGIN:       consume_count = 7'd25;
      MAP:          consume_count = 7'd16;
      SUBMAP:       consume_count = 7'd16;
      GROUPS:       consume_count = 7'd18;
      SELECTORS:    consume_count = 7'(ones) + 7'd1;
      LENGTH_START: consume_count = 7'd5;
      LENGTHS:      consume_count = step_ends ? {4'd0, step_end, 1'b1} : 7'd6;
      default:      consume_count = 7'd0;
    endcase
  end

  // A field is taken once all its bits are held, and the bits past them read zero
  assign fits    = consume_count <= window_bits;
  assign step    = fits && !stop && state inside {MAGIC, CRC, ORIGIN, MAP, SUBMAP, GROUPS,
                   SELECTORS, LENGTH_START, LENGTHS} && (state != LENGTHS || length_ready);
  assign consume = step;

  // state machine
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= IDLE;
      header_valid <= 1'b0;
      map_end      <= 1'b0;
      error_code   <= 4'd0;
    end else if (cancel) begin
      state        <= IDLE;
      header_valid <= 1'b0;
      map_end      <= 1'b0;
      error_code   <= 4'd0;
    end else if (start) begin
      state        <= MAGIC;
      header_valid <= 1'b0;
      map_end      <= 1'b0;
      error_code   <= 4'd0;
    end else begin
      header_valid <= map_end;
      map_end      <= 1'b0;
      if (step && field_error != 4'd0) begin
        state      <= FAILED;
        error_code <= field_error;
      end else if (step) begin
        case (state)
          MAGIC:  state <= CRC;
          CRC:    state <= ORIGIN;
          ORIGIN: state <= MAP;
          MAP:    state <= SUBMAP;
          SUBMAP:
            if (groups_after == 16'd0) begin
              state   <= GROUPS;
              map_end <= 1'b1;
            end
          GROUPS: state <= SELECTORS;
          SELECTORS:
            if (selector_fill == 7'(selector_count - 8'd1))
              state <= LENGTH_START;
          LENGTH_START: state <= LENGTHS;
          LENGTHS:
            if (step_ends && length_last)
              state <= table_index == group_count - 3'd1 ? DONE : LENGTH_START;
          default: state <= state;
        endcase
      end
    end
  end

  // field registers
  always_ff @(posedge clk) begin
    if (start) begin
      used_count <= '0;
      symbol_map <= '0;
    end else if (step) begin
      case (state)
        CRC:
          stored_crc <= window[63:32];
        ORIGIN:
          orig_ptr <= window[62:39];
        MAP:
          for (int i = 0; i < 16; i++)
            groups_left[i] <= window[63 - i];
        SUBMAP: begin
          groups_left <= groups_after;
          used_count  <= used_count + 9'(submap_count);
          for (int i = 0; i < 16; i++)
            symbol_map[{group, 4'(i)}] <= window[63 - i];
        end
        GROUPS: begin
          group_count    <= window[63:61];
          selector_count <= window[53:46];
          selector_fill  <= '0;
          for (int i = 0; i < 6; i++)
            mtf_order[i] <= 3'(i);
        end
        SELECTORS: begin
          selectors[selector_fill] <= mtf_order[ones];
          selector_fill            <= selector_fill + 7'd1;
          mtf_order[0]             <= mtf_order[ones];
          for (int i = 1; i < 6; i++)
            if (3'(i) <= ones)
              mtf_order[i] <= mtf_order[i - 1];
          table_index <= '0;
        end
        LENGTH_START: begin
          current_length <= window[63:59];
          symbol_index   <= '0;
        end
        LENGTHS:
          if (step_ends) begin
            current_length <= length_value;
            symbol_index   <= symbol_index + 9'd1;
            if (length_last)
              table_index <= table_index + 3'd1;
          end else begin
            current_length <= step_length[3][4:0];
          end
        default: ;
      endcase
    end
  end

endmodule
