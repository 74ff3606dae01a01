// Self-checking top-level testbench for plumbago
module plumbago_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int InDepth = 1 << 16;
  localparam int OutDepth = 1 << 17;
  localparam int MetaWords = 12;
  localparam int CounterCount = 9;
  localparam int IdleLimit = 60000;
  localparam int RunLimit = 6000000;
  localparam int BusTimeout = 4000;
  localparam int CoreResetCycles = 16;
  localparam int AxilResetCycles = 8;
  localparam int LaneOwedMargin = 32;

  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrConfig = 12'h004;
  localparam logic [11:0] AddrStatus = 12'h008;
  localparam logic [11:0] AddrIrqStatus = 12'h00C;
  localparam logic [11:0] AddrIrqEnable = 12'h010;
  localparam logic [11:0] AddrCounters = 12'h020;
  localparam logic [31:0] IdValue = 32'h5042_5344;

  localparam int OrderTogether = 0;
  localparam int OrderAddressFirst = 1;
  localparam int OrderDataFirst = 2;

  // DUT ports
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n;
  logic axil_rst_n;

  logic [63:0] s_axis_tdata;
  logic [7:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;

  logic [63:0] m_axis_tdata;
  logic [7:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;

  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;

  logic irq;
  logic scan_en;
  logic scan_mode;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  plumbago dut (
    .clk(clk),
    .axil_clk(axil_clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Sampled outputs
  // Timed bench processes resume after the design's clocked updates, so they
  // read copies taken at the falling edge of clk. Both domains change only on
  // rising clk edges.
  logic s_axis_tready_q = '0;
  logic [63:0] m_axis_tdata_q = '0;
  logic [7:0] m_axis_tkeep_q = '0;
  logic m_axis_tlast_q = '0;
  logic m_axis_tvalid_q = '0;
  logic s_axil_awready_q = '0;
  logic s_axil_wready_q = '0;
  logic [1:0] s_axil_bresp_q = '0;
  logic s_axil_bvalid_q = '0;
  logic s_axil_arready_q = '0;
  logic [31:0] s_axil_rdata_q = '0;
  logic [1:0] s_axil_rresp_q = '0;
  logic s_axil_rvalid_q = '0;
  logic irq_q = '0;

  always @(negedge clk) begin
    s_axis_tready_q = s_axis_tready;
    m_axis_tdata_q = m_axis_tdata;
    m_axis_tkeep_q = m_axis_tkeep;
    m_axis_tlast_q = m_axis_tlast;
    m_axis_tvalid_q = m_axis_tvalid;
    s_axil_awready_q = s_axil_awready;
    s_axil_wready_q = s_axil_wready;
    s_axil_bresp_q = s_axil_bresp;
    s_axil_bvalid_q = s_axil_bvalid;
    s_axil_arready_q = s_axil_arready;
    s_axil_rdata_q = s_axil_rdata;
    s_axil_rresp_q = s_axil_rresp;
    s_axil_rvalid_q = s_axil_rvalid;
    irq_q = irq;
  end

  // Run state
  string test_name = "";
  int unsigned seed = 1;
  int unsigned rng_state = 32'h1234_5678;
  int error_count = 0;
  bit stall_mode = 1'b0;

  task automatic bench_error(input string message);
    error_count++;
    $display("BENCH FAIL [%0t] %s", $realtime, message);
    if (error_count >= 10) begin
      $display("BENCH FAIL %0d errors, stopping", error_count);
      $finish(0);
    end
  endtask

  function automatic int unsigned random_next();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  // Clocks
  // axil_clk toggles on every rising edge of clk, so its rising edges land on
  // every other clk rising edge in the same time step. Bench processes drive
  // on the tick events, an eighth of a period after the rising edge, because
  // a drive made in the edge's own time step can reach the design before it
  // samples that edge. Assertions are clocked in mid-cycle, where every port
  // holds the value that the next rising edge samples: on the falling edge of
  // clk, and for the register bus on axil_check, which rises at the falling
  // edge of clk just before each rising edge of axil_clk.
  real period_ns = 0.952;
  logic axil_check = 1'b0;
  longint clk_edge = 0;
  longint axil_edge = 0;
  event clk_tick;
  event axil_tick;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_edge++;
      if (!axil_clk) axil_edge++;
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(period_ns / 8.0);
      ->clk_tick;
      if (axil_clk) ->axil_tick;
      #(period_ns * 3.0 / 8.0);
      clk = 1'b0;
      axil_check = !axil_clk;
    end
  end

  // Reset tracking, core domain
  // Edge numbering follows the Resets section: edge 0 is the first edge that
  // samples the reset low, R the first that samples it high again.
  int core_low = 0;
  int core_tail = 0;
  bit core_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_low < 1000000) core_low <= core_low + 1;
      core_tail <= 0;
      if (core_low >= 2) core_armed <= 1'b1;
    end else begin
      core_low <= 0;
      if (core_low >= 2) begin
        core_tail <= 1;
      end else if (core_tail == 1 || core_tail == 2) begin
        core_tail <= core_tail + 1;
      end else begin
        core_tail <= 0;
      end
    end
  end

  wire core_quiet = rst_n ? (core_low >= 2 || core_tail == 1 || core_tail == 2) : (core_low >= 2);
  wire core_resetting = !rst_n || core_quiet;

  // Reset tracking, register bus domain
  int axil_low = 0;
  int axil_tail = 0;
  bit axil_armed = 1'b0;

  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      if (axil_low < 1000000) axil_low <= axil_low + 1;
      axil_tail <= 0;
      if (axil_low >= 2) axil_armed <= 1'b1;
    end else begin
      axil_low <= 0;
      if (axil_low >= 2) begin
        axil_tail <= 1;
      end else if (axil_tail == 1 || axil_tail == 2) begin
        axil_tail <= axil_tail + 1;
      end else begin
        axil_tail <= 0;
      end
    end
  end

  wire axil_quiet = axil_rst_n ? (axil_low >= 2 || axil_tail == 1 || axil_tail == 2) : (axil_low >= 2);
  wire axil_resetting = !axil_rst_n || axil_quiet;

  // Port assertions, streams
  assert property (@(negedge clk) disable iff (!core_armed)
      rst_n && m_axis_tvalid && !m_axis_tready |=>
      m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tkeep) && $stable(m_axis_tlast))
    else bench_error("m_axis changed or dropped tvalid before tready");

  assert property (@(negedge clk) disable iff (!core_armed)
      rst_n && s_axis_tvalid && !s_axis_tready |=>
      s_axis_tvalid && $stable(s_axis_tdata) && $stable(s_axis_tkeep) && $stable(s_axis_tlast))
    else bench_error("bench broke s_axis hold rule");

  assert property (@(negedge clk) disable iff (!core_armed)
      core_quiet |-> !s_axis_tready && !m_axis_tvalid)
    else bench_error("stream ready or valid high while core reset is in effect");

  assert property (@(negedge clk) disable iff (!core_armed)
      !core_resetting |-> !$isunknown({s_axis_tready, m_axis_tvalid}))
    else bench_error("X on stream control outputs");

  assert property (@(negedge clk) disable iff (!core_armed)
      !core_resetting && m_axis_tvalid |-> !$isunknown({m_axis_tlast, m_axis_tkeep}))
    else bench_error("X on m_axis_tlast or m_axis_tkeep");

  // Port assertions, register bus
  assert property (@(posedge axil_check) disable iff (!axil_armed)
      axil_rst_n && s_axil_bvalid && !s_axil_bready |=> s_axil_bvalid && $stable(s_axil_bresp))
    else bench_error("bvalid dropped or bresp changed before bready");

  assert property (@(posedge axil_check) disable iff (!axil_armed)
      axil_rst_n && s_axil_rvalid && !s_axil_rready |=>
      s_axil_rvalid && $stable(s_axil_rdata) && $stable(s_axil_rresp))
    else bench_error("rvalid dropped or rdata changed before rready");

  assert property (@(posedge axil_check) disable iff (!axil_armed)
      axil_rst_n && s_axil_awvalid && !s_axil_awready |=> s_axil_awvalid && $stable(s_axil_awaddr))
    else bench_error("bench broke AW hold rule");

  assert property (@(posedge axil_check) disable iff (!axil_armed)
      axil_rst_n && s_axil_wvalid && !s_axil_wready |=>
      s_axil_wvalid && $stable(s_axil_wdata) && $stable(s_axil_wstrb))
    else bench_error("bench broke W hold rule");

  assert property (@(posedge axil_check) disable iff (!axil_armed)
      axil_rst_n && s_axil_arvalid && !s_axil_arready |=> s_axil_arvalid && $stable(s_axil_araddr))
    else bench_error("bench broke AR hold rule");

  assert property (@(posedge axil_check) disable iff (!axil_armed)
      axil_quiet |-> !s_axil_awready && !s_axil_wready && !s_axil_arready &&
                     !s_axil_bvalid && !s_axil_rvalid && !irq)
    else bench_error("register bus ready, valid or irq high while its reset is in effect");

  assert property (@(posedge axil_check) disable iff (!axil_armed)
      !axil_resetting |-> !$isunknown({s_axil_awready, s_axil_wready, s_axil_arready,
                                       s_axil_bvalid, s_axil_rvalid, irq}))
    else bench_error("X on register bus control outputs");

  assert property (@(posedge axil_check) disable iff (!axil_armed)
      !axil_resetting && s_axil_bvalid |-> s_axil_bresp == 2'b00)
    else bench_error("write response not OKAY");

  assert property (@(posedge axil_check) disable iff (!axil_armed)
      !axil_resetting && s_axil_rvalid |-> s_axil_rresp == 2'b00 && !$isunknown(s_axil_rdata))
    else bench_error("read response not OKAY or rdata unknown");

  // Register bus monitor
  // A response needs a request taken at an earlier edge and not yet answered.
  // Requests taken at edges 0 and 1 of a bus reset are dropped with it.
  int writes_pending = 0;
  int aw_unpaired = 0;
  int w_unpaired = 0;
  int reads_pending = 0;
  longint last_ar_edge = -1;
  longint last_write_edge = -1;
  longint last_write_clk = -1;

  always @(posedge axil_clk) begin
    if (axil_armed && axil_rst_n && !axil_quiet) begin
      if (s_axil_bvalid_q && writes_pending == 0) bench_error("bvalid with no write outstanding");
      if (s_axil_rvalid_q && reads_pending == 0) bench_error("rvalid with no read outstanding");
    end
    if (axil_quiet) begin
      writes_pending = 0;
      aw_unpaired = 0;
      w_unpaired = 0;
      reads_pending = 0;
    end else begin
      if (s_axil_awvalid && s_axil_awready_q) aw_unpaired++;
      if (s_axil_wvalid && s_axil_wready_q) w_unpaired++;
      if (aw_unpaired > 0 && w_unpaired > 0) begin
        aw_unpaired--;
        w_unpaired--;
        writes_pending++;
        last_write_edge = axil_edge;
        last_write_clk = clk_edge;
      end
      if (s_axil_bvalid_q && s_axil_bready && writes_pending > 0) writes_pending--;
      if (s_axil_arvalid && s_axil_arready_q) begin
        reads_pending++;
        last_ar_edge = axil_edge;
      end
      if (s_axil_rvalid_q && s_axil_rready && reads_pending > 0) reads_pending--;
    end
  end

  // Case store
  logic [79:0] in_mem[InDepth];
  logic [79:0] out_mem[OutDepth];
  int in_total = 0;
  int out_total = 0;
  logic [31:0] loaded_counts[CounterCount];
  longint loaded_symbols = 0;
  logic [31:0] expected_counts[CounterCount];
  logic [5:0] expected_irq = '0;
  logic [31:0] enable_shadow = '0;
  int lane_count = 0;

  string counter_names[CounterCount] = '{
    "STREAMS_OK", "STREAMS_FAILED", "BLOCKS_OK", "BLOCK_CRC_ERRORS", "STREAM_CRC_ERRORS",
    "DECODE_ERRORS", "FORMAT_ERRORS", "CANDIDATES_DISCARDED", "BYTES_OUT"
  };

  // Input pauses, as beat indices into the case store
  int pause_beats[$];
  int pause_cycles = 0;

  task automatic clear_cases();
    pause_beats.delete();
    in_total = 0;
    out_total = 0;
    loaded_symbols = 0;
    for (int k = 0; k < CounterCount; k++) loaded_counts[k] = '0;
  endtask

  task automatic load_case(input string name);
    logic [31:0] meta[MetaWords];
    string base;
    base = {"tests/cases/", name};
    for (int k = 0; k < MetaWords; k++) meta[k] = '1;
    $readmemh({base, ".meta.hex"}, meta);
    if (meta[0] == '1 || meta[1] == '1 || meta[0] == 0 || meta[1] == 0) begin
      bench_error($sformatf("case %s: meta missing or empty", name));
      $finish(0);
    end
    if (in_total + int'(meta[0]) > InDepth || out_total + int'(meta[1]) > OutDepth) begin
      bench_error($sformatf("case %s does not fit the case store", name));
      $finish(0);
    end
    $readmemh({base, ".in.hex"}, in_mem, in_total, in_total + int'(meta[0]) - 1);
    $readmemh({base, ".out.hex"}, out_mem, out_total, out_total + int'(meta[1]) - 1);
    in_total += int'(meta[0]);
    out_total += int'(meta[1]);
    for (int k = 0; k < CounterCount; k++) loaded_counts[k] += meta[2 + k];
    loaded_symbols += longint'(meta[11]);
    $display("case %s: %0d input beats, %0d output beats, %0d sorted symbols",
             name, meta[0], meta[1], meta[11]);
  endtask

  task automatic load_pauses(input string name, input int base);
    logic [31:0] words[65];
    for (int k = 0; k < 65; k++) words[k] = '1;
    $readmemh({"tests/cases/", name, ".pause.hex"}, words);
    if (words[0] == '1 || words[0] == 0 || words[0] > 64) begin
      bench_error($sformatf("case %s: pause list missing or empty", name));
      $finish(0);
    end
    for (int k = 1; k <= int'(words[0]); k++) pause_beats.push_back(base + int'(words[k]));
  endtask

  function automatic int packet_end(input int first, input bit output_side);
    int index = first;
    if (output_side) begin
      while (index < out_total && !out_mem[index][72]) index++;
    end else begin
      while (index < in_total && !in_mem[index][72]) index++;
    end
    return index + 1;
  endfunction

  // Idle watchdog and run limit
  longint last_progress_edge = 0;

  always @(posedge clk) begin
    if ((s_axis_tvalid && s_axis_tready_q) || (m_axis_tvalid_q && m_axis_tready))
      last_progress_edge <= clk_edge;
    if (clk_edge - last_progress_edge > IdleLimit) begin
      bench_error($sformatf("watchdog: no stream transfer for %0d cycles", IdleLimit));
      $finish(0);
    end
    if (clk_edge > RunLimit) begin
      bench_error("watchdog: run limit reached");
      $finish(0);
    end
  end

  task automatic kick_watchdog();
    last_progress_edge = clk_edge;
  endtask

  // Output checker
  bit out_open = 1'b0;
  bit out_ignore = 1'b0;
  int out_index = 0;
  int out_end = 0;
  int out_packets = 0;
  longint first_in_edge = -1;
  longint last_out_edge = -1;
  longint in_taken = 0;

  function automatic bit beat_matches(input logic [79:0] want, input logic [63:0] data,
                                      input logic [7:0] keep, input logic last);
    if (keep !== want[71:64] || last !== want[72]) return 1'b0;
    for (int b = 0; b < 8; b++)
      if (keep[b] && data[8*b +: 8] !== want[8*b +: 8]) return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (core_armed && s_axis_tvalid && s_axis_tready_q) begin
      if (first_in_edge < 0) first_in_edge = clk_edge;
      in_taken++;
    end
    if (core_armed && m_axis_tvalid_q && m_axis_tready && !out_ignore) begin
      if (!out_open || out_index >= out_end) begin
        bench_error($sformatf("unexpected output beat tdata=%h tkeep=%h tlast=%b",
                              m_axis_tdata_q, m_axis_tkeep_q, m_axis_tlast_q));
      end else begin
        if (!beat_matches(out_mem[out_index], m_axis_tdata_q, m_axis_tkeep_q, m_axis_tlast_q))
          bench_error($sformatf(
              "output beat %0d: got tdata=%h tkeep=%h tlast=%b, want tdata=%h tkeep=%h tlast=%b",
              out_index, m_axis_tdata_q, m_axis_tkeep_q, m_axis_tlast_q,
              out_mem[out_index][63:0], out_mem[out_index][71:64], out_mem[out_index][72]));
        if (m_axis_tlast_q) out_packets++;
        out_index++;
      end
      last_out_edge = clk_edge;
    end
  end

  // Output sink
  bit sink_enable = 1'b0;

  always @(posedge clk) begin
    if (!sink_enable) m_axis_tready <= 1'b0;
    else if (stall_mode) m_axis_tready <= random_below(8) >= 3;
    else m_axis_tready <= 1'b1;
  end

  // Input driver
  int play_generation = 0;
  bit input_pause = 1'b0;
  bit input_abort = 1'b0;
  bit input_paused = 1'b0;
  bit input_done = 1'b0;
  int input_index = 0;

  task automatic drive_beat(input logic [79:0] beat);
    s_axis_tdata <= beat[63:0];
    s_axis_tkeep <= beat[71:64];
    s_axis_tlast <= beat[72];
    s_axis_tvalid <= 1'b1;
  endtask

  task automatic send_input(input int first, input int count, input int generation);
    input_index = first;
    input_done = 1'b0;
    while (input_index < first + count && !input_abort && generation == play_generation) begin
      if (input_pause) begin
        s_axis_tvalid <= 1'b0;
        input_paused = 1'b1;
        while (input_pause && !input_abort) @(clk_tick);
        input_paused = 1'b0;
        if (input_abort) break;
      end
      if (pause_beats.size() > 0 && pause_beats[0] == input_index) begin
        void'(pause_beats.pop_front());
        s_axis_tvalid <= 1'b0;
        repeat (pause_cycles) @(clk_tick);
      end
      if (stall_mode && random_below(4) == 0) begin
        s_axis_tvalid <= 1'b0;
        repeat (1 + random_below(6)) @(clk_tick);
      end
      drive_beat(in_mem[input_index]);
      do @(clk_tick); while (!s_axis_tready_q && !input_abort && generation == play_generation);
      if (!input_abort && generation == play_generation) input_index++;
    end
    if (generation == play_generation) begin
      s_axis_tvalid <= 1'b0;
      input_done = input_index >= first + count;
    end
  endtask

  // Register bus master
  bit write_lock = 1'b0;
  bit read_lock = 1'b0;
  bit axil_abort = 1'b0;
  bit bus_stall = 1'b0;

  task automatic axil_write_ordered(input logic [11:0] address, input logic [31:0] data,
                                    input logic [3:0] strobe, input int order, input int spacing);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int waited = 0;
    int hold = 0;
    while (write_lock) @(axil_tick);
    write_lock = 1'b1;
    if (bus_stall) repeat (random_below(3)) @(axil_tick);
    s_axil_awaddr <= address;
    s_axil_wdata <= data;
    s_axil_wstrb <= strobe;
    while (!(address_done && data_done) && !axil_abort) begin
      s_axil_awvalid <= !address_done && (order != OrderDataFirst || (data_done && hold >= spacing));
      s_axil_wvalid <= !data_done && (order != OrderAddressFirst || (address_done && hold >= spacing));
      @(axil_tick);
      if (s_axil_awvalid && s_axil_awready_q) address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready_q) data_done = 1'b1;
      if (address_done || data_done) hold++;
      waited++;
      if (waited > BusTimeout) begin
        bench_error($sformatf("write to %h not taken", address));
        break;
      end
    end
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    waited = 0;
    while (!axil_abort) begin
      s_axil_bready <= bus_stall ? random_below(3) != 0 : 1'b1;
      @(axil_tick);
      if (s_axil_bvalid_q && s_axil_bready) break;
      waited++;
      if (waited > BusTimeout) begin
        bench_error($sformatf("no write response for %h", address));
        break;
      end
    end
    s_axil_bready <= 1'b0;
    write_lock = 1'b0;
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe = 4'hF);
    axil_write_ordered(address, data, strobe, OrderTogether, 0);
    if (address == AddrIrqEnable) begin
      for (int b = 0; b < 4; b++)
        if (strobe[b]) enable_shadow[8*b +: 8] = data[8*b +: 8];
      enable_shadow &= 32'h3F;
    end
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    data = '0;
    while (read_lock) @(axil_tick);
    read_lock = 1'b1;
    if (bus_stall) repeat (random_below(3)) @(axil_tick);
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    do begin
      @(axil_tick);
      waited++;
      if (waited > BusTimeout) begin
        bench_error($sformatf("read of %h not taken", address));
        break;
      end
    end while (!s_axil_arready_q && !axil_abort);
    s_axil_arvalid <= 1'b0;
    waited = 0;
    while (!axil_abort) begin
      s_axil_rready <= bus_stall ? random_below(3) != 0 : 1'b1;
      @(axil_tick);
      if (s_axil_rvalid_q && s_axil_rready) begin
        data = s_axil_rdata_q;
        break;
      end
      waited++;
      if (waited > BusTimeout) begin
        bench_error($sformatf("no read data for %h", address));
        break;
      end
    end
    s_axil_rready <= 1'b0;
    read_lock = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want,
                             input string what);
    logic [31:0] got;
    axil_read(address, got);
    if (got !== want) bench_error($sformatf("%s (%h): read %h, want %h", what, address, got, want));
  endtask

  // Reset drivers
  task automatic core_reset(input int cycles = CoreResetCycles);
    @(clk_tick);
    rst_n <= 1'b0;
    repeat (cycles) @(clk_tick);
    rst_n <= 1'b1;
    for (int k = 0; k < CounterCount; k++) expected_counts[k] = '0;
    expected_irq = '0;
  endtask

  task automatic axil_reset(input int cycles = AxilResetCycles);
    @(axil_tick);
    axil_rst_n <= 1'b0;
    repeat (cycles) @(axil_tick);
    axil_rst_n <= 1'b1;
    enable_shadow = '0;
  endtask

  task automatic wait_core_ready();
    while (!(rst_n && !core_quiet && core_armed)) @(clk_tick);
  endtask

  task automatic wait_axil_ready();
    while (!(axil_rst_n && !axil_quiet && axil_armed)) @(axil_tick);
  endtask

  // Start of every run
  task automatic start_run(input int core_cycles, input int axil_cycles);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    for (int k = 0; k < CounterCount; k++) expected_counts[k] = '0;
    fork
      begin
        repeat (axil_cycles) @(axil_tick);
        axil_rst_n <= 1'b1;
      end
      begin
        repeat (core_cycles) @(clk_tick);
        rst_n <= 1'b1;
      end
    join
    sink_enable = 1'b1;
    wait_core_ready();
    wait_axil_ready();
    kick_watchdog();
  endtask

  // Playing cases
  task automatic open_output(input int first, input int count);
    out_index = first;
    out_end = first + count;
    out_open = 1'b1;
  endtask

  task automatic wait_output(input string what, input int generation);
    longint started = clk_edge;
    while (out_index < out_end && generation == play_generation) begin
      @(clk_tick);
      if (clk_edge - started > RunLimit) begin
        bench_error($sformatf("%s: output incomplete", what));
        break;
      end
    end
  endtask

  task automatic play(input int in_first, input int in_count, input int out_first,
                      input int out_count, input string what, input bit reopen = 1'b1);
    int generation;
    play_generation++;
    generation = play_generation;
    kick_watchdog();
    if (reopen) open_output(out_first, out_count);
    input_abort = 1'b0;
    input_pause = 1'b0;
    fork
      send_input(in_first, in_count, generation);
      wait_output(what, generation);
    join
    @(clk_tick);
    if (generation == play_generation) out_open = 1'b0;
  endtask

  task automatic play_loaded(input string what);
    first_in_edge = -1;
    play(0, in_total, 0, out_total, what);
  endtask

  // Event mapping
  // IRQ_STATUS bits 0..5 follow STREAMS_OK, STREAMS_FAILED, BLOCK_CRC_ERRORS,
  // STREAM_CRC_ERRORS, DECODE_ERRORS and FORMAT_ERRORS. BLOCKS_OK has no bit.
  function automatic logic [5:0] irq_from_counts(input logic [31:0] counts[CounterCount]);
    return {counts[6] != 0, counts[5] != 0, counts[4] != 0, counts[3] != 0,
            counts[1] != 0, counts[0] != 0};
  endfunction

  task automatic account_loaded();
    for (int k = 0; k < CounterCount; k++) expected_counts[k] += loaded_counts[k];
    expected_irq |= irq_from_counts(loaded_counts);
  endtask


  task automatic wait_idle(input string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      axil_read(AddrStatus, status);
      polls++;
      if (polls > 2000) begin
        bench_error($sformatf("%s: STATUS stays busy (%h)", what, status));
        break;
      end
    end while (status[0] || status[15:8] != 0);
    repeat (8) @(axil_tick);
  endtask

  task automatic check_counters(input string what);
    for (int k = 0; k < CounterCount; k++)
      expect_read(AddrCounters + 12'(4 * k), expected_counts[k], {what, ": ", counter_names[k]});
  endtask

  task automatic check_irq(input string what);
    logic [31:0] got;
    axil_read(AddrIrqStatus, got);
    if (got !== {26'b0, expected_irq})
      bench_error($sformatf("%s: IRQ_STATUS %h, want %h", what, got, expected_irq));
    expect_read(AddrIrqEnable, enable_shadow, {what, ": IRQ_ENABLE"});
    repeat (3) @(axil_tick);
    if (irq_q !== |(expected_irq & enable_shadow[5:0]))
      bench_error($sformatf("%s: irq_q %b with IRQ_STATUS %h and IRQ_ENABLE %h",
                            what, irq_q, expected_irq, enable_shadow));
  endtask

  task automatic check_status_idle(input string what);
    expect_read(AddrStatus, 32'h0, {what, ": STATUS"});
  endtask

  task automatic settle_and_check(input string what);
    wait_idle(what);
    account_loaded();
    check_counters(what);
    check_irq(what);
    check_status_idle(what);
  endtask

  // STATUS poller
  // Busy must show while an input packet is open or output is still owed;
  // a margin of 16 cycles on each side covers the register path. Once every
  // input beat has been taken, output still owed beyond what the top's
  // pipeline can hold must sit in a lane, so some lane must show busy. A lane
  // can drop busy for a few cycles while it hands a block from one phase to
  // the next, so only two such polls in a row are an error.
  bit poll_enable = 1'b0;
  logic [7:0] lanes_seen = '0;
  int busy_polls = 0;

  task automatic poll_status();
    logic [31:0] status;
    bit owed_before;
    bit owed_after;
    bit input_ended;
    int lanes_idle_polls = 0;
    while (poll_enable) begin
      repeat (24 + random_below(16)) @(axil_tick);
      if (!poll_enable) break;
      owed_before = in_taken > 0 && out_index < out_end && out_open &&
                    clk_edge - first_in_edge > 16;
      input_ended = input_done;
      axil_read(AddrStatus, status);
      owed_after = out_index < out_end && out_open;
      if (owed_before && owed_after && !status[0])
        bench_error($sformatf("STATUS %h not busy while output is owed", status));
      if (input_ended && owed_after && out_end - out_index > LaneOwedMargin && status[15:8] == 0)
        lanes_idle_polls++;
      else
        lanes_idle_polls = 0;
      if (lanes_idle_polls == 2)
        bench_error($sformatf("STATUS %h shows no lane busy in two polls with %0d output beats owed",
                              status, out_end - out_index));
      if (lane_count > 0 && lane_count < 8 && (status[15:8] >> lane_count) != 0)
        bench_error($sformatf("STATUS %h shows a lane above the lane count", status));
      if (status[15:8] != 0 && !status[0])
        bench_error($sformatf("STATUS %h lanes busy without busy", status));
      if (status[7:1] != 0 || status[31:16] != 0)
        bench_error($sformatf("STATUS %h reserved bits set", status));
      lanes_seen |= status[15:8];
      busy_polls++;
    end
  endtask

  task automatic read_config();
    logic [31:0] config_word;
    axil_read(AddrConfig, config_word);
    lane_count = int'(config_word[3:0]);
    if (config_word[31:16] != 16'd4096)
      bench_error($sformatf("CONFIG %h: largest sorted block is not 4096", config_word));
    if (config_word[15:4] != 0)
      bench_error($sformatf("CONFIG %h: reserved bits set", config_word));
    if (lane_count == 0 || lane_count > 8)
      bench_error($sformatf("CONFIG %h: lane count out of range", config_word));
  endtask

  task automatic run_cases(input string names[$], input string what, input bit paused = 1'b0);
    int base;
    clear_cases();
    foreach (names[k]) begin
      base = in_total;
      load_case(names[k]);
      if (paused) load_pauses(names[k], base);
    end
    poll_enable = 1'b1;
    fork
      play_loaded(what);
      poll_status();
    join_none
    wait (out_open == 1'b1);
    wait (out_open == 1'b0);
    poll_enable = 1'b0;
    wait (read_lock == 1'b0);
    settle_and_check(what);
  endtask

  // Throughput runs
  task automatic test_throughput(input string case_name, input string figure, input bit workload);
    logic [7:0] lane_mask;
    longint cycles;
    start_run(32, 16);
    read_config();
    if (workload) $display("FIGURE lanes %0d", lane_count);
    lanes_seen = '0;
    run_cases('{case_name}, case_name);
    cycles = last_out_edge - first_in_edge;
    if (cycles <= 0) cycles = 1;
    $display("FIGURE %s %0.1f", figure, real'(loaded_symbols) * 1000.0 / real'(cycles));
    if (workload) $display("FIGURE cycles %0d", cycles);
    lane_mask = lane_count >= 8 ? 8'hFF : 8'((1 << lane_count) - 1);
    if (workload && lanes_seen != lane_mask)
      bench_error($sformatf("workload: lanes seen busy %h, want %h", lanes_seen, lane_mask));
    if (busy_polls == 0) bench_error("STATUS never polled");
  endtask

  // Stall run
  task automatic test_stalls();
    stall_mode = 1'b1;
    bus_stall = 1'b1;
    start_run(32, 16);
    read_config();
    run_cases('{"small"}, "small");
    run_cases('{"tables"}, "tables");
    run_cases('{"selectors"}, "selectors");
    run_cases('{"open_codes"}, "open_codes");
  endtask

  // Lanes that wait for input inside their selectors
  task automatic test_starved();
    start_run(32, 16);
    read_config();
    pause_cycles = 400;
    run_cases('{"starved_selectors"}, "starved_selectors", 1'b1);
  endtask

  task automatic test_chance();
    start_run(32, 16);
    read_config();
    run_cases('{"chance_markers"}, "chance_markers");
    run_cases('{"near_markers"}, "near_markers");
    run_cases('{"chance_blocks"}, "chance_blocks");
  endtask

  task automatic test_back_to_back();
    stall_mode = 1'b1;
    start_run(32, 16);
    read_config();
    axil_write(AddrIrqEnable, 32'h3F);
    run_cases('{"small", "errors", "chance_markers", "tables", "truncated", "chance_blocks"},
              "back_to_back");
  endtask

  // Error run
  task automatic test_errors();
    logic [5:0] remaining;
    start_run(32, 16);
    read_config();
    axil_write(AddrIrqEnable, 32'h3F);
    run_cases('{"errors"}, "errors");
    run_cases('{"truncated"}, "truncated");
    if (expected_irq == 0) bench_error("errors: case sets no IRQ_STATUS bit");
    if (irq_q !== 1'b1) bench_error("errors: irq_q low with status and enable set");

    // mask each bit in turn
    for (int b = 0; b < 6; b++) begin
      axil_write(AddrIrqEnable, 32'(1 << b));
      check_irq($sformatf("errors, enable bit %0d", b));
    end

    // clear one bit at a time
    axil_write(AddrIrqEnable, 32'h3F);
    remaining = expected_irq;
    for (int b = 0; b < 6; b++) begin
      axil_write(AddrIrqStatus, 32'(1 << b));
      remaining[b] = 1'b0;
      expected_irq = remaining;
      check_irq($sformatf("errors, cleared bit %0d", b));
    end
    check_counters("errors after clears");
  endtask

  // Register run
  task automatic check_reset_values(input string what);
    expect_read(AddrId, IdValue, {what, ": ID"});
    read_config();
    expect_read(AddrStatus, 32'h0, {what, ": STATUS"});
    expect_read(AddrIrqStatus, 32'h0, {what, ": IRQ_STATUS"});
    expect_read(AddrIrqEnable, 32'h0, {what, ": IRQ_ENABLE"});
    check_counters(what);
  endtask

  task automatic same_cycle_read_write(input logic [11:0] address, input logic [31:0] data,
                                       input int read_delay, input logic [31:0] previous,
                                       output bit aligned, output logic [31:0] got);
    fork
      axil_write_ordered(address, data, 4'hF, OrderTogether, 0);
      begin
        repeat (read_delay) @(axil_tick);
        axil_read(address, got);
      end
    join
    aligned = last_ar_edge == last_write_edge;
    if (aligned && got !== previous)
      bench_error($sformatf("read of %h taken with a write in one cycle gave %h, want %h",
                            address, got, previous));
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] config_word;
    bit aligned;
    bit any_aligned;
    logic [11:0] unmapped[$] = '{12'h014, 12'h018, 12'h01C, 12'h044, 12'h048, 12'h100,
                                 12'h410, 12'h80C, 12'h810, 12'hFFC};

    start_run(32, 16);
    check_reset_values("reset values");
    foreach (unmapped[k]) expect_read(unmapped[k], 32'h0, "unmapped read");

    // IRQ_ENABLE, full and partial writes
    axil_write(AddrIrqEnable, 32'hFFFF_FFFF);
    expect_read(AddrIrqEnable, 32'h3F, "IRQ_ENABLE all ones");
    axil_write(AddrIrqEnable, 32'h0);
    expect_read(AddrIrqEnable, 32'h0, "IRQ_ENABLE zero");
    axil_write(AddrIrqEnable, 32'h2A, 4'h0);
    expect_read(AddrIrqEnable, 32'h0, "IRQ_ENABLE with no strobe");
    axil_write(AddrIrqEnable, 32'hFFFF_FF00, 4'h2);
    expect_read(AddrIrqEnable, 32'h0, "IRQ_ENABLE with lane 1 only");
    axil_write(AddrIrqEnable, 32'hFFFF_FF15, 4'h1);
    expect_read(AddrIrqEnable, 32'h15, "IRQ_ENABLE with lane 0 only");
    axil_write(AddrIrqEnable, 32'hFFFF_FF2A, 4'hE);
    expect_read(AddrIrqEnable, 32'h15, "IRQ_ENABLE with lanes 3 to 1");

    // unmapped writes are ignored
    foreach (unmapped[k]) axil_write(unmapped[k], 32'hFFFF_FFFF);
    foreach (unmapped[k]) expect_read(unmapped[k], 32'h0, "unmapped after write");
    expect_read(AddrIrqEnable, 32'h15, "IRQ_ENABLE after unmapped writes");
    expect_read(AddrIrqStatus, 32'h0, "IRQ_STATUS after unmapped writes");

    // channel order
    axil_write_ordered(AddrIrqEnable, 32'h0A, 4'hF, OrderAddressFirst, 3);
    expect_read(AddrIrqEnable, 32'h0A, "IRQ_ENABLE, address before data");
    axil_write_ordered(AddrIrqEnable, 32'h31, 4'hF, OrderDataFirst, 3);
    expect_read(AddrIrqEnable, 32'h31, "IRQ_ENABLE, data before address");
    axil_write_ordered(AddrIrqEnable, 32'h0C, 4'hF, OrderAddressFirst, 0);
    expect_read(AddrIrqEnable, 32'h0C, "IRQ_ENABLE, address then data at once");
    axil_write_ordered(AddrIrqEnable, 32'h3F, 4'hF, OrderDataFirst, 0);
    expect_read(AddrIrqEnable, 32'h3F, "IRQ_ENABLE, data then address at once");
    enable_shadow = 32'h3F;

    // read and write of one register in the same cycle
    any_aligned = 1'b0;
    for (int delay = 0; delay < 3; delay++) begin
      same_cycle_read_write(AddrIrqEnable, 32'(delay + 1), delay, enable_shadow, aligned, value);
      enable_shadow = 32'(delay + 1);
      any_aligned |= aligned;
    end
    if (!any_aligned) $display("NOTE IRQ_ENABLE read and write never taken in one cycle");
    axil_write(AddrIrqEnable, 32'h3F);

    // events, then read-only registers keep their values
    run_cases('{"errors"}, "errors");
    axil_read(AddrConfig, config_word);
    for (int k = 0; k < CounterCount; k++) axil_write(AddrCounters + 12'(4 * k), 32'hFFFF_FFFF);
    axil_write(AddrId, 32'h0);
    axil_write(AddrConfig, 32'h0);
    axil_write(AddrStatus, 32'hFFFF_FFFF);
    expect_read(AddrId, IdValue, "ID after write");
    expect_read(AddrConfig, config_word, "CONFIG after write");
    expect_read(AddrStatus, 32'h0, "STATUS after write");
    check_counters("counters after writes");

    // IRQ_STATUS write-one-to-clear with partial strobes
    axil_write(AddrIrqStatus, 32'hFFFF_FFFF, 4'h0);
    check_irq("IRQ_STATUS with no strobe");
    axil_write(AddrIrqStatus, 32'hFFFF_FFFF, 4'hE);
    check_irq("IRQ_STATUS with lanes 3 to 1");
    axil_write(AddrIrqStatus, 32'hFFFF_FFC0);
    check_irq("IRQ_STATUS ones above bit 5");
    for (int b = 5; b >= 0; b -= 2) begin
      axil_write(AddrIrqStatus, 32'(1 << b), 4'h1);
      expected_irq[b] = 1'b0;
      check_irq($sformatf("IRQ_STATUS cleared bit %0d", b));
    end

    // read and write of IRQ_STATUS in the same cycle
    value = {26'b0, expected_irq};
    same_cycle_read_write(AddrIrqStatus, 32'hFFFF_FFFF, 0, value, aligned, value);
    if (!aligned) $display("NOTE IRQ_STATUS read and write not taken in one cycle");
    expected_irq = '0;
    check_irq("IRQ_STATUS after clear");

    collision_sweep();
  endtask

  // W1C against a setting event
  // The specification gives neither the cycle of the stream-end event nor
  // the delay of a write into the core domain, so we sweep one W1C write across
  // the event in replays on both clk phases and require a clean set-then-clear
  // pattern: every replay whose write lands before the event keeps the bit.
  task automatic replay_packet(input int phase, input int write_at, input logic [31:0] write_data,
                               input bit poll, output longint seen_at, output logic [31:0] final_status);
    int in_end;
    int out_stop;
    longint start_axil;
    logic [31:0] status;
    core_reset();
    wait_core_ready();
    repeat (8) @(axil_tick);
    if (phase != 0) @(clk_tick);
    in_end = packet_end(0, 1'b0);
    out_stop = packet_end(0, 1'b1);
    start_axil = axil_edge;
    seen_at = -1;
    fork
      play(0, in_end, 0, out_stop, "collision replay");
      if (poll) begin
        while (seen_at < 0 && axil_edge - start_axil < 200000) begin
          axil_read(AddrIrqStatus, status);
          if (status[0]) seen_at = last_ar_edge - start_axil;
        end
      end else if (write_at >= 0) begin
        while (axil_edge - start_axil < longint'(write_at) - 1) @(axil_tick);
        axil_write_ordered(AddrIrqStatus, write_data, 4'hF, OrderTogether, 0);
        seen_at = last_write_edge - start_axil;
      end
    join
    wait_idle("collision replay");
    axil_read(AddrIrqStatus, final_status);
  endtask

  task automatic collision_sweep();
    longint seen;
    longint taken;
    logic [31:0] reference;
    logic [31:0] result;
    bit cleared_seen;
    clear_cases();
    load_case("small");
    for (int phase = 0; phase < 2; phase++) begin
      replay_packet(phase, -1, 0, 1'b1, seen, reference);
      if (seen < 0 || !reference[0]) begin
        bench_error("collision sweep: first stream of small sets no bit 0");
        return;
      end
      cleared_seen = 1'b0;
      for (longint offset = seen - 10; offset <= seen + 2; offset++) begin
        replay_packet(phase, int'(offset), 32'h1, 1'b0, taken, result);
        if ((result & ~32'h1) !== (reference & ~32'h1))
          bench_error($sformatf("collision sweep: W1C of bit 0 changed other bits (%h, want %h)",
                                result, reference));
        if (result[0] && cleared_seen)
          bench_error($sformatf("collision sweep: bit 0 set again at write edge %0d", taken));
        if (offset == seen - 10 && !result[0])
          bench_error("collision sweep: earliest write already clears the bit");
        cleared_seen |= !result[0];
      end
      if (!cleared_seen)
        bench_error($sformatf("collision sweep phase %0d: no single set-to-clear change", phase));
      $display("collision sweep phase %0d: event seen at bus edge %0d", phase, seen);
    end
  endtask

  // Core reset in traffic
  task automatic test_reset_core();
    int in_end;
    longint edge0;
    longint release_edge;
    longint first_beat_edge;
    longint started;
    stall_mode = 1'b1;
    start_run(32, 16);
    read_config();
    axil_write(AddrIrqEnable, 32'h3F);

    // first reset: falls in the cycle before a beat, both packets open
    clear_cases();
    load_case("tables");
    fork
      play_loaded("tables before reset");
    join_none
    wait (out_open == 1'b1);
    started = clk_edge;
    while (!(out_index >= 2 && !out_mem[out_index - 1][72] && input_index > 0 &&
             input_index < in_total - 2 && !in_mem[input_index - 1][72])) begin
      @(clk_tick);
      if (input_index >= in_total - 2 || clk_edge - started > 200000) begin
        $display("NOTE reset_core: no point with both packets open, resetting anyway");
        break;
      end
    end
    $display("reset_core: core reset after input beat %0d, output beat %0d", input_index, out_index);
    input_pause = 1'b1;
    while (!input_paused && input_index < in_total) @(clk_tick);
    in_end = input_index < in_total ? input_index : in_total - 1;

    @(clk_tick);
    rst_n <= 1'b0;
    @(clk_tick);
    edge0 = clk_edge;
    drive_beat(in_mem[in_end]);
    @(clk_tick);
    s_axis_tvalid <= 1'b0;
    out_open <= 1'b0;
    input_abort = 1'b1;
    input_pause = 1'b0;

    // the register bus keeps working and reads zero counters
    fork
      begin
        while (clk_edge < edge0 + 4) @(axil_tick);
        expect_read(AddrCounters, 32'h0, "STREAMS_OK during core reset");
        expect_read(AddrIrqStatus, 32'h0, "IRQ_STATUS during core reset");
        if (irq_q !== 1'b0) bench_error("irq_q high after IRQ_STATUS was cleared by core reset");
      end
    join_none

    clear_cases();
    load_case("small");
    for (int k = 0; k < CounterCount; k++) expected_counts[k] = '0;
    expected_irq = '0;
    while (clk_edge < edge0 + CoreResetCycles - 1) @(clk_tick);

    // beat and register write offered in the first cycle after release
    rst_n <= 1'b1;
    drive_beat(in_mem[0]);
    release_edge = edge0 + CoreResetCycles;
    fork
      axil_write(AddrIrqEnable, 32'h2A);
    join_none
    open_output(0, out_total);
    first_in_edge = -1;
    first_beat_edge = -1;
    while (first_beat_edge < 0 && clk_edge < release_edge + 100) begin
      @(clk_tick);
      if (s_axis_tready_q) begin
        first_beat_edge = clk_edge;
        s_axis_tvalid <= 1'b0;
      end
    end
    if (first_beat_edge != release_edge + 3)
      bench_error($sformatf("first input beat after core reset at edge R+%0d, want R+3",
                            first_beat_edge - release_edge));

    // finish the clean case from beat 1
    play(1, in_total - 1, 0, out_total, "small after core reset", 1'b0);
    wait (write_lock == 1'b0 && read_lock == 1'b0);
    settle_and_check("small after core reset");

    // second reset: asynchronous, in mid-traffic, then a clean case
    clear_cases();
    load_case("tables");
    fork
      play_loaded("tables previous asynchronous reset");
    join_none
    wait (out_open == 1'b1);
    while (out_index < 1 && out_open) @(clk_tick);
    #(period_ns * (0.05 + 0.3 * real'(random_below(100)) / 100.0));
    rst_n = 1'b0;
    @(clk_tick);
    @(clk_tick);
    out_open <= 1'b0;
    input_abort = 1'b1;
    s_axis_tvalid <= 1'b0;
    repeat (CoreResetCycles - 1) @(clk_tick);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    for (int k = 0; k < CounterCount; k++) expected_counts[k] = '0;
    expected_irq = '0;
    wait_core_ready();
    check_counters("counters after asynchronous reset");
    run_cases('{"small"}, "small after asynchronous reset");

    // resets while lanes parse headers and code lengths
    reset_in_headers(4, 12);
    reset_in_headers(2, 30);
    reset_in_headers(0, 4);
  endtask

  // A stream of the tables case is given `beats` input beats, then the core
  // reset falls. The lane of that stream is then inside its header or its
  // code lengths, and lanes of earlier streams are further on.
  task automatic reset_in_headers(input int stream, input int beats);
    int first = 0;
    clear_cases();
    load_case("tables");
    for (int k = 0; k < stream; k++) first = packet_end(first, 1'b0);
    fork
      play_loaded($sformatf("tables until a reset in stream %0d", stream));
    join_none
    wait (out_open == 1'b1);
    while (input_index < first + beats && out_open) @(clk_tick);
    $display("reset_core: core reset at input beat %0d, stream %0d header", input_index, stream);
    rst_n <= 1'b0;
    @(clk_tick);
    @(clk_tick);
    out_open <= 1'b0;
    input_abort = 1'b1;
    s_axis_tvalid <= 1'b0;
    repeat (CoreResetCycles - 2) @(clk_tick);
    rst_n <= 1'b1;
    for (int k = 0; k < CounterCount; k++) expected_counts[k] = '0;
    expected_irq = '0;
    wait_core_ready();
    check_counters($sformatf("counters after reset in stream %0d header", stream));
    run_cases('{"selectors"}, $sformatf("selectors after reset in stream %0d header", stream));
  endtask

  // Register bus reset in traffic
  task automatic test_reset_axil();
    logic [31:0] value;
    longint edge0;
    longint release_edge;
    stall_mode = 1'b1;
    start_run(32, 16);
    read_config();
    axil_write(AddrIrqEnable, 32'h3F);
    clear_cases();
    load_case("tables");
    fork
      play_loaded("tables through bus reset");
    join_none
    wait (out_open == 1'b1);
    repeat (40) @(axil_tick);

    // write with address taken and data held back, read with data pending
    write_lock = 1'b1;
    read_lock = 1'b1;
    s_axil_awaddr <= AddrIrqEnable;
    s_axil_awvalid <= 1'b1;
    s_axil_araddr <= AddrId;
    s_axil_arvalid <= 1'b1;
    begin
      bit address_done = 1'b0;
      bit read_done = 1'b0;
      int waited = 0;
      while (!(address_done && read_done)) begin
        @(axil_tick);
        if (s_axil_awvalid && s_axil_awready_q) begin
          address_done = 1'b1;
          s_axil_awvalid <= 1'b0;
        end
        if (s_axil_arvalid && s_axil_arready_q) begin
          read_done = 1'b1;
          s_axil_arvalid <= 1'b0;
        end
        waited++;
        if (waited > BusTimeout) begin
          bench_error("bus reset: requests not taken");
          break;
        end
      end
    end
    repeat (2) @(axil_tick);
    if (!s_axil_rvalid_q) $display("NOTE bus reset: read data not yet pending at reset");

    axil_rst_n <= 1'b0;
    @(axil_tick);
    edge0 = axil_edge;
    while (axil_edge < edge0 + AxilResetCycles - 1) @(axil_tick);
    enable_shadow = '0;

    // requests offered in the first cycle after release, with a read and
    // write of IRQ_ENABLE taken together
    axil_rst_n <= 1'b1;
    release_edge = edge0 + AxilResetCycles;
    write_lock = 1'b0;
    read_lock = 1'b0;
    fork
      axil_write(AddrIrqEnable, 32'h15);
      axil_read(AddrIrqEnable, value);
    join
    if (last_write_edge != release_edge + 3 || last_ar_edge != release_edge + 3)
      bench_error($sformatf("first requests after bus reset taken at R+%0d (write), R+%0d (read), want R+3",
                            last_write_edge - release_edge, last_ar_edge - release_edge));
    if (value !== 32'h0) bench_error($sformatf("IRQ_ENABLE after bus reset read %h, want 0", value));
    expect_read(AddrIrqEnable, 32'h15, "IRQ_ENABLE after first write");
    expect_read(AddrId, IdValue, "ID after bus reset");

    wait (out_open == 1'b0);
    settle_and_check("tables through bus reset");
  endtask

  // Both resets
  task automatic random_traffic(input int beats);
    fork
      for (int k = 0; k < beats && !input_abort; k++) begin
        if (random_below(3) == 0) drive_beat({7'b0, 1'b0, 8'hFF, random_next(), 32'h3968_5A42});
        else drive_beat({7'b0, random_below(16) == 0, 8'hFF, random_next(), random_next()});
        do @(clk_tick); while (!s_axis_tready_q && !input_abort);
      end
      for (int k = 0; k < beats / 8 && !axil_abort; k++)
        axil_write(AddrIrqEnable, random_next());
    join
    s_axis_tvalid <= 1'b0;
  endtask

  // Masters let go of their valids only from edge 1 of the reset on, as the
  // ports still work at edges 0 and 1.
  task automatic both_resets();
    @(axil_tick);
    rst_n <= 1'b0;
    axil_rst_n <= 1'b0;
    repeat (2) @(axil_tick);
    input_abort = 1'b1;
    axil_abort = 1'b1;
    out_ignore = 1'b0;
    repeat (AxilResetCycles - 2) @(axil_tick);
    rst_n <= 1'b1;
    axil_rst_n <= 1'b1;
    for (int k = 0; k < CounterCount; k++) expected_counts[k] = '0;
    expected_irq = '0;
    enable_shadow = '0;
    wait_core_ready();
    wait_axil_ready();
    wait (write_lock == 1'b0);
    axil_abort = 1'b0;
    input_abort = 1'b0;
  endtask

  task automatic test_reset_both();
    int offsets_seen;
    longint write_edge;
    longint edge0;
    start_run(CoreResetCycles, AxilResetCycles);
    check_reset_values("after minimum resets");
    run_cases('{"small"}, "small after minimum resets");

    // random traffic, then both resets together
    stall_mode = 1'b1;
    out_open = 1'b0;
    out_ignore = 1'b1;
    fork
      random_traffic(48);
    join_none
    repeat (60) @(clk_tick);
    both_resets();
    stall_mode = 1'b0;
    check_reset_values("after resets in traffic");
    run_cases('{"small"}, "small after resets in traffic");

    // core reset falling at each clk edge around an IRQ_STATUS write
    offsets_seen = 0;
    axil_write(AddrIrqEnable, 32'h3F);
    for (int offset = -2; offset <= 7; offset++) begin
      @(axil_tick);
      write_edge = clk_edge + 4;
      fork
        begin
          @(axil_tick);
          axil_write_ordered(AddrIrqStatus, 32'hFFFF_FFFF, 4'hF, OrderTogether, 0);
        end
        begin
          while (clk_edge < write_edge + offset - 1) @(clk_tick);
          rst_n <= 1'b0;
          @(clk_tick);
          edge0 = clk_edge;
          repeat (CoreResetCycles - 1) @(clk_tick);
          rst_n <= 1'b1;
        end
      join
      for (int k = 0; k < CounterCount; k++) expected_counts[k] = '0;
      expected_irq = '0;
      wait_core_ready();
      if (edge0 - last_write_clk >= -2 && edge0 - last_write_clk <= 7)
        offsets_seen |= 1 << (edge0 - last_write_clk + 2);
      run_cases('{"small"}, $sformatf("small after core reset at write offset %0d", offset));
    end
    $display("core reset edge 0 against the write edge, offsets -2 to 7 covered: %b",
             offsets_seen[9:0]);
    if ((offsets_seen & 32'h155) == 0 || (offsets_seen & 32'h2AA) == 0)
      bench_error("core reset did not fall on both axil_clk phases around the write");
  endtask

  // Main
  initial begin
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'(test_name.len());
    if (rng_state == 0) rng_state = 1;
    $display("plumbago_tb: test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_throughput("workload", "block_bytes_per_kcycle", 1'b1);
      "incompressible": test_throughput("incompressible", "incompressible_bytes_per_kcycle", 1'b0);
      "stalls": test_stalls();
      "chance": test_chance();
      "errors": test_errors();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_axil": test_reset_axil();
      "reset_both": test_reset_both();
      "back_to_back": test_back_to_back();
      "starved": test_starved();
      default: bench_error($sformatf("unknown test '%s'", test_name));
    endcase

    repeat (4) @(clk_tick);
    $display("run ended at clk edge %0d", clk_edge);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish(0);
  end

endmodule
