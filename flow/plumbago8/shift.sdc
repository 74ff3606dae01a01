# Top, scan shift mode

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# scan_mode high moves the register bus flops onto clk, so every chain
# shifts on scan_clk. scan_en stays a timed input.
set_case_analysis 1 [get_ports scan_mode]

# The tester holds axil_clk low while scanning. The mux is built from gates
# with a term that scan_mode alone does not cut, so the unused clock input is
# held as well.
set_case_analysis 0 [get_ports axil_clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets: 6 ns of the 10 ns shift period outside, on every port
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set timed_inputs [get_ports -filter "direction == input" {rst_n axil_rst_n s_axis_* m_axis_tready s_axil_* scan_en scan_in*}]
set_input_delay {*}$scan -max 6000 $timed_inputs
set_input_delay {*}$scan -min 0 $timed_inputs
set_output_delay {*}$scan -max 6000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
