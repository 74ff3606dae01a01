source $::env(FLOW_DIR)/common.tcl

load_design 6_route
set ::clock_tree_built 1
load_constraints func
set_propagated_clock [all_clocks]
run_hook final

# Filler, then the supply pins of every new cell
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL}
global_connect
check_placement -report_file_name $build/reports/7_final_placement.rpt

# Decap cells beside wires can break spacing, so the router's checker runs again
detailed_route -check_only -output_drc $build/reports/7_final_drc.rpt
set wiring_faults [check_wiring]

save_stage 7_final

# ASAP7 has one set of extraction rules, so one SPEF serves every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_final.spef

source $flow_dir/layout_checks.tcl
