# Revision B0 top: the top's grid
source $flow_dir/plumbago/pdn.tcl
