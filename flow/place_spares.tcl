# Placement with spare cells: the shared placement, with the spares placed and
# fixed after the first global placement, so that they join the scan chains
source $::env(FLOW_DIR)/common.tcl

load_design 3_pdn
load_constraints func
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICGx*DC*}
run_hook place

# First placement, the spares beside its logic, then the scan chains by location
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl

# Port buffers, buffer trees, legalization and setup repair. Every port gets
# its own buffer, since sign-off wants one between a port and its logic. The
# functional mode holds the scan enable at 0, and the repair leaves constant
# nets alone, so the case is lifted while the buffer trees are built and the
# scan enable gets its tree too.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
buffer_ports -inputs -outputs

# A level may put port buffers into its fences (a script of its own)
if {[info exists port_buffers_script]} {
  source $port_buffers_script
}

# Setup repair may rebuild the logic behind a port and drop its buffer (it put
# an OA21 straight on m_axis_tready), so each net between a port and its one
# buffer stays as it is
foreach port [get_ports *] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net]
  if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
    set_dont_touch $net
  }
}
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage 4_place func
save_stage 4_place
