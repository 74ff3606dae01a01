# Eight-lane derivative: the base top's outline, lane places and pins, with
# the eighth lane in the south-east place. The four new scan chains' pins
# fall under the base's east-edge constraint for scan_*, so the pin placer
# puts them among the other scan pins.
source $flow_dir/plumbago/floorplan.tcl
source $flow_dir/copy_pins.tcl
