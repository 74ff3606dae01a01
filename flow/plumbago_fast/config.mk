# Faster speed grade of the top: the top's RTL with the faster output buffer
# (rtl/fast), synthesized for 869 ps around seven copies of the faster lane,
# read as its abstract, timing views at each corner and layout. Its outline
# and pins are those of the base top's floorplan.
plumbago_fast_RTL := $(filter-out %/rtl/top/axis_output_buffer.sv,$(plumbago_RTL)) \
  $(sort $(wildcard $(ROOT_DIR)/rtl/fast/*.sv))
plumbago_fast_BLACKBOXES :=
plumbago_fast_BLOCK_LEFS := $(BUILD_ROOT)/lane_fast/views/lane.lef
plumbago_fast_BLOCK_LIBS := $(foreach corner,ss tt ff,$(ROOT_DIR)/flow/lane_fast/views/lane_$(corner).lib)
plumbago_fast_LANE_LIBS := $(foreach corner,ss tt ff,$(BUILD_ROOT)/lane_fast/views/lane_$(corner).lib)
plumbago_fast_BLOCK_GDS := $(BUILD_ROOT)/lane_fast/7_final.gds
# The base top's pins, and its floorplan and settings, which this level's own
# files source
plumbago_fast_FLOORPLAN_INPUTS := $(BUILD_ROOT)/plumbago/2_floorplan.def $(ROOT_DIR)/flow/plumbago/floorplan.tcl \
  $(ROOT_DIR)/flow/plumbago/settings.tcl $(ROOT_DIR)/flow/plumbago/pdn.tcl $(ROOT_DIR)/flow/copy_pins.tcl
