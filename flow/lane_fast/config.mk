# Faster speed grade of the lane: the lane's netlist, laid out again for
# 869 ps (see flow.mk: it takes the lane's synthesis unchanged)
lane_fast_RTL := $(lane_RTL)
lane_fast_BLACKBOXES :=
lane_fast_BLOCK_LEFS :=
lane_fast_BLOCK_LIBS :=
lane_fast_BLOCK_GDS :=
