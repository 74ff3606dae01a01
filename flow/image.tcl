# Picture of a saved stage, from its DEF
source $::env(FLOW_DIR)/common.tcl

set stage $::env(STAGE)
read_def $build/$stage.def
save_image -resolution 0.1 -display_option {{Instances/Physical/Fill cell} false} $build/images/$stage.png
