# Eight-lane derivative: the frozen top RTL at eight lanes (the define
# PLUMBAGO_LANES), laid out with spare cells as revision B0 around eight
# copies of the B0 lane, in the base top's outline with its pins and four more
# scan chains
plumbago8_RTL := $(plumbago_RTL)
plumbago8_DEFINES := PLUMBAGO_LANES=8
plumbago8_BLACKBOXES :=
plumbago8_BLOCK_LEFS := $(BUILD_ROOT)/lane_b0/views/lane.lef
plumbago8_BLOCK_LIBS := $(foreach corner,ss tt ff,$(ROOT_DIR)/flow/lane_b0/views/lane_$(corner).lib)
plumbago8_LANE_LIBS := $(foreach corner,ss tt ff,$(BUILD_ROOT)/lane_b0/views/lane_$(corner).lib)
plumbago8_BLOCK_GDS := $(BUILD_ROOT)/lane_b0/7_final.gds
plumbago8_PLACE_SCRIPTS := $(FLOW_DIR)/place_spares.tcl $(FLOW_DIR)/spares.tcl $(ROOT_DIR)/flow/plumbago8/port_buffers.tcl
plumbago8_FLOORPLAN_INPUTS := $(BUILD_ROOT)/plumbago/2_floorplan.def $(ROOT_DIR)/flow/plumbago/floorplan.tcl \
  $(ROOT_DIR)/flow/plumbago/settings.tcl $(ROOT_DIR)/flow/plumbago/pdn.tcl $(ROOT_DIR)/flow/copy_pins.tcl \
  $(ROOT_DIR)/flow/plumbago_b0/settings.tcl $(ROOT_DIR)/flow/plumbago8/channels.tcl
plumbago8_ROUTE_INPUTS := $(ROOT_DIR)/flow/plumbago_fast/routed.tcl
