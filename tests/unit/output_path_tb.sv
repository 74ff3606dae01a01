// Output path testbench: lane stubs, a merge record driver and an m_axis checker
`timescale 1ns / 1ps
module output_path_tb;

  localparam int NUM_LANES    = 8;
  localparam int FAST_STREAM  = 7;
  localparam int RESET_AFTER  = 300;

  // Clock and core reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic early_reset_n;
  logic reset_n;

  always #0.5 clk = !clk;

  reset_sync u_reset (
    .clk           (clk),
    .reset_in_n    (rst_n),
    .early_reset_n (early_reset_n),
    .reset_n       (reset_n)
  );

  // Device under test
  logic                       merge_valid;
  logic                       merge_ready;
  logic                       merge_kind;
  logic [2:0]                 merge_lane;
  logic                       merge_stream_ok;
  logic [31:0]                merge_stream_crc;
  logic [NUM_LANES-1:0]       lane_out_grant;
  logic [NUM_LANES-1:0]       lane_out_credit;
  logic [NUM_LANES-1:0]       lane_out_valid;
  logic [NUM_LANES-1:0][63:0] lane_out_data;
  logic [NUM_LANES-1:0][3:0]  lane_out_bytes;
  logic [NUM_LANES-1:0]       lane_out_last;
  logic [NUM_LANES-1:0][31:0] lane_out_crc;
  logic [NUM_LANES-1:0]       lane_out_crc_ok;
  logic [63:0]                m_axis_tdata;
  logic [7:0]                 m_axis_tkeep;
  logic                       m_axis_tlast;
  logic                       m_axis_tvalid;
  logic                       m_axis_tready;
  logic                       event_stream_ok;
  logic                       event_stream_failed;
  logic                       event_block_ok;
  logic                       event_block_crc_error;
  logic                       event_stream_crc_error;
  logic [3:0]                 event_bytes;
  logic                       busy;

  output_path #(
    .NUM_LANES (NUM_LANES)
  ) dut (
    .clk                    (clk),
    .reset_n                (reset_n),
    .early_reset_n          (early_reset_n),
    .test_enable            (1'b0),
    .merge_valid            (merge_valid),
    .merge_ready            (merge_ready),
    .merge_kind             (merge_kind),
    .merge_lane             (merge_lane),
    .merge_stream_ok        (merge_stream_ok),
    .merge_stream_crc       (merge_stream_crc),
    .lane_out_grant         (lane_out_grant),
    .lane_out_credit        (lane_out_credit),
    .lane_out_valid         (lane_out_valid),
    .lane_out_data          (lane_out_data),
    .lane_out_bytes         (lane_out_bytes),
    .lane_out_last          (lane_out_last),
    .lane_out_crc           (lane_out_crc),
    .lane_out_crc_ok        (lane_out_crc_ok),
    .m_axis_tdata           (m_axis_tdata),
    .m_axis_tkeep           (m_axis_tkeep),
    .m_axis_tlast           (m_axis_tlast),
    .m_axis_tvalid          (m_axis_tvalid),
    .m_axis_tready          (m_axis_tready),
    .event_stream_ok        (event_stream_ok),
    .event_stream_failed    (event_stream_failed),
    .event_block_ok         (event_block_ok),
    .event_block_crc_error  (event_block_crc_error),
    .event_stream_crc_error (event_stream_crc_error),
    .event_bytes            (event_bytes),
    .busy                   (busy)
  );

  // Vectors
  logic [87:0]  records [0:4095];
  logic [103:0] words [0:65535];
  logic [83:0]  beats [0:65535];
  logic [11:0]  events [0:4095];
  logic [31:0]  sizes [0:5];
  int           record_count;
  int           beat_count;
  int           event_count;
  int           total_bytes;
  int           interrupted;
  int           resume_record;
  int           resume_beat;
  int           resume_event;
  int           interrupted_first_beat;
  int           break_beat;
  int           failures;

  function automatic int record_stream(int index);
    return int'(records[index][87:80]);
  endfunction

  function automatic int beat_stream(int index);
    return int'(beats[index][83:76]);
  endfunction

  function automatic int event_stream(int index);
    return int'(events[index][11:4]);
  endfunction

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory))
      directory = ".";
    if (!$value$plusargs("break_beat=%d", break_beat))
      break_beat = -1;
    $readmemh({directory, "/sizes.hex"}, sizes);
    $readmemh({directory, "/records.hex"}, records);
    $readmemh({directory, "/words.hex"}, words);
    $readmemh({directory, "/beats.hex"}, beats);
    $readmemh({directory, "/events.hex"}, events);
    record_count = int'(sizes[0]);
    beat_count   = int'(sizes[2]);
    event_count  = int'(sizes[3]);
    total_bytes  = int'(sizes[4]);
    interrupted  = int'(sizes[5]);
    resume_record = 0;
    while (record_stream(resume_record) <= interrupted)
      resume_record++;
    interrupted_first_beat = 0;
    while (beat_stream(interrupted_first_beat) < interrupted)
      interrupted_first_beat++;
    resume_beat = interrupted_first_beat;
    while (beat_stream(resume_beat) <= interrupted)
      resume_beat++;
    resume_event = 0;
    while (event_stream(resume_event) <= interrupted)
      resume_event++;
    if (break_beat >= 0)
      beats[break_beat][0] = !beats[break_beat][0];
  end

  // Test phase
  logic reset_done;
  logic in_reset_test;
  logic fast;
  int   cycle;

  // Lane stubs, with the lane's own port registers and its own reset copy
  logic lane_reset_n;

  always_ff @(posedge clk) begin
    lane_reset_n <= reset_n;
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_stub
    logic        grant_in;
    logic        credit_in;
    logic        active;
    int          credits;
    int          search;
    int          next_word;
    int          words_left;
    logic        granted_once;

    always_ff @(posedge clk) begin
      grant_in  <= lane_out_grant[lane];
      credit_in <= lane_out_credit[lane];
    end

    always @(posedge clk) begin
      logic send;
      logic [103:0] word;
      if (!lane_reset_n) begin
        active          = 1'b0;
        credits         = 8;
        search          = reset_done ? resume_record : 0;
        words_left      = 0;
        granted_once    = 1'b0;
        lane_out_valid[lane] <= 1'b0;
      end else begin
        if (grant_in) begin
          if (active || credits != 8) begin
            $display("FAIL lane %0d granted with %0d credits outstanding", lane, 8 - credits);
            failures++;
          end
          while (search < record_count &&
                 !(records[search][79:76] == 4'd0 && records[search][75:72] == 4'(lane)))
            search++;
          active     = 1'b1;
          credits    = 8;
          next_word  = int'(records[search][35:16]);
          words_left = int'(records[search][15:0]);
          search++;
        end
        if (credit_in) begin
          credits++;
          if (credits > 8) begin
            $display("FAIL lane %0d got a credit beyond eight", lane);
            failures++;
          end
        end
        send = active && credits > 0 && words_left > 0 && (fast || $urandom_range(99) < 70);
        lane_out_valid[lane] <= send;
        if (send) begin
          word = words[next_word];
          lane_out_data[lane]   <= word[63:0];
          lane_out_bytes[lane]  <= word[67:64];
          lane_out_last[lane]   <= word[68];
          lane_out_crc[lane]    <= word[100:69];
          lane_out_crc_ok[lane] <= word[101];
          credits--;
          next_word++;
          words_left--;
          if (words_left == 0)
            active = 1'b0;
        end else begin
          // Junk on an idle lane checks the AND-OR gating
          lane_out_data[lane]   <= {$urandom, $urandom};
          lane_out_bytes[lane]  <= 4'($urandom);
          lane_out_last[lane]   <= 1'($urandom);
          lane_out_crc[lane]    <= $urandom;
          lane_out_crc_ok[lane] <= 1'($urandom);
        end
      end
    end
  end

  // Merge record driver
  int record_index;
  int record_delay;
  int fast_start;
  int fast_cycles;

  always @(posedge clk) begin
    if (!reset_n) begin
      merge_valid  <= 1'b0;
      record_index = reset_done ? resume_record : 0;
      record_delay = 4;
    end else begin
      if (merge_valid && merge_ready) begin
        if (record_stream(record_index) == FAST_STREAM) begin
          if (fast_start == 0)
            fast_start = cycle;
          if (records[record_index][76])
            fast_cycles = cycle - fast_start;
        end
        record_index++;
        record_delay = $urandom_range(3) == 0 ? $urandom_range(40) : 0;
        merge_valid <= 1'b0;
      end
      if (record_delay > 0)
        record_delay--;
      else if (record_index < record_count && !(merge_valid && merge_ready)) begin
        merge_valid      <= 1'b1;
        merge_kind       <= records[record_index][76];
        merge_lane       <= records[record_index][74:72];
        merge_stream_ok  <= records[record_index][68];
        merge_stream_crc <= records[record_index][67:36];
      end
    end
  end

  assign fast = record_index < record_count && record_stream(record_index) == FAST_STREAM;

  // m_axis ready with random stalls
  logic hold_ready = 1'b0;

  always @(posedge clk) begin
    m_axis_tready <= !hold_ready && (fast || $urandom_range(99) < 75);
  end

  // Output and event checks
  int   beat_index;
  int   event_index;
  int   bytes_seen;
  int   edge_number;

  always @(posedge clk) begin
    cycle++;
    if (m_axis_tvalid && m_axis_tready) begin
      if (beat_index >= beat_count) begin
        $display("FAIL extra beat %h", m_axis_tdata);
        failures++;
      end else if (m_axis_tdata != beats[beat_index][63:0] ||
                   m_axis_tkeep != beats[beat_index][71:64] ||
                   m_axis_tlast != beats[beat_index][72]) begin
        $display("FAIL beat %0d of stream %0d: got %h keep %h last %b, expected %h keep %h last %b",
                 beat_index, beat_stream(beat_index), m_axis_tdata, m_axis_tkeep, m_axis_tlast,
                 beats[beat_index][63:0], beats[beat_index][71:64], beats[beat_index][72]);
        failures++;
      end
      beat_index++;
    end

    begin
      int code;
      code = 0;
      if (event_block_ok)
        code = 1;
      if (event_block_crc_error)
        code = code == 0 ? 2 : -1;
      if (event_stream_ok)
        code = code == 0 ? 3 : -1;
      if (event_stream_failed)
        code = code == 0 ? (event_stream_crc_error ? 5 : 4) : -1;
      else if (event_stream_crc_error)
        code = -1;
      if (code != 0 && !in_reset_test) begin
        if (event_index >= event_count || code != int'(events[event_index][3:0])) begin
          $display("FAIL event %0d: got code %0d, expected %0d", event_index, code,
                   event_index < event_count ? int'(events[event_index][3:0]) : 0);
          failures++;
        end
        event_index++;
      end
    end
    // Bytes of the interrupted stream are not counted
    if (event_index >= event_count || event_stream(event_index) != interrupted)
      bytes_seen += int'(event_bytes);
  end

  // Core reset in the middle of the interrupted stream's output
  initial begin
    failures      = 0;
    reset_done    = 1'b0;
    in_reset_test = 1'b0;
    beat_index    = 0;
    event_index   = 0;
    bytes_seen    = 0;
    cycle         = 0;
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;

    // Stall m_axis first so that the skid buffer is full at the reset
    wait (beat_index >= interrupted_first_beat + RESET_AFTER);
    hold_ready = 1'b1;
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    in_reset_test = 1'b1;
    edge_number = 0;
    repeat (16) begin
      @(posedge clk);
      #0.1;
      if (edge_number == 0 && !m_axis_tvalid) begin
        $display("FAIL m_axis_tvalid low after reset edge 0");
        failures++;
      end
      if (edge_number >= 1 && m_axis_tvalid) begin
        $display("FAIL m_axis_tvalid high after reset edge %0d", edge_number);
        failures++;
      end
      edge_number++;
    end
    hold_ready = 1'b0;
    $display("core reset after beat %0d, inside stream %0d", beat_index, interrupted);
    reset_done  = 1'b1;
    rst_n       = 1'b1;
    // Edge R is the first edge that samples rst_n high
    for (int edge_after = 0; edge_after <= 2; edge_after++) begin
      @(posedge clk);
      #0.1;
      if (edge_after < 2 && m_axis_tvalid) begin
        $display("FAIL m_axis_tvalid high at reset release edge R+%0d", edge_after);
        failures++;
      end
    end
    if (busy) begin
      $display("FAIL busy after reset");
      failures++;
    end
    beat_index    = resume_beat;
    event_index   = resume_event;
    in_reset_test = 1'b0;

    wait (beat_index >= beat_count && event_index >= event_count);
    repeat (200) @(posedge clk);
    if (busy) begin
      $display("FAIL busy at the end");
      failures++;
    end
    if (bytes_seen != total_bytes) begin
      $display("FAIL event bytes %0d, expected %0d", bytes_seen, total_bytes);
      failures++;
    end
    $display("fast stream: %0d cycles for three 4,500-byte blocks", fast_cycles);
    $display("%0d beats, %0d events, %0d bytes checked", beat_count, event_count, bytes_seen);
    if (failures != 0)
      $fatal(1, "output path: %0d failures", failures);
    $display("output_path_tb: 1 passed, 0 failed");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "output path: timeout at beat %0d, event %0d", beat_index, event_index);
  end

endmodule
