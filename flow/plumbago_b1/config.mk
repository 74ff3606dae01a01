# Revision B1 of the top: the RTL as eco/rtl.patch changes it, synthesized
# for the equivalence checks only, since the layout is B0's with the change
# made on its spares
plumbago_b1_BUILD := $(BUILD_ROOT)/plumbago_b1
plumbago_b1_SOURCE := $(plumbago_b1_BUILD)/source
plumbago_b1_RTL := $(patsubst $(ROOT_DIR)/%,$(plumbago_b1_SOURCE)/%,$(plumbago_RTL))
plumbago_b1_BLACKBOXES :=
plumbago_b1_BLOCK_LEFS := $(plumbago_b0_BLOCK_LEFS)
plumbago_b1_BLOCK_LIBS := $(plumbago_b0_BLOCK_LIBS)
plumbago_b1_LANE_LIBS := $(plumbago_b0_LANE_LIBS)
plumbago_b1_BLOCK_GDS := $(plumbago_b0_BLOCK_GDS)
