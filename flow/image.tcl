# Picture of a saved stage, from its DEF
source $::env(FLOW_DIR)/common.tcl

read_def $build/$::env(STAGE).def
gui::set_display_controls "Instances/StdCells" visible [expr {$::env(STAGE) ne "3_pdn"}]
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -resolution 0.1 $build/images/$::env(STAGE).png
