# ECO 1's hold reading before its route, made again
# The nets that the route laid (reports/eco1_route_nets.txt) lose their wires and get their
# global-route estimate as a lumped load, as in the route stage's reading before the route.
# STAGE=cells reads the database saved before the route. STAGE=eco reads the routed one,
# and then also lumps each net's routed capacitance. Run with BUILD_DIR=build/heq_eco1.

source flow/common.tcl
source flow/scan_ports.tcl
set stage $::env(STAGE)
open_stage $stage
read_stage_constraints
set block [ord::get_db_block]

proc wire_capacitance {name} {
    sta::redirect_string_begin
    report_net -digits 6 [get_full_name [sta::find_net $name]]
    regexp {Wire capacitance: ([0-9.e+-]+?)(?:-[0-9.e+]+)?\s} [sta::redirect_string_end] -> cap
    return $cap
}

proc report_hold {label} {
    sta::arrivals_invalid
    puts [format "%s: worst hold at FF %.1f ps, worst setup at SS %.1f ps" $label \
        [sta::worst_slack -min -corner ff] [sta::worst_slack -max -corner ss]]
    report_checks -corner ff -path_delay min -group_path_count 5 -format end
    report_checks -corner ff -path_delay min -group_path_count 2 -format full_clock_expanded -fields {cap slew fanout}
}

# Routed
set channel [open $build_dir/reports/eco1_route_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel
set caps {}
if {$stage eq "eco"} {
    extract_corners $build_dir/hold_before.spef
    foreach name $names { dict set caps $name [wire_capacitance $name] }
    report_hold routed
}

# Global-route estimates, with the route stage's settings
# As in the stage, only the rerouted nets are without wires when the design is routed
# globally.
foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach net [$block getNets] { $net clearGuides }
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100
estimate_parasitics -global_routing
set estimates {}
foreach name $names { dict set estimates $name [wire_capacitance $name] }
set channel [open $build_dir/reports/hold_before_caps_$stage.txt w]
foreach name $names { puts $channel "$name [dict get $estimates $name] [expr {[dict exists $caps $name] ? [dict get $caps $name] : {-}}]" }
close $channel

# Lumped, at the routed capacitance and at the estimate
extract_corners $build_dir/hold_before.spef
set variants [list "lumped at estimated capacitance" $estimates]
if {$stage eq "eco"} { set variants [concat [list "lumped at routed capacitance" $caps] $variants] }
foreach {label loads} $variants {
    dict for {name cap} $loads { set_load $cap [sta::find_net $name] }
    report_hold $label
}
