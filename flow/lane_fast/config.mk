# Faster speed grade of the lane: the lane's netlist, laid out again for
# 869 ps (see flow.mk: it takes the lane's synthesis unchanged)
lane_fast_RTL := $(lane_RTL)
lane_fast_BLACKBOXES :=
lane_fast_BLOCK_LEFS :=
lane_fast_BLOCK_LIBS :=
lane_fast_BLOCK_GDS :=
# The lane's floorplan and settings, which this level's own files source
lane_fast_FLOORPLAN_INPUTS := $(ROOT_DIR)/flow/lane/floorplan.tcl $(ROOT_DIR)/flow/lane/settings.tcl $(ROOT_DIR)/flow/lane/pdn.tcl \
  $(ROOT_DIR)/flow/lane/pins.def $(ROOT_DIR)/flow/copy_pins.tcl
