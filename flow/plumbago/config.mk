# Top sources and blocks: the lane is a hardened block, read as its abstract,
# its timing views at each corner and its layout
plumbago_RTL := $(sort $(wildcard $(ROOT_DIR)/rtl/common/*.sv)) \
  $(sort $(wildcard $(ROOT_DIR)/rtl/top/*.sv))
plumbago_BLACKBOXES :=
plumbago_BLOCK_LEFS := $(BUILD_ROOT)/lane/views/lane.lef
plumbago_BLOCK_LIBS := $(foreach corner,ss tt ff,$(BUILD_ROOT)/lane/views/lane_$(corner).lib)
plumbago_BLOCK_GDS := $(BUILD_ROOT)/lane/7_final.gds
