// Register file testbench: every register, W1C against events, channel order and resets
`timescale 1ns / 1ps
module output_path_register_tb;

  localparam int NUM_LANES = 8;

  // Clocks with aligned rising edges, axil_clk at half rate
  logic clk = 1'b0;
  logic axil_clk = 1'b0;

  initial begin
    forever begin
      #1 clk = 1'b1; axil_clk = 1'b1;
      #1 clk = 1'b0;
      #1 clk = 1'b1;
      #1 clk = 1'b0; axil_clk = 1'b0;
    end
  end

  // Resets
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic core_early_reset_n;
  logic core_reset_n;
  logic axil_early_reset_n;
  logic axil_reset_n;

  reset_sync u_core_reset (
    .clk           (clk),
    .reset_in_n    (rst_n),
    .early_reset_n (core_early_reset_n),
    .reset_n       (core_reset_n)
  );

  reset_sync u_axil_reset (
    .clk           (axil_clk),
    .reset_in_n    (axil_rst_n),
    .early_reset_n (axil_early_reset_n),
    .reset_n       (axil_reset_n)
  );

  // Device under test
  logic [11:0]          awaddr;
  logic                 awvalid = 1'b0;
  logic                 awready;
  logic [31:0]          wdata;
  logic [3:0]           wstrb;
  logic                 wvalid = 1'b0;
  logic                 wready;
  logic [1:0]           bresp;
  logic                 bvalid;
  logic                 bready = 1'b1;
  logic [11:0]          araddr;
  logic                 arvalid = 1'b0;
  logic                 arready;
  logic [31:0]          rdata;
  logic [1:0]           rresp;
  logic                 rvalid;
  logic                 rready = 1'b1;
  logic [8:0]           event_pulse = '0;
  logic [3:0]           event_bytes = '0;
  logic                 busy = 1'b0;
  logic [NUM_LANES-1:0] lanes_busy = '0;
  logic                 irq;

  register_file #(
    .NUM_LANES (NUM_LANES)
  ) dut (
    .clk                       (clk),
    .core_reset_n              (core_reset_n),
    .axil_clk                  (axil_clk),
    .axil_reset_n              (axil_reset_n),
    .axil_early_reset_n        (axil_early_reset_n),
    .s_axil_awaddr             (awaddr),
    .s_axil_awvalid            (awvalid),
    .s_axil_awready            (awready),
    .s_axil_wdata              (wdata),
    .s_axil_wstrb              (wstrb),
    .s_axil_wvalid             (wvalid),
    .s_axil_wready             (wready),
    .s_axil_bresp              (bresp),
    .s_axil_bvalid             (bvalid),
    .s_axil_bready             (bready),
    .s_axil_araddr             (araddr),
    .s_axil_arvalid            (arvalid),
    .s_axil_arready            (arready),
    .s_axil_rdata              (rdata),
    .s_axil_rresp              (rresp),
    .s_axil_rvalid             (rvalid),
    .s_axil_rready             (rready),
    .event_stream_ok           (event_pulse[0] || extra_stream_ok),
    .event_stream_failed       (event_pulse[1]),
    .event_block_ok            (event_pulse[2]),
    .event_block_crc_error     (event_pulse[3]),
    .event_stream_crc_error    (event_pulse[4]),
    .event_decode_error        (event_pulse[5]),
    .event_format_error        (event_pulse[6]),
    .event_candidate_discarded (event_pulse[7]),
    .event_bytes               (event_bytes),
    .busy                      (busy),
    .lanes_busy                (lanes_busy),
    .irq                       (irq)
  );

  int failures = 0;
  int checks = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
    checks++;
    if (got !== expected) begin
      $display("FAIL %s: got %h, expected %h", what, got, expected);
      failures++;
    end
  endtask

  // Counter model: event kinds in register order from STREAMS_OK, then bytes
  logic [31:0] model_count [9];
  logic        random_events = 1'b0;
  logic        extra_stream_ok = 1'b0;

  function automatic logic [11:0] counter_address(int index);
    return 12'h020 + 12'(4 * index);
  endfunction

  always @(posedge clk) begin
    logic [8:0] pulse;
    logic [3:0] bytes;
    pulse = '0;
    bytes = '0;
    if (random_events) begin
      for (int kind = 0; kind < 8; kind++)
        pulse[kind] = $urandom_range(99) < 10;
      bytes = 4'($urandom_range(8));
    end
    event_pulse <= pulse;
    event_bytes <= bytes;
    if (!core_reset_n) begin
      for (int index = 0; index < 9; index++)
        model_count[index] = '0;
    end else begin
      for (int kind = 0; kind < 8; kind++)
        model_count[kind] += {31'd0, pulse[kind]};
      model_count[8] += {28'd0, bytes};
      model_count[0] += {31'd0, extra_stream_ok};
    end
  end

  // Interrupt status model, fed by the status set and clear pulses
  logic [5:0] model_status;
  int         clear_cycles;
  int         set_and_clear_cycles;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      model_status = '0;
    end else begin
      if (dut.u_event_counters.clear != 6'd0)
        clear_cycles++;
      if ((dut.u_event_counters.clear & dut.u_event_counters.set) != 6'd0)
        set_and_clear_cycles++;
      model_status = (model_status & ~dut.u_event_counters.clear) | dut.u_event_counters.set;
    end
    #0.1;
    if (dut.u_event_counters.irq_status !== model_status) begin
      $display("FAIL IRQ_STATUS %h, model %h", dut.u_event_counters.irq_status, model_status);
      failures++;
    end
  end

  // Bus tasks drive and sample at the falling edge of axil_clk, where every
  // bus signal is settled for the rising edge that follows
  task automatic send_address(input logic [11:0] address);
    awaddr  = address;
    awvalid = 1'b1;
    while (!awready)
      @(negedge axil_clk);
    @(negedge axil_clk);
    awvalid = 1'b0;
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe);
    wdata  = data;
    wstrb  = strobe;
    wvalid = 1'b1;
    while (!wready)
      @(negedge axil_clk);
    @(negedge axil_clk);
    wvalid = 1'b0;
  endtask

  task automatic take_response();
    while (!bvalid)
      @(negedge axil_clk);
    check("bresp", 32'(bresp), 32'd0);
    @(negedge axil_clk);
  endtask

  task automatic send_read_address(input logic [11:0] address);
    araddr  = address;
    arvalid = 1'b1;
    while (!arready)
      @(negedge axil_clk);
    @(negedge axil_clk);
    arvalid = 1'b0;
  endtask

  // Order 0 sends address and data together, 1 the address first, 2 the data first
  task automatic bus_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input int order);
    @(negedge axil_clk);
    fork
      begin
        if (order == 2)
          repeat (3) @(negedge axil_clk);
        send_address(address);
      end
      begin
        if (order == 1)
          repeat (3) @(negedge axil_clk);
        send_data(data, strobe);
      end
    join
    take_response();
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge axil_clk);
    send_read_address(address);
    while (!rvalid)
      @(negedge axil_clk);
    check("rresp", 32'(rresp), 32'd0);
    data = rdata;
    @(negedge axil_clk);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bus_read(address, data);
    check($sformatf("read %03h", address), data, expected);
  endtask

  task automatic quiet();
    random_events = 1'b0;
    repeat (8) @(posedge clk);
  endtask

  task automatic check_counters(input string when);
    logic [31:0] data;
    for (int index = 0; index < 9; index++) begin
      bus_read(counter_address(index), data);
      check($sformatf("counter %03h %s", counter_address(index), when), data, model_count[index]);
    end
  endtask

  // Readies and valids of the bus, all gated by the bus reset
  function automatic logic any_bus_handshake_output();
    return awready || wready || arready || bvalid || rvalid || irq;
  endfunction

  int break_check;

  initial begin
    logic [31:0] data;
    logic [31:0] old_value;
    int          wrong_id;
    if (!$value$plusargs("break_check=%d", break_check))
      break_check = 0;
    wrong_id = break_check == 1 ? 32'h5042_5345 : 32'h5042_5344;

    repeat (20) @(posedge clk);
    rst_n      <= 1'b1;
    axil_rst_n <= 1'b1;
    repeat (10) @(posedge axil_clk);

    // Every register after reset
    busy       <= 1'b1;
    lanes_busy <= 8'hA5;
    repeat (4) @(posedge axil_clk);
    expect_read(12'h000, wrong_id);
    expect_read(12'h004, 32'h1000_0008);
    expect_read(12'h008, 32'h0000_A501);
    expect_read(12'h00C, 32'h0);
    expect_read(12'h010, 32'h0);
    check_counters("after reset");
    expect_read(12'h014, 32'h0);
    expect_read(12'h01C, 32'h0);
    expect_read(12'h044, 32'h0);
    expect_read(12'hFFC, 32'h0);
    busy       <= 1'b0;
    lanes_busy <= 8'h00;
    repeat (4) @(posedge axil_clk);
    expect_read(12'h008, 32'h0);

    // Writes to read-only and unlisted addresses are ignored
    bus_write(12'h000, 32'hFFFF_FFFF, 4'hF, 0);
    bus_write(12'h020, 32'hFFFF_FFFF, 4'hF, 1);
    bus_write(12'h014, 32'hFFFF_FFFF, 4'hF, 2);
    expect_read(12'h000, 32'h5042_5344);
    expect_read(12'h020, 32'h0);
    expect_read(12'h014, 32'h0);

    // IRQ_ENABLE in every channel order, and the byte strobe
    bus_write(12'h010, 32'h0000_0015, 4'h1, 0);
    expect_read(12'h010, 32'h15);
    bus_write(12'h010, 32'h0000_002A, 4'h1, 1);
    expect_read(12'h010, 32'h2A);
    bus_write(12'h010, 32'hFFFF_FF3F, 4'h1, 2);
    expect_read(12'h010, 32'h3F);
    bus_write(12'h010, 32'h0000_0000, 4'hE, 0);
    expect_read(12'h010, 32'h3F);

    // Counters and interrupt status under random events
    random_events = 1'b1;
    repeat (3000) @(posedge clk);
    quiet();
    check_counters("random events");
    expect_read(12'h00C, 32'h3F);
    check("irq with status and enable", 32'(irq), 32'd1);

    // W1C one bit at a time, irq follows
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      bus_write(12'h00C, 32'(1) << bit_index, 4'h1, bit_index % 3);
      repeat (4) @(posedge axil_clk);
      expect_read(12'h00C, 32'h3F & ~((32'h2 << bit_index) - 32'h1));
    end
    repeat (2) @(posedge axil_clk);
    check("irq after clearing", 32'(irq), 32'd0);
    check("clear cycles, one per W1C write", 32'(clear_cycles), 32'd6);

    // W1C against a stream_ok event at every offset around the clear
    for (int offset = 0; offset < 12; offset++) begin
      fork
        bus_write(12'h00C, 32'h1, 4'h1, 0);
        begin
          repeat (offset) @(posedge clk);
          extra_stream_ok <= 1'b1;
          @(posedge clk);
          extra_stream_ok <= 1'b0;
        end
      join
      repeat (4) @(posedge axil_clk);
    end
    quiet();
    check("W1C and set in one clk cycle seen", 32'(set_and_clear_cycles != 0), 32'd1);
    check_counters("W1C sweep");

    // Read and write of one register taken in the same cycle
    bus_write(12'h010, 32'h0000_0011, 4'h1, 0);
    fork
      bus_write(12'h010, 32'h0000_0022, 4'h1, 0);
      bus_read(12'h010, data);
    join
    check("read with a write in the same cycle", data, 32'h11);
    expect_read(12'h010, 32'h22);

    // Bus reset alone, with a write address held and a read response pending
    @(negedge axil_clk);
    send_address(12'h010);
    rready = 1'b0;
    send_read_address(12'h000);
    check("rvalid held before bus reset", 32'(rvalid), 32'd1);
    random_events = 1'b1;
    axil_rst_n = 1'b0;
    for (int edge_number = 0; edge_number < 8; edge_number++) begin
      @(posedge axil_clk);
      #0.1;
      if (edge_number == 0)
        check("rvalid after bus reset edge 0", 32'(rvalid), 32'd1);
      else
        check($sformatf("bus outputs after bus reset edge %0d", edge_number),
              32'(any_bus_handshake_output()), 32'd0);
    end
    axil_rst_n = 1'b1;
    for (int edge_number = 0; edge_number < 3; edge_number++) begin
      @(posedge axil_clk);
      #0.1;
      if (edge_number < 2)
        check($sformatf("bus outputs after release edge R+%0d", edge_number),
              32'(any_bus_handshake_output()), 32'd0);
      else
        check("arready after release edge R+2", 32'(arready), 32'd1);
    end
    rready = 1'b1;
    check("no read response after bus reset", 32'(rvalid), 32'd0);
    quiet();
    expect_read(12'h010, 32'h0);
    check_counters("bus reset alone");

    // The held address is gone, so data alone gives no response
    @(negedge axil_clk);
    send_data(32'h3F, 4'h1);
    repeat (6) @(negedge axil_clk);
    check("no write response without an address", 32'(bvalid), 32'd0);
    send_address(12'h010);
    take_response();
    expect_read(12'h010, 32'h3F);

    // Core reset alone, in the middle of a write
    random_events = 1'b1;
    repeat (200) @(posedge clk);
    quiet();
    check("irq before core reset", 32'(irq), 32'd1);
    @(negedge axil_clk);
    send_address(12'h010);
    rst_n = 1'b0;
    repeat (4) @(negedge axil_clk);
    send_data(32'h05, 4'h1);
    take_response();
    check_counters("during core reset");
    expect_read(12'h00C, 32'h0);
    expect_read(12'h010, 32'h05);
    check("irq during core reset", 32'(irq), 32'd0);
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    random_events = 1'b1;
    repeat (500) @(posedge clk);
    quiet();
    check_counters("after core reset");

    $display("%0d checks, %0d clear cycles, %0d set-and-clear cycles",
             checks, clear_cycles, set_and_clear_cycles);
    if (failures != 0)
      $fatal(1, "register file: %0d failures", failures);
    $display("output_path_register_tb: 1 passed, 0 failed");
    $finish;
  end

  initial begin
    #1000000;
    $fatal(1, "register file: timeout");
  end

endmodule
