# Top sources and blocks: the lane is a hardened block, read as its abstract and timing view
plumbago_RTL := $(sort $(wildcard $(ROOT_DIR)/rtl/common/*.sv)) \
  $(sort $(wildcard $(ROOT_DIR)/rtl/top/*.sv))
plumbago_BLACKBOXES :=
plumbago_BLOCK_LEFS := $(BUILD_ROOT)/lane/views/lane.lef
plumbago_BLOCK_LIBS := $(BUILD_ROOT)/lane/views/lane_ss.lib
