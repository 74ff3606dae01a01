# Lane sources and blocks
lane_RTL := $(sort $(wildcard $(ROOT_DIR)/rtl/common/*.sv)) $(sort $(wildcard $(ROOT_DIR)/rtl/lane/*.sv))
lane_BLACKBOXES :=
lane_BLOCK_LEFS :=
lane_BLOCK_LIBS :=
lane_BLOCK_GDS :=
lane_FLOORPLAN_INPUTS := $(ROOT_DIR)/flow/lane/pins.def $(ROOT_DIR)/flow/copy_pins.tcl
