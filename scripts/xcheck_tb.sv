// Unknown values on the top's control outputs from an unknown start through both minimum resets
module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CoreResetCycles = 16;
  localparam int AxilResetCycles = 8;
  localparam int CheckedCycles = 400;
  localparam int Outputs = 9;
  localparam int Registers = 3;
  localparam int ReadRounds = 2;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  logic [63:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;

  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b1;

  wire irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  // Scan ports follow the lane count, so they are tied and left open by name
  plumbago dut (
    .*,
    .scan_in('0),
    .scan_out()
  );

  // axil_clk rises with every other rising edge of clk
  always #0.476 clk = ~clk;
  initial begin
    #0.476;
    forever begin
      axil_clk = 1'b1;
      #0.952;
      axil_clk = 1'b0;
      #0.952;
    end
  end

  wire [Outputs-1:0] controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready,
                                 s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq};
  string names [Outputs] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready",
                             "s_axil_wready", "s_axil_arready", "s_axil_bvalid", "s_axil_rvalid", "irq"};
  int unknown_cycles [Outputs];
  int first_unknown [Outputs];
  int core_edges = 0;
  int axil_edges = 0;
  int checked = 0;

  // Register reads once both resets are released (+read_registers), each
  // register twice, with the bits that read unknown in any read
  logic [11:0] addresses [Registers] = '{12'h00C, 12'h010, 12'h004};
  string register_names [Registers] = '{"IRQ_STATUS", "IRQ_ENABLE", "CONFIG"};
  logic [31:0] read_values [Registers];
  logic [31:0] unknown_bits [Registers];
  int reads [Registers];
  bit read_registers;

  initial begin
    read_registers = $test$plusargs("read_registers");
    foreach (reads[k]) begin
      reads[k] = 0;
      unknown_bits[k] = '0;
    end
    if (read_registers) begin
      wait (rst_n && axil_rst_n);
      repeat (8) @(negedge axil_clk);
      for (int round = 0; round < ReadRounds; round++) begin
        for (int k = 0; k < Registers; k++) begin
          bit taken;
          s_axil_araddr = addresses[k];
          s_axil_arvalid = 1'b1;
          taken = 1'b0;
          for (int wait_cycles = 0; wait_cycles < 16 && !taken; wait_cycles++) begin
            #0.1;
            taken = s_axil_arready === 1'b1;
            @(negedge axil_clk);
          end
          s_axil_arvalid = 1'b0;
          for (int wait_cycles = 0; wait_cycles < 16 && taken; wait_cycles++) begin
            #0.1;
            if (s_axil_rvalid === 1'b1) begin
              read_values[k] = s_axil_rdata;
              for (int bit_index = 0; bit_index < 32; bit_index++)
                if ($isunknown(s_axil_rdata[bit_index])) unknown_bits[k][bit_index] = 1'b1;
              reads[k]++;
              @(negedge axil_clk);
              break;
            end
            @(negedge axil_clk);
          end
        end
      end
    end
  end

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge axil_clk) axil_edges <= axil_edges + 1;

  // Release each reset after its minimum count of low samples
  always @(negedge clk) if (core_edges == CoreResetCycles) rst_n <= 1'b1;
  always @(negedge axil_clk) if (axil_edges == AxilResetCycles) axil_rst_n <= 1'b1;

  // Checked from two edges into reset, in the middle of each low clk phase
  initial begin
    foreach (unknown_cycles[k]) begin
      unknown_cycles[k] = 0;
      first_unknown[k] = -1;
    end
    wait (core_edges >= 3 && axil_edges >= 3);
    repeat (CoreResetCycles + CheckedCycles) begin
      @(negedge clk);
      #0.2;
      for (int k = 0; k < Outputs; k++) begin
        if ($isunknown(controls[Outputs-1-k])) begin
          if (first_unknown[k] < 0) first_unknown[k] = core_edges;
          unknown_cycles[k]++;
        end
      end
      checked++;
    end
    for (int k = 0; k < Outputs; k++)
      $display("XCHECK output %s unknown_cycles %0d first_edge %0d", names[k], unknown_cycles[k], first_unknown[k]);
    if (read_registers)
      for (int k = 0; k < Registers; k++)
        $display("XCHECK register %s reads %0d value %h unknown_bits %h", register_names[k], reads[k],
                 read_values[k], unknown_bits[k]);
    $display("XCHECK done %0d cycles, core reset released after edge %0d", checked, CoreResetCycles);
    $finish;
  end

endmodule
