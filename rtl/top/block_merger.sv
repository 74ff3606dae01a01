// Block merger: takes merge records in order, grants each kept block's lane and
// queues its words for the packer, returning one credit per word the packer takes.
//
// A grant gives the lane eight credits, which the eight-entry receive queue covers,
// so the queue can take every word the spine delivers. The next grant waits until
// the last word has left the queue and its credit has gone out, because grants and
// credits share the spine stages and a lane must never see an old credit while
// granted. End records are handed to the packer, which closes the stream.
module block_merger #(
  parameter int NUM_LANES = 8
) (
  input  logic                 clk,
  input  logic                 reset_n,

  // Merge records
  input  logic                 merge_valid,
  output logic                 merge_ready,
  input  logic                 merge_kind,
  input  logic [2:0]           merge_lane,
  input  logic                 merge_stream_ok,
  input  logic [31:0]          merge_stream_crc,

  // Spine
  output logic [NUM_LANES-1:0] grant,
  output logic [NUM_LANES-1:0] credit,
  input  logic                 word_valid,
  input  logic [63:0]          word_data,
  input  logic [3:0]           word_bytes,
  input  logic                 word_last,
  input  logic [31:0]          word_crc,
  input  logic                 word_crc_ok,

  // Packer
  output logic                 queue_valid,
  input  logic                 queue_ready,
  output logic [63:0]          queue_data,
  output logic [3:0]           queue_bytes,
  output logic                 queue_last,
  output logic [31:0]          queue_crc,
  output logic                 queue_crc_ok,
  output logic                 flush_valid,
  input  logic                 flush_ready,
  output logic                 flush_stream_ok,
  output logic [31:0]          flush_stream_crc,

  output logic                 busy
);

  localparam int DEPTH        = 8;
  localparam int PAYLOAD_BITS = 64 + 4 + 1 + 32 + 1;

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    FLUSH
  } state_t;

  state_t                  state;
  logic [2:0]              lane;
  logic [2:0]              write_pointer;
  logic [2:0]              read_pointer;
  logic [3:0]              count;
  logic [PAYLOAD_BITS-1:0] entry [DEPTH];
  logic                    take_record;
  logic                    pop;

  assign merge_ready = state == IDLE;
  assign take_record = merge_valid && merge_ready;
  assign pop         = queue_valid && queue_ready;

  // Record sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      grant <= '0;
    end else begin
      grant <= '0;
      case (state)
        IDLE: begin
          if (take_record && !merge_kind) begin
            state             <= RECEIVE;
            grant[merge_lane] <= 1'b1;
          end else if (take_record) begin
            state <= FLUSH;
          end
        end
        RECEIVE: begin
          if (pop && queue_last)
            state <= IDLE;
        end
        FLUSH: begin
          if (flush_ready)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_record) begin
      lane             <= merge_lane;
      flush_stream_ok  <= merge_stream_ok;
      flush_stream_crc <= merge_stream_crc;
    end
  end

  assign flush_valid = state == FLUSH;

  // One credit per word taken by the packer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= '0;
    end else begin
      credit <= '0;
      if (pop)
        credit[lane] <= 1'b1;
    end
  end

  // Receive queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (word_valid)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      count <= count + {3'd0, word_valid} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid)
      entry[write_pointer] <= {word_data, word_bytes, word_last, word_crc, word_crc_ok};
  end

  assign queue_valid = count != 4'd0;
  assign {queue_data, queue_bytes, queue_last, queue_crc, queue_crc_ok} = entry[read_pointer];

  assign busy = state != IDLE || count != 4'd0;


endmodule
