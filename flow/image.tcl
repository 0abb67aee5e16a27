# Picture of the placed block

source flow/common.tcl
read_db $build_dir/place.odb

# Cells, macros and pins, without the power grid
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build_dir/reports/place.png
