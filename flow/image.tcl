# Picture of a saved stage, from its DEF
source $::env(FLOW_DIR)/common.tcl

set stage $::env(STAGE)
read_def $build/$stage.def
# IMAGE_AREA {x0 y0 x1 y1} in um draws only that part, at a finer resolution
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  save_image -area $::env(IMAGE_AREA) -resolution 0.04 \
    -display_option {{Instances/Physical/Fill cell} false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(IMAGE_FILE)
} else {
  save_image -resolution 0.1 -display_option {{Instances/Physical/Fill cell} false} $build/images/$stage.png
}
