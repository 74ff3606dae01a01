# Top, functional mode

create_clock -name core_clk -period 952 [get_ports clk]

# axil_clk is clk divided by 2 in the clock controller, whose divider delays it
# by 0 to 40 ps. Sign-off measures a generated clock's latency itself and refuses
# a source latency that would replace it, so the window is carried as 40 ps of
# extra uncertainty between the two clocks, in both directions and for both checks.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_ports axil_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_uncertainty -setup 70 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 70 -from [get_clocks axil_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 48 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 48 -from [get_clocks axil_clk] -to [get_clocks core_clk]

# Scan is off: scan_mode low selects axil_clk for the register bus flops, and
# scan_en low holds every flop on its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Register bus clock mux: the one cell that the axil_clk port drives, behind
# the buffers that the clock tree puts in front of it
set register_clock_mux [get_cells -of_objects [get_pins -of_objects [get_nets axil_clk] -filter "direction == input"]]
set behind_buffers 1
while {$behind_buffers} {
  set behind_buffers 0
  set next {}
  foreach cell $register_clock_mux {
    if {[string match *BUF* [get_property $cell ref_name]]} {
      set behind_buffers 1
      set load_pins [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"]
      foreach pin $load_pins {
        lappend next [get_full_name [get_cells -of_objects $pin]]
      }
    } else {
      lappend next [get_full_name $cell]
    }
  }
  set register_clock_mux [get_cells [lsort -unique $next]]
}

# The mux is built from gates, with a term that case analysis on scan_mode
# can't cut, so core_clk is stopped at the mux output.
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] [get_pins -of_objects $register_clock_mux -filter "direction == output"]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axil [at_mean_arrival axil_clk]

set stream_in [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -max 380 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

set stream_out [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -max 620 $stream_out
set_output_delay {*}$core -min 0 $stream_out
set_input_delay {*}$core -max 620 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

set register_budget [expr {0.45 * 1904}]
set register_in [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set register_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_input_delay {*}$axil -max $register_budget $register_in
set_input_delay {*}$axil -min 0 $register_in
set_output_delay {*}$axil -max $register_budget $register_out
set_output_delay {*}$axil -min 0 $register_out

# Resets: half the period outside
set_input_delay {*}$core -max 476 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$axil -max 952 [get_ports axil_rst_n]
set_input_delay {*}$axil -min 0 [get_ports axil_rst_n]

# Scan data only shifts in the shift mode. Here the chains cross the die to
# the far lanes, so the tester side keeps 100 ps and the wires get the rest.
set_input_delay {*}$core -max 100 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 100 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
