# Lane, faster speed grade (1.15 GHz), functional mode

create_clock -name core_clk -period 869 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift is off in functional mode. scan_en is timed in the shift mode,
# where its buffer tree has the slow scan clock.
set_case_analysis 0 [get_ports scan_en]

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
# Every lane port is registered on both sides. The lane keeps the same 250 ps
# each way as at 952 ps, and the spine wires and the top's column stages get
# the rest of the shorter period, 619 ps, which the top's spine paths had to
# spare (see the plan, section Faster speed grade).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inside 250
set spine [expr {869 - $inside}]
set_input_delay {*}$outside -max $spine [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $spine [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
