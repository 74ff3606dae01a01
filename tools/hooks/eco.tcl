# ECO repair on extracted wires: setup on the paths that the pin move made
# late, with 25 ps in hand, since the repair touches only those. Hold is
# repaired only where it fails (a margin just under zero), so the router
# pads no base path that met hold. Slew and load repair is left out, so
# no net that the ECO did not touch is buffered.
global platform
repair_routed_timing -skip_design -setup_margin 25 -hold_margin -0.001 \
  -extract_args "-ext_model_file $platform/rcx_patterns.rules"
