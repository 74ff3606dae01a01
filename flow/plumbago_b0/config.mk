# Revision B0 of the top: the top's netlist, laid out again with spare cells
# around seven copies of the B0 lane, with the base top's outline and pins
plumbago_b0_RTL := $(plumbago_RTL)
plumbago_b0_BLACKBOXES :=
plumbago_b0_BLOCK_LEFS := $(BUILD_ROOT)/lane_b0/views/lane.lef
plumbago_b0_BLOCK_LIBS := $(foreach corner,ss tt ff,$(ROOT_DIR)/flow/lane_b0/views/lane_$(corner).lib)
plumbago_b0_LANE_LIBS := $(foreach corner,ss tt ff,$(BUILD_ROOT)/lane_b0/views/lane_$(corner).lib)
plumbago_b0_BLOCK_GDS := $(BUILD_ROOT)/lane_b0/7_final.gds
plumbago_b0_PLACE_SCRIPTS := $(FLOW_DIR)/place_spares.tcl $(FLOW_DIR)/spares.tcl
plumbago_b0_FLOORPLAN_INPUTS := $(BUILD_ROOT)/plumbago/2_floorplan.def $(ROOT_DIR)/flow/plumbago/floorplan.tcl \
  $(ROOT_DIR)/flow/plumbago/settings.tcl $(ROOT_DIR)/flow/plumbago/pdn.tcl $(ROOT_DIR)/flow/copy_pins.tcl
