# Revision B1 top: revision B0's settings
source $flow_dir/plumbago_b0/settings.tcl

# Spares are taken within this wire distance (um, Manhattan) of the logic
# they serve, so that each new net stays short against the slew limit
set eco_reach 60.0

# Hold of the new paths: a margin of 3 ps at every corner, as the routed
# repair of the other levels keeps, a spare buffer counted as 8 ps at FF, and
# at most six rounds
set hold_margin 3.0
set buffer_delay 8.0
set hold_rounds 6
