# Eight-lane derivative: the top's grid
source $flow_dir/plumbago/pdn.tcl
