// A top whose irq flop has no reset, so irq stays unknown after both resets
module plumbago (clk, axil_clk, rst_n, axil_rst_n, s_axis_tdata, s_axis_tkeep, s_axis_tlast,
  s_axis_tvalid, s_axis_tready, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tvalid,
  m_axis_tready, s_axil_awaddr, s_axil_awvalid, s_axil_awready, s_axil_wdata, s_axil_wstrb,
  s_axil_wvalid, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_bready, s_axil_araddr,
  s_axil_arvalid, s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid, s_axil_rready,
  irq, scan_en, scan_mode, scan_in, scan_out);
 input clk;
 input axil_clk;
 input rst_n;
 input axil_rst_n;
 input [63:0] s_axis_tdata;
 input [7:0] s_axis_tkeep;
 input s_axis_tlast;
 input s_axis_tvalid;
 output s_axis_tready;
 output [63:0] m_axis_tdata;
 output [7:0] m_axis_tkeep;
 output m_axis_tlast;
 output m_axis_tvalid;
 input m_axis_tready;
 input [11:0] s_axil_awaddr;
 input s_axil_awvalid;
 output s_axil_awready;
 input [31:0] s_axil_wdata;
 input [3:0] s_axil_wstrb;
 input s_axil_wvalid;
 output s_axil_wready;
 output [1:0] s_axil_bresp;
 output s_axil_bvalid;
 input s_axil_bready;
 input [11:0] s_axil_araddr;
 input s_axil_arvalid;
 output s_axil_arready;
 output [31:0] s_axil_rdata;
 output [1:0] s_axil_rresp;
 output s_axil_rvalid;
 input s_axil_rready;
 output irq;
 input scan_en;
 input scan_mode;
 input [31:0] scan_in;
 output [31:0] scan_out;

 wire irq_n;
 wire ready_n;

 DFFHQNx1_ASAP7_75t_L irq_state (.CLK(axil_clk), .D(irq_n), .QN(irq_n));
 INVx1_ASAP7_75t_L irq_out (.A(irq_n), .Y(irq));
 DFFHQNx1_ASAP7_75t_L ready_state (.CLK(clk), .D(rst_n), .QN(ready_n));
 INVx1_ASAP7_75t_L ready_out (.A(ready_n), .Y(s_axis_tready));
 TIELOx1_ASAP7_75t_L tie_low (.L(m_axis_tvalid));
 assign m_axis_tlast = m_axis_tvalid;
 assign s_axil_awready = m_axis_tvalid;
 assign s_axil_wready = m_axis_tvalid;
 assign s_axil_arready = m_axis_tvalid;
 assign s_axil_bvalid = m_axis_tvalid;
 assign s_axil_rvalid = m_axis_tvalid;
endmodule
