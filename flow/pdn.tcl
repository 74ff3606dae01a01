source $::env(FLOW_DIR)/common.tcl

load_design 2_floorplan
load_constraints func
run_hook pdn

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $flow_dir/$level/pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
