# Top settings by stage

# Floorplan
set block_master lane
set lane_channel 6.0
set die_margin 4.05
set row_halo [list [expr {$lane_channel / 2}] 0.54]
# The spine is a row of lane pin edges with all the top's logic between
# them. At 40% it was 15.9 um tall and the router could not finish in it.
set spine_utilization 0.32
set aspect_target 2.0
set aspect_tolerance 0.10
set pin_layers {{M4 M6} M7}
# Width of the edge that the 75 output stream pins take
set output_pin_span 22.0

# Routing
set min_layer M2
set max_layer M7
set clock_layers M4-M7

# Scan
set lane_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set synchronizer_first_stages {u_core_reset.sample_n* u_axil_reset.sample_n*}

# Placement
set place_density 0.60
set macro_halo 0.54

# The core and register bus clock trees meet at the register file. The SDC
# carries the divider's window as uncertainty, so no source latency is left out.
set balanced_registers u_register_file.*
set late_source_latency {}

# The register bus tree drives 70 registers and comes out 30 to 50 ps ahead
# of the core tree at the register file: delay cells at its root, one at a
# time, until it is less than 10 ps ahead
set register_tree_buffer BUFx4_ASAP7_75t_L
set register_tree_tolerance 10.0
set register_tree_buffer_limit 6

# Shift hold gets no repair after routing. Sign-off read the scan enable's
# path into the register file 4 ps worse than the flow (-0.3 ps at FF with
# misses beyond 5 ps fixed), so the tree stage repairs shift to a 5 ps margin.
set shift_hold_margin 5.0

# Clock tree: no tree waits for another to spare hold cells, which at this
# top chained over a hundred buffers onto the core clock
set cts_options {-no_tree_balance}
