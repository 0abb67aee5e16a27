# Worst setup path of every endpoint under a slack bound, at SS, on a placed or routed database
# STAGE names the database, SLACK_BOUND the bound in ps, and OUT the list written.

source flow/common.tcl
open_stage $::env(STAGE)
if {$::env(STAGE) ni {floorplan pdn scan slices place}} { set ::clock_tree_built 1 }
read_mode_sdc func

# Parasitics
# Routed databases are extracted, the others estimated from placement.
if {$::env(STAGE) in {route eco final}} {
    extract_corners $build_dir/endpoint_slacks.spef
} else {
    estimate_parasitics -placement
}

# Endpoints under the bound, then the worst path into each
set rows {}
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $::env(SLACK_BOUND)} continue
    lappend rows [list $slack $pin]
}
set channel [open $::env(OUT) w]
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack pin
    set path [lindex [find_timing_paths -path_delay max -corner ss -to $pin] 0]
    puts $channel [format "%.1f\t%s\t%s" $slack [get_full_name [get_property $path startpoint]] [get_full_name $pin]]
}
close $channel
puts "endpoint_slacks: [llength $rows] endpoints under $::env(SLACK_BOUND) ps written to $::env(OUT)"
