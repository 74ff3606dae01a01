# Revision B0 lane: the lane's outline, memories and pins
source $flow_dir/lane/floorplan.tcl
source $flow_dir/copy_pins.tcl
