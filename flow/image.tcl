# Picture of the placed or routed block

source flow/common.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
read_db $build_dir/$stage.odb

# Cells, macros, pins and wires, without the power grid
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build_dir/reports/$stage.png
