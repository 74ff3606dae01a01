# Repair on extracted wires after detailed routing, at every corner loaded:
# the tree's hold repair counted estimated wires, and routed hold at the fast
# corner came out a few ps short. The router's repair routes its changes itself.
global platform
repair_routed_timing -hold_margin 5 -extract_args "-ext_model_file $platform/rcx_patterns.rules"
