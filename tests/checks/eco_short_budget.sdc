# Bad input of the ECO's targets check: the input stream at 450 ps, under 52%
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 450 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
