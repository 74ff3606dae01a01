# Top sources and blocks: the lane is a hardened block, read as its abstract,
# its timing views at each corner and its layout. Every top is laid out
# against the lane's timing views of release 1.4 (flow/LANE/views, written by
# scripts/freeze_lane_views.sh), so that a change inside the lane that keeps
# its pins leaves the tops' layouts as they are; LANE_LIBS are the views of
# the lane as built, which sign-off and the hand-off views read.
plumbago_RTL := $(sort $(wildcard $(ROOT_DIR)/rtl/common/*.sv)) \
  $(sort $(wildcard $(ROOT_DIR)/rtl/top/*.sv))
plumbago_BLACKBOXES :=
plumbago_BLOCK_LEFS := $(BUILD_ROOT)/lane/views/lane.lef
plumbago_BLOCK_LIBS := $(foreach corner,ss tt ff,$(ROOT_DIR)/flow/lane/views/lane_$(corner).lib)
plumbago_LANE_LIBS := $(foreach corner,ss tt ff,$(BUILD_ROOT)/lane/views/lane_$(corner).lib)
plumbago_BLOCK_GDS := $(BUILD_ROOT)/lane/7_final.gds
