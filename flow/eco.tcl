# ECO round on the routed database: leftover setup, hold, slew and capacitance

source flow/common.tcl
source flow/scan_ports.tcl
open_routing_stage route
file delete -force $report_dir/eco_drc.rpt

# Names
# The clock tree stage names each port buffer and its net after the port, brackets and
# all, and the netlist and SPEF writers then read those brackets as bus bits: sign-off
# found 570 nets without parasitics. Every such cell and net, except the ports' own
# nets, gets the name with underscores.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {(^|[^\\])[][]} $name]} {
        $inst rename [string map {[ _ ] _} $name]
        incr renamed
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![regexp {(^|[^\\])[][]} $name]} continue
    if {$name in [lmap bterm [$net getBTerms] { $bterm getName }]} continue
    $net rename [string map {[ _ ] _} $name]
    incr renamed
}
puts "eco: $renamed cells and nets renamed"

# Databases are saved before each extraction, because extract_parasitics drops the
# router's patch wires: run 8's ECO database, saved after it, had 16,052 V1 enclosure
# and 4,000 corner spacing violations that the router had fixed.
save_stage eco

extract_corners $build_dir/eco.spef
read_stage_constraints
set before [violations]
puts "eco: before [dict get $before setup] ps setup, [dict get $before hold] ps hold,\
    [dict get $before slew] slew and [dict get $before capacitance] capacitance violations"

# Setup is repaired up to 25 ps and hold up to 12 ps, so that the worst slacks stay at
# or above release 1.0's (+11.3 ps of setup at SS and +4.5 ps of hold at FF) once the whole
# design is routed again. In run 13 the repair reached +15.7 and +7.0 ps on the old wires,
# and the new route and extraction gave +7.6 and +3.4 ps.
set setup_margin 25
set hold_margin 12
if {[dict get $before setup] >= $setup_margin && [dict get $before hold] >= $hold_margin
        && [dict get $before slew] == 0 && [dict get $before capacitance] == 0} {
    puts "eco: nothing to repair"
    set after $before
} else {
    # Only new and resized cells may move, so every placed cell is locked first.
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    # Cells before the repair, with their places and nets
    set before_cells {}
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
        }
        dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }

    # Repair
    # Pin swaps are left out, since they change nets without changing any cell.
    # repair_design reads new wires by estimate, which on run 8 was too low: it buffered
    # one clock gate enable net to its slew limit, and once routed and extracted six
    # enable pins on it stood 1.7 to 3.2 ps over the 320 ps limit. It therefore repairs
    # to 10% under the limits.
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }

    # Where the locked cells left no legal site for a new one (two overlaps in run 13), the
    # old cells may move too, since every wire is routed again below.
    if {[catch {check_placement} message]} {
        puts "eco: $message, legalised again with every cell free"
        detailed_placement
        check_placement
    }

    # Cells added, resized, moved or removed, and the nets on their pins
    set edits 0
    set touched {}
    set present {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set present $name 1
        if {[dict exists $before_cells $name]} {
            lassign [dict get $before_cells $name] master location
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
        }
        incr edits
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
        }
    }
    dict for {name entry} $before_cells {
        if {[dict exists $present $name]} continue
        incr edits
        foreach net [lindex $entry 2] { dict set touched $net 1 }
    }
    global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
    puts "eco: $edits cells added, resized, moved or removed, on [dict size $touched] nets"

    # Rerouting
    # Detailed routing beside the old wires, with only the touched nets removed, ended in
    # 1.6 million violations and a crash here, so every signal wire is removed and the
    # whole design is routed again along the new guides.
    if {$edits} {
        set route_arguments [list -output_drc $report_dir/eco_drc.rpt -verbose 1]
        foreach net [$block getNets] {
            set wire [$net getWire]
            if {$wire ne "NULL" && ![$net isSpecial]} { odb::dbWire_destroy $wire }
        }
        detailed_route {*}$route_arguments
        for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
            repair_antennas
            detailed_route {*}$route_arguments
        }
        global_connect
        save_stage eco
        extract_corners $build_dir/eco.spef
    }
    set after [violations]
}

# Every signal net with more than one pin must have wires, and the router's own
# violations are counted.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set markers 0
if {[file exists $report_dir/eco_drc.rpt]} {
    set channel [open $report_dir/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
write_stage_summary eco $before $after [list \
    [format "%-22s %10d" "router violations" $markers] \
    [format "%-22s %10d" "unrouted nets" $unrouted]]

report_checks -corner ss -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $report_dir/eco_setup.txt
report_checks -corner ff -path_delay min -group_path_count 10 -format full_clock_expanded \
    > $report_dir/eco_hold.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_electrical.txt
if {$unrouted} { error "$unrouted nets are not routed" }
