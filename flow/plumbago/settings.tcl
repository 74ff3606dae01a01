# Top settings by stage

# Floorplan
set block_master lane
set lane_channel 6.0
set die_margin 4.05
set row_halo [list [expr {$lane_channel / 2}] 0.54]
set spine_utilization 0.40
set aspect_target 2.0
set aspect_tolerance 0.10
set pin_layers {{M4 M6} M7}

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

# Clock tree: no tree waits for another to spare hold cells, which at this
# top chained over a hundred buffers onto the core clock
set cts_options {-no_tree_balance}
