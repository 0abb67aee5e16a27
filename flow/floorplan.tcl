# Floorplan: outline, rows, pins, macros and taps

source flow/common.tcl
set_thread_count $threads
read_platform
read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]

# Outline
# The core is a 1.5:1 rectangle that the synthesized cells and the macros fill to 48%.
# Its height is an even number of rows, so that the width is a whole number of sites.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set rows [expr {2 * round(sqrt($core_area / $core_aspect) / $row_height / 2)}]

# A level whose outline was fixed at its RTL freeze gives its row count instead.
if {[info exists fixed_core_rows]} { set rows $fixed_core_rows }
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($core_aspect * $core_height / $site_width) * $site_width}]

# The margin keeps the die at 1.5:1 too and leaves room to reach the edge pins.
set margin_y [expr {8 * $row_height}]
set margin_x [expr {$core_aspect * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Pins and macros
# The pin placer notes every snap to a track; the pins are put on tracks already.
suppress_message PPL 70
source flow/pins.tcl
source flow/macros.tcl

# Taps
# Rows beside and above the macros are cut back to their keep-outs. A row piece narrower
# than 14 um would get no tap, so such pieces are removed too.
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_side_clearance \
    -halo_width_y $macro_top_clearance \
    -row_min_width 14

save_stage floorplan
