source $::env(FLOW_DIR)/common.tcl

load_design 1_synth
load_constraints func
run_hook floorplan

# Outline, tracks, macros and pin regions of the level
source $flow_dir/$level/floorplan.tcl

# Taps, with rows cut around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1]

place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 1 -min_distance_in_tracks

# Scan flops in place of the plain ones
source $flow_dir/scan_swap.tcl

# A level may change the rows and fence cells once taps, pins and scan flops
# stand (a script of its own)
if {[info exists floorplan_finish_script]} {
  source $floorplan_finish_script
}

save_stage 2_floorplan
