// input_path testbench: streams in, stub lanes, merge records and events checked
module input_path_tb
  import input_path_tb_pkg::*;
#(
  parameter int NUM_LANES = 8,
  parameter int SEED = 1
);

  logic clk = 1'b0;
  logic reset_n;
  logic early_reset_n;

  always #1 clk = ~clk;

  // ports
  logic [63:0]                s_axis_tdata;
  logic [7:0]                 s_axis_tkeep;
  logic                       s_axis_tlast;
  logic                       s_axis_tvalid;
  logic                       s_axis_tready;
  logic [NUM_LANES-1:0]       lane_in_valid;
  logic [NUM_LANES-1:0][63:0] lane_in_data;
  logic [NUM_LANES-1:0]       lane_in_start;
  logic [NUM_LANES-1:0][5:0]  lane_in_start_bit;
  logic [NUM_LANES-1:0]       lane_in_last;
  logic [NUM_LANES-1:0][3:0]  lane_in_bytes;
  logic [NUM_LANES-1:0]       lane_in_cancel;
  logic [NUM_LANES-1:0]       lane_in_credit;
  logic [NUM_LANES-1:0]       lane_status_ready;
  logic [NUM_LANES-1:0]       lane_status_listening;
  logic [NUM_LANES-1:0]       lane_status_starved;
  logic [NUM_LANES-1:0]       lane_status_end;
  logic [NUM_LANES-1:0]       lane_status_error;
  logic [NUM_LANES-1:0][19:0] lane_status_block_bits;
  logic                       merge_valid;
  logic                       merge_ready;
  logic                       merge_kind;
  logic [2:0]                 merge_lane;
  logic                       merge_stream_ok;
  logic [31:0]                merge_stream_crc;
  logic                       event_candidate_discarded;
  logic                       event_format_error;
  logic                       event_decode_error;
  logic                       busy;

  input_path #(
    .NUM_LANES (NUM_LANES)
  ) dut (
    .clk                       (clk),
    .reset_n                   (reset_n),
    .early_reset_n             (early_reset_n),
    .test_enable               (1'b0),
    .s_axis_tdata              (s_axis_tdata),
    .s_axis_tkeep              (s_axis_tkeep),
    .s_axis_tlast              (s_axis_tlast),
    .s_axis_tvalid             (s_axis_tvalid),
    .s_axis_tready             (s_axis_tready),
    .lane_in_valid             (lane_in_valid),
    .lane_in_data              (lane_in_data),
    .lane_in_start             (lane_in_start),
    .lane_in_start_bit         (lane_in_start_bit),
    .lane_in_last              (lane_in_last),
    .lane_in_bytes             (lane_in_bytes),
    .lane_in_cancel            (lane_in_cancel),
    .lane_in_credit            (lane_in_credit),
    .lane_status_ready         (lane_status_ready),
    .lane_status_listening     (lane_status_listening),
    .lane_status_starved       (lane_status_starved),
    .lane_status_end           (lane_status_end),
    .lane_status_error         (lane_status_error),
    .lane_status_block_bits    (lane_status_block_bits),
    .merge_valid               (merge_valid),
    .merge_ready               (merge_ready),
    .merge_kind                (merge_kind),
    .merge_lane                (merge_lane),
    .merge_stream_ok           (merge_stream_ok),
    .merge_stream_crc          (merge_stream_crc),
    .event_candidate_discarded (event_candidate_discarded),
    .event_format_error        (event_format_error),
    .event_decode_error        (event_decode_error),
    .busy                      (busy)
  );

  // lanes with different status latencies and speeds
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_stub
    input_path_lane_stub #(
      .LANE           (lane),
      .STATUS_LATENCY (1 + lane % 4),
      .TAKE_PERCENT   (15 + 10 * (lane % 5))
    ) u_stub (
      .clk               (clk),
      .reset_n           (reset_n),
      .in_valid          (lane_in_valid[lane]),
      .in_data           (lane_in_data[lane]),
      .in_start          (lane_in_start[lane]),
      .in_start_bit      (lane_in_start_bit[lane]),
      .in_last           (lane_in_last[lane]),
      .in_bytes          (lane_in_bytes[lane]),
      .in_cancel         (lane_in_cancel[lane]),
      .in_credit         (lane_in_credit[lane]),
      .status_ready      (lane_status_ready[lane]),
      .status_listening  (lane_status_listening[lane]),
      .status_starved    (lane_status_starved[lane]),
      .status_end        (lane_status_end[lane]),
      .status_error      (lane_status_error[lane]),
      .status_block_bits (lane_status_block_bits[lane])
    );
  end

  // vectors
  logic [79:0] beats [$];
  logic [79:0] records [$];
  int          expected_counts [3];
  string       folder;

  task automatic load_vectors();
    int     handle;
    int     fields;
    logic   last;
    logic [7:0]  keep;
    logic [63:0] data;
    logic [5:0]  offset;
    logic [72:0] key;
    int          kind;
    int          amount;
    int          packet;
    longint      start;
    logic [31:0] crc;
    truth_t      truth;

    handle = $fopen({folder, "/input_path_beats.hex"}, "r");
    while ($fscanf(handle, "%h %h %h", last, keep, data) == 3) begin
      beats.push_back({7'd0, last, keep, data});
    end
    $fclose(handle);

    handle = $fopen({folder, "/input_path_truths.hex"}, "r");
    while ($fscanf(handle, "%h %h %h %h %h %h", offset, key, kind, amount, packet, start) == 6) begin
      truth.kind = kind;
      truth.amount = amount;
      truth.packet = packet;
      truth.start = start;
      truths[{offset, key}] = truth;
    end
    $fclose(handle);

    handle = $fopen({folder, "/input_path_records.hex"}, "r");
    while ($fscanf(handle, "%h %h %h %h", kind, packet, start, crc) == 4) begin
      records.push_back({3'(kind), 13'(packet), 32'(start), crc});
    end
    $fclose(handle);

    handle = $fopen({folder, "/input_path_counts.hex"}, "r");
    for (int index = 0; index < 3; index++) begin
      fields = $fscanf(handle, "%h", expected_counts[index]);
    end
    $fclose(handle);
  endtask

  // stream driver
  int beat_index;

  always @(posedge clk) begin
    if (!reset_n) begin
      beat_index = 0;
      s_axis_tvalid <= 1'b0;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        beat_index++;
      end
      if (beat_index < beats.size() && $urandom_range(99) < 85) begin
        s_axis_tvalid <= 1'b1;
        {s_axis_tlast, s_axis_tkeep, s_axis_tdata} <= beats[beat_index][72:0];
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // merge records
  int   record_index;
  int   packet_index;
  int   mismatches;
  logic record_pending;

  always @(posedge clk) begin
    merge_ready <= ($urandom_range(99) < 70);
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      record_index = 0;
      packet_index = 0;
      record_pending = 1'b0;
    end else if (merge_valid && !record_pending) begin
      logic [79:0] wanted;
      record_pending = 1'b1;
      if (record_index >= records.size()) begin
        $display("ERROR extra merge record kind %0d lane %0d", merge_kind, merge_lane);
        mismatches++;
      end else begin
        wanted = records[record_index];
        if (!merge_kind) begin
          if (wanted[79:77] != 3'd0 || int'(wanted[76:64]) != lane_packet[merge_lane]
              || longint'(wanted[63:32]) != lane_start[merge_lane]) begin
            $display("ERROR record %0d: block of packet %0d at bit %0d, expected kind %0d packet %0d bit %0d",
                     record_index, lane_packet[merge_lane], lane_start[merge_lane],
                     wanted[79:77], wanted[76:64], wanted[63:32]);
            mismatches++;
          end
        end else begin
          if (wanted[79:77] != 3'd1 || int'(wanted[76:64]) != packet_index
              || wanted[32] != merge_stream_ok || (merge_stream_ok && wanted[31:0] != merge_stream_crc)) begin
            $display("ERROR record %0d: end of packet %0d ok %0d crc %08x, expected kind %0d packet %0d ok %0d crc %08x",
                     record_index, packet_index, merge_stream_ok, merge_stream_crc,
                     wanted[79:77], wanted[76:64], wanted[32], wanted[31:0]);
            mismatches++;
          end
          packet_index++;
        end
      end
      record_index++;
    end
    if (merge_valid && merge_ready) begin
      record_pending = 1'b0;
    end
  end

  // events
  int counts [3];

  always @(posedge clk) begin
    if (reset_n) begin
      counts[0] += int'(event_candidate_discarded);
      counts[1] += int'(event_format_error);
      counts[2] += int'(event_decode_error);
    end
  end

  // coverage of the rarer paths
  int drops;
  int cancels;
  int starts;
  int most_assigned;

  always @(posedge clk) begin
    if (reset_n) begin
      drops += int'(dut.u_dispatcher.drop_inside);
      cancels += $countones(lane_in_cancel);
      starts += $countones(lane_in_start & lane_in_valid);
      if ($countones(dut.u_dispatcher.assigned) > most_assigned) begin
        most_assigned = $countones(dut.u_dispatcher.assigned);
      end
    end
  end

  // run
  initial begin
    int cycles;
    int failures;
    int checks;
    string names [3];
    names = '{"candidates discarded", "format errors", "decode errors"};

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    void'($urandom(SEED));
    load_vectors();
    $display("%0d beats, %0d truths, %0d records, %0d lanes", beats.size(), truths.size(), records.size(), NUM_LANES);

    reset_n = 1'b0;
    early_reset_n = 1'b0;
    repeat (4) @(posedge clk);
    early_reset_n = 1'b1;
    @(posedge clk);
    reset_n = 1'b1;

    cycles = 0;
    while ((record_index < records.size() || beat_index < beats.size() || busy) && cycles < 2000000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (100) @(posedge clk);

    failures = mismatches + violations;
    checks = records.size() + 6;
    if (cycles >= 2000000) begin
      $display("ERROR timeout with %0d of %0d records, %0d of %0d beats", record_index, records.size(),
               beat_index, beats.size());
      failures++;
    end
    if (record_index != records.size()) begin
      $display("ERROR %0d records seen, %0d expected", record_index, records.size());
      failures++;
    end
    for (int index = 0; index < 3; index++) begin
      if (counts[index] != expected_counts[index]) begin
        $display("ERROR %s: %0d, expected %0d", names[index], counts[index], expected_counts[index]);
        failures++;
      end else begin
        $display("%s: %0d", names[index], counts[index]);
      end
    end
    if (busy) begin
      $display("ERROR busy after the last record");
      failures++;
    end
    $display("%0d cycles, %0d starts, %0d cancels, %0d candidates dropped at dispatch, at most %0d lanes assigned",
             cycles, starts, cancels, drops, most_assigned);
    if (failures > checks) begin
      failures = checks;
    end
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
