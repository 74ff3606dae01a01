# Revision B0 of the lane: the lane's netlist, laid out again with spare cells
# (see flow.mk: it takes the lane's synthesis unchanged)
lane_b0_RTL := $(lane_RTL)
lane_b0_BLACKBOXES :=
lane_b0_BLOCK_LEFS :=
lane_b0_BLOCK_LIBS :=
lane_b0_BLOCK_GDS :=
lane_b0_PLACE_SCRIPTS := $(FLOW_DIR)/place_spares.tcl $(FLOW_DIR)/spares.tcl
lane_b0_FLOORPLAN_INPUTS := $(ROOT_DIR)/flow/lane/pins.def $(BUILD_ROOT)/lane/2_floorplan.def $(ROOT_DIR)/flow/copy_pins.tcl $(ROOT_DIR)/flow/lane/floorplan.tcl $(ROOT_DIR)/flow/lane/settings.tcl $(ROOT_DIR)/flow/lane/pdn.tcl
