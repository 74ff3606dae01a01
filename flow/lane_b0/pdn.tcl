# Revision B0 lane: the lane's grid
source $flow_dir/lane/pdn.tcl
