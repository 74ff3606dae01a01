# Faster lane: the lane's settings, with the changes of the faster grade below
source $flow_dir/lane/settings.tcl
