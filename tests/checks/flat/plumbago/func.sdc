# One clock for the flat timing test

create_clock -name core_clk -period 952 [get_ports clk]
