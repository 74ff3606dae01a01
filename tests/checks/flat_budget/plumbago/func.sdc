# One clock, and a budget that counts from the mean clock arrival

create_clock -name core_clk -period 952 [get_ports clk]
source /opt/signoff/sdc.tcl
set_output_delay [at_mean_arrival core_clk] -max 380 [get_ports result]
