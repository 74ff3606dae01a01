// Behavioral lane for the input_path testbench: credits, status and block truths
package input_path_tb_pkg;

  localparam int MAX_LANES = 8;
  localparam int ENDS = 0;
  localparam int FAILS = 1;
  localparam int RUNS = 2;

  typedef struct {
    int kind;
    int amount;
    int packet;
    longint start;
  } truth_t;

  truth_t truths [logic [78:0]];
  int     lane_packet [MAX_LANES];
  longint lane_start [MAX_LANES];
  int     violations;

endpackage

module input_path_lane_stub
  import input_path_tb_pkg::*;
#(
  parameter int LANE = 0,
  parameter int STATUS_LATENCY = 2,
  parameter int TAKE_PERCENT = 40
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_start,
  input  logic [5:0]  in_start_bit,
  input  logic        in_last,
  input  logic [3:0]  in_bytes,
  input  logic        in_cancel,
  output logic        in_credit,
  output logic        status_ready,
  output logic        status_listening,
  output logic        status_starved,
  output logic        status_end,
  output logic        status_error,
  output logic [19:0] status_block_bits
);

  typedef enum {IDLE, RUNNING, ENDED, FAILED} state_t;

  typedef struct {
    logic [63:0] data;
    int          bytes;
    logic        last;
    logic        keep;
  } word_t;

  word_t        buffer [$];
  state_t       state;
  int           start_bit;
  int           available;
  int           target;
  logic         known;
  logic         seen_last;
  logic         first_word;
  logic [255:0] collected;
  int           collected_bits;
  logic [19:0]  block_bits;

  // status as seen inside the lane, delayed towards the port
  logic [STATUS_LATENCY:0] ready_line;
  logic [STATUS_LATENCY:0] listening_line;
  logic [STATUS_LATENCY:0] starved_line;
  logic [STATUS_LATENCY:0] end_line;
  logic [STATUS_LATENCY:0] error_line;

  function automatic void fail(string message);
    $display("ERROR lane %0d: %s (time %0t)", LANE, message, $time);
    violations++;
  endfunction

  function automatic void take_bits(logic [63:0] data, int bytes);
    int fresh;
    logic [255:0] aligned;
    if (first_word) begin
      fresh = 8 * bytes - start_bit;
      aligned = {data, 192'd0} << start_bit;
      collected = aligned;
      collected_bits = 64 - start_bit;
      first_word = 1'b0;
    end else begin
      fresh = 8 * bytes;
      if (collected_bits < 192) begin
        aligned = {data, 192'd0} >> collected_bits;
        collected = collected | aligned;
      end
      collected_bits += 64;
    end
    available += fresh;
    if (!known && collected_bits >= 121) begin
      logic [78:0] key;
      key = {6'(start_bit), collected[255 - 48 -: 73]};
      if (!truths.exists(key)) begin
        fail("candidate without a truth");
        target = 1 << 30;
      end else begin
        truth_t truth;
        truth = truths[key];
        target = (truth.kind == RUNS) ? (1 << 30) : truth.amount;
        lane_packet[LANE] = truth.packet;
        lane_start[LANE] = truth.start;
        block_bits = 20'(truth.amount);
        if (truth.kind == FAILS) begin
          target = -truth.amount;
        end
      end
      known = 1'b1;
    end
  endfunction

  always @(posedge clk) begin
    in_credit <= 1'b0;
    if (!reset_n) begin
      buffer.delete();
      state = IDLE;
      known = 1'b0;
    end else begin
      // link
      if (in_cancel) begin
        if (in_valid) begin
          fail("word and cancel in one cycle");
        end
        state = IDLE;
        foreach (buffer[index]) begin
          buffer[index].keep = 1'b0;
        end
      end
      if (in_valid) begin
        word_t word;
        if (in_start) begin
          if (state == RUNNING || state == FAILED) begin
            fail("start while a block is active");
          end
          if (buffer.size() != 0) begin
            fail("start with words still buffered");
          end
          state = RUNNING;
          start_bit = int'(in_start_bit);
          available = 0;
          target = 1 << 30;
          known = 1'b0;
          seen_last = 1'b0;
          first_word = 1'b1;
          collected_bits = 0;
        end else if (state == RUNNING && seen_last) begin
          fail("word after the last word of the packet");
        end
        word.data = in_data;
        word.bytes = int'(in_bytes);
        word.last = in_last;
        word.keep = (state == RUNNING);
        if (state == RUNNING && in_last) begin
          seen_last = 1'b1;
        end
        buffer.push_back(word);
        if (buffer.size() > 64) begin
          fail("input buffer overflow");
        end
      end

      // consume one word now and then, drop the others at once
      if (buffer.size() != 0 && state != FAILED
          && (!buffer[0].keep || state != RUNNING || $urandom_range(99) < TAKE_PERCENT)) begin
        word_t word;
        word = buffer.pop_front();
        in_credit <= 1'b1;
        if (word.keep && state == RUNNING) begin
          take_bits(word.data, word.bytes);
          if (known && target < 0 && available >= -target) begin
            state = FAILED;
          end else if (known && target >= 0 && available >= target) begin
            state = ENDED;
          end else if (word.last) begin
            state = FAILED;
          end
        end
      end else if (state == FAILED && buffer.size() != 0 && !buffer[0].keep) begin
        void'(buffer.pop_front());
        in_credit <= 1'b1;
      end
    end
  end

  // status pipeline
  always @(posedge clk) begin
    if (!reset_n) begin
      ready_line     <= '0;
      listening_line <= '0;
      starved_line   <= '0;
      end_line       <= '0;
      error_line     <= '0;
    end else begin
      ready_line     <= {ready_line[STATUS_LATENCY-1:0], (state == IDLE || state == ENDED)};
      listening_line <= {listening_line[STATUS_LATENCY-1:0], (state == RUNNING)};
      starved_line   <= {starved_line[STATUS_LATENCY-1:0], (state == RUNNING && buffer.size() == 0)};
      end_line       <= {end_line[STATUS_LATENCY-1:0], (state == ENDED)};
      error_line     <= {error_line[STATUS_LATENCY-1:0], (state == FAILED)};
    end
  end

  assign status_ready = ready_line[STATUS_LATENCY-1];
  assign status_listening = listening_line[STATUS_LATENCY-1];
  assign status_starved = starved_line[STATUS_LATENCY-1];
  assign status_end = end_line[STATUS_LATENCY-1];
  assign status_error = error_line[STATUS_LATENCY-1];
  assign status_block_bits = block_bits;

endmodule
