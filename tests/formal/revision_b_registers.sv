// Revision B register rules on the patched register file and event counters
module revision_b_registers (
  input logic        rst_n,
  input logic        axil_rst_n,

  input logic [11:0] s_axil_awaddr,
  input logic        s_axil_awvalid,
  input logic [31:0] s_axil_wdata,
  input logic [3:0]  s_axil_wstrb,
  input logic        s_axil_wvalid,
  input logic        s_axil_bready,
  input logic [11:0] s_axil_araddr,
  input logic        s_axil_arvalid,
  input logic        s_axil_rready,

  input logic        event_stream_ok,
  input logic        event_stream_failed,
  input logic        event_block_ok,
  input logic        event_block_crc_error,
  input logic        event_stream_crc_error,
  input logic        event_decode_error,
  input logic        event_format_error,
  input logic        event_candidate_discarded,
  input logic [3:0]  event_bytes,
  input logic        busy,
  input logic [6:0]  lanes_busy
);

  localparam logic [9:0] CONFIG_ADDRESS     = 10'h001;
  localparam logic [9:0] IRQ_STATUS_ADDRESS = 10'h003;
  localparam logic [9:0] IRQ_ENABLE_ADDRESS = 10'h004;

  localparam logic [31:0] ALL_ONES     = 32'hFFFF_FFFF;
  localparam logic [31:0] CONFIG_VALUE = {16'd4096, 8'd0, 4'd1, 4'd7};

  // Clocks and resets, as at the top
  logic clk;
  logic axil_clk;
  logic first_step;
  logic core_early_reset_n;
  logic core_reset_n;
  logic axil_early_reset_n;
  logic axil_reset_n;

  revision_b_clocks u_clocks (
    .clk        (clk),
    .axil_clk   (axil_clk),
    .first_step (first_step)
  );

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

  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        irq;

  register_file #(
    .NUM_LANES (7)
  ) u_register_file (
    .clk                       (clk),
    .core_reset_n              (core_reset_n),
    .axil_clk                  (axil_clk),
    .axil_reset_n              (axil_reset_n),
    .axil_early_reset_n        (axil_early_reset_n),
    .s_axil_awaddr             (s_axil_awaddr),
    .s_axil_awvalid            (s_axil_awvalid),
    .s_axil_awready            (s_axil_awready),
    .s_axil_wdata              (s_axil_wdata),
    .s_axil_wstrb              (s_axil_wstrb),
    .s_axil_wvalid             (s_axil_wvalid),
    .s_axil_wready             (s_axil_wready),
    .s_axil_bresp              (s_axil_bresp),
    .s_axil_bvalid             (s_axil_bvalid),
    .s_axil_bready             (s_axil_bready),
    .s_axil_araddr             (s_axil_araddr),
    .s_axil_arvalid            (s_axil_arvalid),
    .s_axil_arready            (s_axil_arready),
    .s_axil_rdata              (s_axil_rdata),
    .s_axil_rresp              (s_axil_rresp),
    .s_axil_rvalid             (s_axil_rvalid),
    .s_axil_rready             (s_axil_rready),
    .event_stream_ok           (event_stream_ok),
    .event_stream_failed       (event_stream_failed),
    .event_block_ok            (event_block_ok),
    .event_block_crc_error     (event_block_crc_error),
    .event_stream_crc_error    (event_stream_crc_error),
    .event_decode_error        (event_decode_error),
    .event_format_error        (event_format_error),
    .event_candidate_discarded (event_candidate_discarded),
    .event_bytes               (event_bytes),
    .busy                      (busy),
    .lanes_busy                (lanes_busy),
    .irq                       (irq)
  );

  // Counters and the events they count
  // Error counters in the order of the saturated flags: STREAMS_FAILED,
  // BLOCK_CRC_ERRORS, STREAM_CRC_ERRORS, DECODE_ERRORS, FORMAT_ERRORS
  logic [4:0][31:0] error_count;
  logic [4:0]       error_event;
  logic [4:0]       saturated;
  logic [4:0]       counted;
  logic [4:0]       stopped;

  assign error_count = {u_register_file.format_errors, u_register_file.decode_errors,
                        u_register_file.stream_crc_errors, u_register_file.block_crc_errors,
                        u_register_file.streams_failed};
  assign error_event = {u_register_file.u_event_counters.format_error,
                        u_register_file.u_event_counters.decode_error,
                        u_register_file.u_event_counters.stream_crc_error,
                        u_register_file.u_event_counters.block_crc_error,
                        u_register_file.u_event_counters.stream_failed};
  assign saturated   = u_register_file.u_event_counters.saturated;
  assign counted     = u_register_file.u_event_counters.counted;

  always_comb
    for (int i = 0; i < 5; i++)
      stopped[i] = error_count[i] == ALL_ONES;

  // Wrapping counters: STREAMS_OK, BLOCKS_OK, CANDIDATES_DISCARDED, BYTES_OUT
  logic [3:0][31:0] wrap_count;
  logic [3:0][31:0] wrap_step;

  assign wrap_count = {u_register_file.bytes_out, u_register_file.candidates_discarded,
                       u_register_file.blocks_ok, u_register_file.streams_ok};
  assign wrap_step  = {28'd0, u_register_file.u_event_counters.bytes,
                       31'd0, u_register_file.u_event_counters.candidate_discarded,
                       31'd0, u_register_file.u_event_counters.block_ok,
                       31'd0, u_register_file.u_event_counters.stream_ok};

  logic [6:0] irq_status;
  logic [5:0] status_set;

  assign irq_status = u_register_file.irq_status;
  assign status_set = {u_register_file.u_event_counters.format_error,
                       u_register_file.u_event_counters.decode_error,
                       u_register_file.u_event_counters.stream_crc_error,
                       u_register_file.u_event_counters.block_crc_error,
                       u_register_file.u_event_counters.stream_failed,
                       u_register_file.u_event_counters.stream_ok};

  // Bus writes as the ports see them
  // Rules that involve the bus are checked from its first reset on, since the
  // proof starts with the bus in any state.
  logic       bus_started = 1'b0;
  logic       bus_in_reset;
  logic       address_taken;
  logic       data_taken;
  logic [9:0] taken_address;
  logic [6:0] taken_data;
  logic       taken_strobe;
  logic       write_done;
  logic [6:0] enable;
  logic       write_ends;

  assign write_ends = address_taken && data_taken;

  always_ff @(posedge axil_clk) begin
    bus_in_reset <= !axil_reset_n;
    if (!axil_reset_n) begin
      bus_started   <= 1'b1;
      address_taken <= 1'b0;
      data_taken    <= 1'b0;
      write_done    <= 1'b0;
      enable        <= '0;
    end else begin
      write_done <= write_ends;
      if (write_ends) begin
        address_taken <= 1'b0;
        data_taken    <= 1'b0;
        if (taken_strobe && taken_address == IRQ_ENABLE_ADDRESS)
          enable <= taken_data;
      end
      if (s_axil_awvalid && s_axil_awready) begin
        address_taken <= 1'b1;
        taken_address <= s_axil_awaddr[11:2];
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_taken   <= 1'b1;
        taken_data   <= s_axil_wdata[6:0];
        taken_strobe <= s_axil_wstrb[0];
      end
    end
  end

  // W1C clear
  // The write clears in the core cycle that starts at the bus edge ending it,
  // which is the half of the bus cycle in which axil_clk is high.
  logic [6:0] clear;

  assign clear = bus_started && write_done && axil_clk && taken_strobe &&
                 taken_address == IRQ_STATUS_ADDRESS ? taken_data : '0;

  // Reads and irq as the ports see them
  logic        read_checked;
  logic [31:0] read_expected;
  logic [9:0]  read_address;
  logic        irq_allowed;
  logic [6:0]  status_at_edge;
  logic [6:0]  enable_at_edge;
  logic        irq_expected;

  always_ff @(posedge axil_clk) begin
    if (s_axil_arvalid && s_axil_arready) begin
      read_address <= s_axil_araddr[11:2];
      read_checked <= 1'b1;
      case (s_axil_araddr[11:2])
        CONFIG_ADDRESS:     read_expected <= CONFIG_VALUE;
        IRQ_STATUS_ADDRESS: read_expected <= {25'd0, irq_status};
        IRQ_ENABLE_ADDRESS: read_expected <= {25'd0, enable};
        10'h008:            read_expected <= wrap_count[0];
        10'h009:            read_expected <= error_count[0];
        10'h00A:            read_expected <= wrap_count[1];
        10'h00B:            read_expected <= error_count[1];
        10'h00C:            read_expected <= error_count[2];
        10'h00D:            read_expected <= error_count[3];
        10'h00E:            read_expected <= error_count[4];
        10'h00F:            read_expected <= wrap_count[2];
        10'h010:            read_expected <= wrap_count[3];
        default:            read_checked  <= 1'b0;
      endcase
    end
    irq_allowed    <= axil_reset_n;
    status_at_edge <= irq_status;
    enable_at_edge <= enable;
  end

  assign irq_expected = irq_allowed && |(status_at_edge & enable_at_edge) &&
                        axil_early_reset_n && axil_reset_n;

  // Core cycle history
  logic             core_checked = 1'b0;
  logic             last_core_reset_n;
  logic [4:0][31:0] last_error_count;
  logic [4:0]       last_error_event;
  logic [4:0]       last_stopped;
  logic [3:0][31:0] last_wrap_count;
  logic [3:0][31:0] last_wrap_step;
  logic [6:0]       last_irq_status;
  logic [5:0]       last_status_set;
  logic [6:0]       last_clear;
  logic             last_clear_known;
  logic [6:0]       earlier_clear;
  logic             earlier_clear_known;
  logic             last_bus_in_reset;
  logic [4:0]       last_took;
  logic [4:0]       took;

  always_ff @(posedge clk) begin
    core_checked      <= 1'b1;
    last_core_reset_n <= core_reset_n;
    last_error_count  <= error_count;
    last_error_event  <= error_event;
    last_stopped      <= stopped;
    last_wrap_count   <= wrap_count;
    last_wrap_step    <= wrap_step;
    last_irq_status   <= irq_status;
    last_status_set   <= status_set;
    last_clear        <= clear;
    last_clear_known  <= bus_started;
    last_bus_in_reset <= bus_in_reset;
    last_took         <= took;
    earlier_clear       <= last_clear;
    earlier_clear_known <= last_clear_known;
  end

  // Counters that took 0xFFFFFFFF at the last core edge
  assign took = core_checked ? stopped & ~last_stopped : '0;

  // Start state
  // The counters start at any value, with each saturated flag, each counted
  // event and bit 6 as the counters and registered events imply. A core reset
  // gives such a state from any other, and the invariants below keep it.
  always_comb
    if (first_step) begin
      assume (saturated == stopped);
      assume (counted == (error_event & ~saturated));
      assume (!irq_status[6] || |stopped);
    end

  // Invariants
  always_comb begin
    saturated_flags: assert (saturated == stopped);
    counted_events: assert (counted == (error_event & ~saturated));
    bit6_needs_stopped_counter: assert (!irq_status[6] || |stopped);
  end

  // Counters and IRQ_STATUS at every core edge
  always_comb
    if (core_checked && !last_core_reset_n) begin
      core_reset_clears_errors: assert (error_count == '0);
      core_reset_clears_others: assert (wrap_count == '0);
      core_reset_clears_status: assert (irq_status == '0);
    end else if (core_checked) begin
      if (last_stopped[0] && last_error_event[0] && !last_wrap_step[0][0]) begin
        stopped_failure_not_ok: assert (wrap_count[0] == last_wrap_count[0]);
        stopped_failure_not_failed: assert (error_count[0] == ALL_ONES);
      end

      if (|took)
        bit6_set_by_counter: assert (irq_status[6]);
      if ((took & (took - 5'd1)) != '0)
        bit6_set_by_two_counters: assert (irq_status[6]);
      if (!last_irq_status[6] && !(|took))
        bit6_set_only_by_counter: assert (!irq_status[6]);

      if (last_clear_known) begin
        if (last_irq_status[6] && !last_clear[6])
          bit6_held: assert (irq_status[6]);
        if (last_clear[6] && !(|took))
          bit6_cleared: assert (!irq_status[6]);
        if (last_clear[6] && |took)
          bit6_set_during_clear: assert (irq_status[6]);
        if (last_clear[6] && |last_took && !(|took))
          bit6_set_before_clear: assert (!irq_status[6]);
        if (earlier_clear_known && earlier_clear[6] && !last_clear[6] && !(|last_took) && |took) begin
          bit6_cleared_before_set: assert (!last_irq_status[6]);
          bit6_set_after_clear: assert (irq_status[6]);
        end
        if (last_bus_in_reset && last_irq_status[6])
          bit6_kept_by_bus_reset: assert (irq_status[6]);
        status_bits_5_to_0: assert (irq_status[5:0] == ((last_irq_status[5:0] & ~last_clear[5:0]) | last_status_set));
      end
    end

  for (genvar i = 0; i < 5; i++) begin : error_counter
    always_comb
      if (core_checked && last_core_reset_n) begin
        if (last_stopped[i])
          stays: assert (error_count[i] == ALL_ONES);
        else
          counts: assert (error_count[i] == last_error_count[i] + 32'(last_error_event[i]));
      end
  end

  for (genvar i = 0; i < 4; i++) begin : other_counter
    always_comb
      if (core_checked && last_core_reset_n) begin
        counts: assert (wrap_count[i] == last_wrap_count[i] + last_wrap_step[i]);
        if (last_wrap_count[i] == ALL_ONES && last_wrap_step[i] != '0)
          wraps: assert (wrap_count[i] == last_wrap_step[i] - 32'd1);
      end
  end

  // Register bus side
  always_comb
    if (bus_started) begin
      enable_as_written: assert (u_register_file.irq_enable == enable);
      if (bus_in_reset)
        bus_reset_clears_enable: assert (u_register_file.irq_enable == '0);
      clear_cycle: assert (u_register_file.u_event_counters.clear == clear);
      irq_level: assert (irq == irq_expected);
      if (status_at_edge[6] && enable_at_edge[6] && irq_allowed && axil_early_reset_n && axil_reset_n)
        irq_from_bit6: assert (irq);
      if (!enable_at_edge[6] && (status_at_edge[5:0] & enable_at_edge[5:0]) == '0)
        irq_not_from_disabled_bit6: assert (!irq);
      if (s_axil_rvalid && read_checked)
        read_value: assert (s_axil_rdata == read_expected);
      if (s_axil_rvalid && read_checked && read_address == CONFIG_ADDRESS)
        config_revision: assert (s_axil_rdata[7:4] == 4'd1);
    end

  // Bus state against our record
  always_comb
    if (bus_started) begin
      held_address: assert (u_register_file.address_held == address_taken);
      held_data: assert (u_register_file.data_held == data_taken);
      if (address_taken)
        held_address_value: assert (u_register_file.write_address == taken_address);
      if (data_taken) begin
        held_data_value: assert (u_register_file.write_data == taken_data);
        held_strobe: assert (u_register_file.write_low_byte == taken_strobe);
      end
      if (u_register_file.read_response && read_checked)
        held_read: assert (s_axil_rdata == read_expected);
      pending_irq: assert (u_register_file.irq_pending == (irq_allowed && |(status_at_edge & enable_at_edge)));
    end

  // Cases that must be reached
  logic bus_was_started = 1'b0;

  always_ff @(posedge axil_clk)
    bus_was_started <= bus_started;

  always_comb
    if (core_checked && last_core_reset_n) begin
      two_counters_stop: cover ((took & (took - 5'd1)) != '0);
      failure_after_stop: cover (last_stopped[0] && last_error_event[0] && !last_wrap_step[0][0]);
      if (last_clear_known) begin
        set_during_clear: cover (last_clear[6] && |took && irq_status[6]);
        set_before_clear: cover (last_clear[6] && |last_took && !irq_status[6]);
        if (earlier_clear_known)
          set_after_clear: cover (earlier_clear[6] && !last_irq_status[6] && |took && irq_status[6]);
        bus_reset_keeps_bit6: cover (last_bus_in_reset && last_irq_status[6] && irq_status[6]);
      end
    end

  for (genvar i = 0; i < 5; i++) begin : error_counter_reach
    always_comb
      if (core_checked && last_core_reset_n)
        event_at_all_ones: cover (last_stopped[i] && last_error_event[i] && stopped[i]);
  end

  for (genvar i = 0; i < 4; i++) begin : other_counter_reach
    always_comb
      if (core_checked && last_core_reset_n)
        wraps: cover (last_wrap_count[i] == ALL_ONES && last_wrap_step[i] != '0);
  end

  always_comb
    if (bus_started) begin
      irq_by_bit6_alone: cover (irq && status_at_edge == 7'h40 && enable_at_edge[6]);
      bit6_without_enable: cover (!irq && status_at_edge[6] && !enable_at_edge[6] && irq_allowed && axil_reset_n);
      core_reset_alone: cover (core_checked && !last_core_reset_n && last_irq_status[6] && !bus_in_reset &&
                               u_register_file.irq_enable[6]);
      bus_reset_alone: cover (bus_was_started && bus_in_reset && enable_at_edge[6] && !u_register_file.irq_enable[6] &&
                              irq_status[6] && core_reset_n);
      config_read: cover (s_axil_rvalid && read_address == CONFIG_ADDRESS);
      status_bit6_read: cover (s_axil_rvalid && read_address == IRQ_STATUS_ADDRESS && s_axil_rdata[6]);
      enable_bit6_read: cover (s_axil_rvalid && read_address == IRQ_ENABLE_ADDRESS && s_axil_rdata[6]);
    end

endmodule
