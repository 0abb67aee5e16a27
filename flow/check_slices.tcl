# Share of the slice registers still within 2 um of their scripted sites

source flow/common.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set tolerance 2.0
set target 0.95

set total 0
set kept 0
set moved {}
set map [open $build_dir/slice_map.txt]
while {[gets $map line] >= 0} {
    lassign [split $line] name x y
    incr total
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        lappend moved [list 1e9 $name]
        continue
    }
    lassign [$inst getLocation] now_x now_y
    set distance [expr {hypot([microns $now_x] - $x, [microns $now_y] - $y)}]
    if {$distance <= $tolerance} {
        incr kept
    } else {
        lappend moved [list $distance $name]
    }
}
close $map

set share [expr {$total ? double($kept) / $total : 0.0}]
puts [format "slice registers within %.1f um of their sites on %s.odb: %d of %d (%.1f%%)" \
    $tolerance $stage $kept $total [expr {100 * $share}]]
foreach item [lrange [lsort -real -decreasing -index 0 $moved] 0 9] {
    puts [format "  moved %6s um  %s" [expr {[lindex $item 0] >= 1e9 ? "gone" : [format %.2f [lindex $item 0]]}] [lindex $item 1]]
}
if {$share < $target} {
    error [format "check_slices: %.1f%% within %.1f um, target %.0f%%" [expr {100 * $share}] $tolerance [expr {100 * $target}]]
}
