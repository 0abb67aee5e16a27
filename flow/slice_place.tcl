# Bit-slice register placement

source flow/common.tcl
open_stage scan
set block [ord::get_db_block]

# Registers of band slice b, by bus: name, first bit, bit count (0 for all) and bits
# per column. Each slice takes its band's basis outputs, its committed taps and its FIR
# tap sums and output register.
proc slice_buses {band} {
    return [list \
        [list basis_square [expr {16 * $band}] 16 16] \
        [list basis_cube [expr {16 * $band}] 16 16] \
        [list "slice\[$band\].u_branch_fir.taps_used" 0 0 16] \
        [list "slice\[$band\].u_branch_fir.sum_i" 0 0 18] \
        [list "slice\[$band\].u_branch_fir.sum_q" 0 0 18] \
        [list fir_cube [expr {28 * $band}] 28 14]]
}

# Slice b is centred over capture buffer b and as wide as the buffers' spacing. The band
# bus runs west to east above the LMS strip that lies over the buffers.
set lms_strip 14.0
set column_pitch 2.7
set bit_rows 2
set tier_gap 1.08

set capture_buffers {}
foreach inst [find_macros] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set box [$inst getBBox]
    lappend capture_buffers [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $inst]
}
set capture_buffers [lsort -real -index 0 $capture_buffers]
set slice_width [expr {([lindex $capture_buffers end 0] - [lindex $capture_buffers 0 0]) / 3.0}]
set band_bus_y [expr {[microns [[[lindex $capture_buffers 0 1] getBBox] yMax]] + 2.0 + $lms_strip}]

# Rows by their lower edge, and the fixed cells (taps) already in them
set rows {}
foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
}
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# The site at or right of x in the row at y that a cell of this width can take; a tap in
# the way pushes the cell past it.
proc free_site {x y width} {
    global rows fixed block
    set x [dbu [expr {round($x / $::site_width) * $::site_width}]]
    if {![dict exists $rows $y]} { return {} }
    set site [dbu $::site_width]
    set taken [expr {[dict exists $fixed $y] ? [dict get $fixed $y] : {}}]
    for {set step 0} {$step < 40} {incr step} {
        set clear 1
        foreach span $taken {
            lassign $span left right
            if {$x < $right && $x + $width > $left} { set clear 0; set x $right; break }
        }
        if {!$clear} continue
        foreach row [dict get $rows $y] {
            set box [$row getBBox]
            if {$x >= [$box xMin] && $x + $width <= [$box xMax]} { return [list $x [$row getOrient]] }
        }
        set x [expr {$x + $site}]
    }
    return {}
}

# Register bits by bus name (the database escapes the brackets)
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\\\[(\d+)\\\]_reg$} [$inst getName] -> base bit]} {
        dict lappend registers [string map {\\ {}} $base] [list $bit $inst]
    }
}

# Placement
# Each column holds one bus slice in bit order, the LSB in the row nearest the band bus.
# Columns fill the slice from west to east, and a second tier starts above the first
# when the slice is full.
set map [open $build_dir/slice_map.txt w]
set row_step [expr {$bit_rows * $row_height}]
foreach entry $capture_buffers band {0 1 2 3} {
    set centre [lindex $entry 0]
    set west [expr {$centre - $slice_width / 2.0 + $column_pitch / 2.0}]
    set columns_per_tier [expr {int($slice_width / $column_pitch)}]
    set column 0
    set tier_y [expr {ceil($band_bus_y / $row_height) * $row_height}]
    set tier_height 0
    set placed 0
    foreach bus [slice_buses $band] {
        lassign $bus name first count per_column
        set bits {}
        if {[dict exists $registers $name]} {
            foreach item [dict get $registers $name] {
                lassign $item bit inst
                if {$bit >= $first && ($count == 0 || $bit < $first + $count)} {
                    lappend bits [list [expr {$bit - $first}] $inst]
                }
            }
        }
        if {![llength $bits]} { error "no registers of $name found for slice $band" }
        set bits [lsort -integer -index 0 $bits]
        for {set start 0} {$start < [llength $bits]} {incr start $per_column} {
            if {$column == $columns_per_tier} {
                set column 0
                set tier_y [expr {$tier_y + $tier_height + $tier_gap}]
                set tier_height 0
            }
            set x [expr {$west + $column * $column_pitch}]
            set height [expr {$per_column * $row_step}]
            set tier_height [expr {max($tier_height, $height)}]
            set index 0
            foreach item [lrange $bits $start [expr {$start + $per_column - 1}]] {
                set inst [lindex $item 1]
                set y [dbu [expr {$tier_y + $index * $row_step}]]
                set site [free_site $x $y [[$inst getMaster] getWidth]]
                if {![llength $site]} { error "no site for [$inst getName] near $x [microns $y]" }
                lassign $site site_x orient
                $inst setOrient $orient
                $inst setLocation $site_x $y
                $inst setPlacementStatus FIRM
                dict lappend fixed $y [list $site_x [expr {$site_x + [[$inst getMaster] getWidth]}]]
                puts $map [format "%s %.3f %.3f" [string map {\\ {}} [$inst getName]] [microns $site_x] [microns $y]]
                incr index
                incr placed
            }
            incr column
        }
    }
    puts "slice $band: $placed registers placed"
}
close $map

save_stage slices
