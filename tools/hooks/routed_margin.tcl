# Repair on extracted wires with setup in hand: sign-off read the faster
# top's ready paths 2.5 ps worse than this session, so setup is repaired to a
# 5 ps margin and hold to 3 ps.
global platform
repair_routed_timing -setup_margin 5 -hold_margin 3 -extract_args "-ext_model_file $platform/rcx_patterns.rules"
