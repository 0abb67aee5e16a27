# Global route, repair, antenna repair and detailed route

source flow/common.tcl
source flow/scan_ports.tcl
open_routing_stage cts
estimate_parasitics -placement
read_stage_constraints

# Global route
# A quarter of every signal layer's tracks is left to the detailed router. Global
# routing stops with an error on overflow, so no congested database goes on.
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
if {[catch {global_route -congestion_iterations 100 \
        -congestion_report_file $report_dir/route_congestion.rpt -verbose} message]} {
    write_db $build_dir/route_overflow.odb
    error "global route: $message"
}

# Repair at global route
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100

# The HB delay cells are freed for hold repair here too, as after the tree.
repair_hold 10 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_timing.rpt
# Cells added by the repairs get their supply pins on the supply nets.
global_connect
estimate_parasitics -global_routing
set global_summary [list \
    [format "%-30s %8.1f ps" "global route setup slack ss" [sta::worst_slack -max -corner ss]] \
    [format "%-30s %8.1f ps" "global route setup tns ss" [sta::total_negative_slack -max -corner ss]] \
    [format "%-30s %8.1f ps" "global route hold slack ff" [sta::worst_slack -min -corner ff]] \
    [format "%-30s %8d s" "global route" [expr {[clock seconds] - $stage_start}]]]
puts [join $global_summary \n]
write_guides $build_dir/route.guide
write_db $build_dir/global_route.odb

# Antennas
# The platform states no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $report_dir/route_antennas_global.txt]} {
    repair_antennas -iterations 5
    check_placement
}

# Detailed route
set detail_start [clock seconds]
set route_arguments [list -output_drc $report_dir/route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_arguments
}
check_antennas -report_file $report_dir/route_antennas.txt
set detail_time [expr {[clock seconds] - $detail_start}]

# Every signal net with more than one pin must have wires.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
    set channel [open $report_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}

set summary [concat $global_summary [list \
    [format "%-30s %8d" "router violations" $markers] \
    [format "%-30s %8d" "unrouted nets" $unrouted] \
    [format "%-30s %8d s" "detailed route" $detail_time] \
    [format "%-30s %8d s" "stage" [expr {[clock seconds] - $stage_start}]]]]
set channel [open $report_dir/route_summary.txt w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
if {$unrouted} { error "$unrouted nets are not routed" }

save_stage route
