# Macro placement along the south edge

# Keep-outs
# Cells stay 5 um clear of a macro's sides, which gives its pin edge a channel for the
# pin escapes, and 2 um clear of its top.
set macro_side_clearance 5.0
set macro_top_clearance 2.0

# Columns from west to east: analysis bank, tap store, slices 0 to 3, output registers
# The analysis bank (capture, filter bank, transform) holds about a third of the logic.
set bank_column_share 0.27
set output_strip 6.0

lassign [[$block getCoreArea] ll] core_x core_y
set core_x [microns $core_x]
set core_y [microns $core_y]
set core_right [microns [[$block getCoreArea] xMax]]
set core_width [expr {$core_right - $core_x}]

proc on_site {x} {
    global site_width
    return [expr {round($x / $site_width) * $site_width}]
}

# The macros are found by master. A capture buffer's band is the first index in its name.
set tap_store {}
set capture_buffers {}
foreach inst [find_macros] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend tap_store $inst }
        fakeram_256x64 {
            if {![regexp {(\d+)} $name -> band]} { error "no band index in capture buffer $name" }
            lappend capture_buffers [list $band $inst]
        }
    }
}
set capture_buffers [lsort -integer -index 0 $capture_buffers]
if {[llength $tap_store] != 1 || [llength $capture_buffers] != 4} {
    error "expected one tap store and four capture buffers, found [llength $tap_store] and [llength $capture_buffers]"
}

# Tap store
# Mirrored (MY), its pin edge faces east onto the bank loader and the LMS strip.
set tap_store [lindex $tap_store 0]
set tap_store_x [on_site [expr {$core_x + $bank_column_share * $core_width}]]
place_macro -macro_name [$tap_store getName] -location [list $tap_store_x $core_y] -orientation MY
set tap_store_width [microns [[$tap_store getMaster] getWidth]]

# Capture buffers
# Buffer b is centred under slice b, upright, with its pins and channel on the west.
set slices_x [expr {$tap_store_x + $tap_store_width + $macro_side_clearance}]
set slice_width [expr {($core_right - $output_strip - $slices_x) / 4.0}]
foreach entry $capture_buffers {
    lassign $entry band inst
    set width [microns [[$inst getMaster] getWidth]]
    set x [on_site [expr {$slices_x + ($band + 0.5) * $slice_width - $width / 2.0}]]
    place_macro -macro_name [$inst getName] -location [list $x $core_y] -orientation R0
}

# Keep-out blockages
foreach inst [find_macros] {
    set box [$inst getBBox]
    set left [expr {max([microns [$box xMin]] - $macro_side_clearance, $core_x)}]
    set right [expr {min([microns [$box xMax]] + $macro_side_clearance, $core_right)}]
    set top [expr {[microns [$box yMax]] + $macro_top_clearance}]
    create_blockage -region [list $left $core_y $right $top]
    $inst setPlacementStatus FIRM
}
