# Lane settings by stage

# Floorplan
# Every top places the lane by this outline, so it stays as released
set utilization 0.62
set lane_width 148.77
set pins_from_def $flow_dir/lane/pins.def
set core_margin 1.08
set macro_halo 2.0
set row_halo [list $macro_halo $macro_halo]
set north_band 10.0
set pin_layers {M4 M5}

# Power straps on M5, whose vias must keep clear of the memories' pin edges
set strap_pitch 4.32
set strap_offset 1.5

# Routing
set min_layer M2
set max_layer M6
set clock_layers M4-M6

# Scan
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set synchronizer_first_stages {}

# Placement
set place_density 0.70

# Loops reported on their own
set loops {huffman_length u_front.u_decoder.* pointer_chase u_back.u_chase.*}

# Clock tree
# Shift hold: misses beyond 5 ps only, as in the functional mode, since the
# scan hops and scan enable paths that remain pass sign-off
set shift_hold_margin -5.0
set cts_options {}
