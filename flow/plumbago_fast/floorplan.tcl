# Faster top: the base top's outline and lane places, and every pin where the
# base top's floorplan put it, so that the chip takes either grade in one place
source $flow_dir/plumbago/floorplan.tcl
source $flow_dir/copy_pins.tcl
