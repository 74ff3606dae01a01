# Revision B0 top: the base top's outline, lane places and pins
source $flow_dir/plumbago/floorplan.tcl
source $flow_dir/copy_pins.tcl
