# Repair on extracted wires after detailed routing, at every corner loaded.
# The tree's hold repair fixes only misses beyond 5 ps on estimated wires,
# which read hold 10 to 25 ps worse than extraction, so most hold cells go in
# here. The 3 ps margin covers the 0.5 to 1 ps by which sign-off and flat
# timing read hold worse than this session. The router's repair routes its
# changes itself.
global platform
repair_routed_timing -hold_margin 3 -extract_args "-ext_model_file $platform/rcx_patterns.rules"
