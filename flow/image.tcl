# Picture of the placed or routed block

source flow/common.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
read_db $build_dir/$stage.odb
set width 1600

# Cells of a change
# The GUI's highlight is not available in batch mode, so their centres are written in the
# picture's pixels, over the whole die, for the picture target to circle.
set area {}
if {[info exists ::env(IMAGE_MARK)]} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set area [list -area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]]
    set scale [expr {double($width) / ([$die xMax] - [$die xMin])}]
    set height [expr {round(([$die yMax] - [$die yMin]) * $scale)}]
    set channel [open $build_dir/reports/${stage}_marks.txt w]
    foreach inst [$block getInsts] {
        if {![string match $::env(IMAGE_MARK) [$inst getName]]} continue
        set box [$inst getBBox]
        puts $channel [format "%d %d" [expr {round(([$box xMin] + [$box xMax]) / 2.0 * $scale)}] \
            [expr {$height - round(([$box yMin] + [$box yMax]) / 2.0 * $scale)}]]
    }
    close $channel
}

# Cells, macros, pins and wires, without the power grid
save_image -width $width {*}$area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build_dir/reports/$stage.png
