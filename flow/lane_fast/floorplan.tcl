# Faster lane: the lane's outline, memories and pins, from the same netlist
source $flow_dir/lane/floorplan.tcl
