# Lane, scan shift mode

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Derates
set memories [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Port environment. The timing views are written with timing_views set and
# without the driving cell, which the view writer would count into every arc.
if {[info exists ::timing_views]} {
  set_input_transition 20 [all_inputs]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# scan_mode drives no cell in the lane (the clock mux is at the top), so it
# needs no case analysis here. scan_en stays a timed input, and its buffer tree
# gets 4 ns of the 10 ns shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set inside 4000
set spine [expr {10000 - $inside}]
set_input_delay {*}$outside -max $spine [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $spine [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
