# Route of the nets that ECO 1 added or changed, beside the kept wires of every other net

source flow/common.tcl
source flow/scan_ports.tcl

set input_stage cells
set output_stage eco
set base_dir [expr {[info exists ::env(BASE_DIR)] ? $::env(BASE_DIR) : "build/heq"}]
set base_database $base_dir/final.odb

open_routing_stage $input_stage
set drc_report $report_dir/eco1_route_drc.rpt
file delete -force $drc_report

# Base
# The base's final database is read into a database of its own and only read.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_database
set base_block [[$base_db getChip] getBlock]

# Cells
# Every base cell, taps included, must stand where the base has it, with the same master
# and orientation. New cells carry the prefix eco1_, and only fillers may be missing.
set cells_changed 0
set cells_added 0
set fillers_removed 0
foreach inst [$block getInsts] {
    set base_inst [$base_block findInst [$inst getName]]
    if {$base_inst eq "NULL"} {
        if {[string match eco1_* [$inst getName]]} { incr cells_added } else { incr cells_changed }
        continue
    }
    if {[[$base_inst getMaster] getName] ne [[$inst getMaster] getName]
            || [$base_inst getLocation] ne [$inst getLocation]
            || [$base_inst getOrient] ne [$inst getOrient]} {
        incr cells_changed
    }
}
foreach base_inst [$base_block getInsts] {
    if {[$block findInst [$base_inst getName]] ne "NULL"} continue
    if {[string match FILLER* [[$base_inst getMaster] getName]]} { incr fillers_removed } else { incr cells_changed }
}
if {$cells_changed} { error "eco1 route: $cells_changed base cells removed, moved or changed" }
puts "eco1 route: $cells_added cells added, $fillers_removed fillers removed"

# Touched nets
# A net is touched when its pins differ from those of the base's net of that name, or
# when the base has no such net. A net that the change removed takes its wire with it.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [$iterm getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set base_net [$base_block findNet [$net getName]]
    if {$base_net eq "NULL" || [net_pins $net] ne [net_pins $base_net]} { lappend touched $net }
}
set removed_nets 0
foreach base_net [$base_block getNets] {
    if {[$block findNet [$base_net getName]] eq "NULL"} { incr removed_nets }
}
set touched_names [lsort [lmap net $touched { $net getName }]]
puts "eco1 route: [llength $touched] nets touched, $removed_nets removed"
set channel [open $report_dir/eco1_route_nets.txt w]
puts $channel [join $touched_names \n]
close $channel

# Global route
# Opened from a database, the global router keeps no routes of its own, and incremental
# routing then reroutes nothing (0 nets in a trial, even after a cell was moved and moved
# back). The whole design is therefore routed globally as in the routing stage, and only
# the touched nets keep their guides, so that the detailed router has no other net to
# route. With the guides of every net it takes the whole design through track
# assignment again (run 7).
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -congestion_report_file $report_dir/eco1_route_congestion.rpt

# Nets over the new cells
# Kept wires on the lower layers over a new cell leave its pins too little room: in the
# first trial 73 markers stood among the flag logic's cells after 24 passes and did not
# clear when the 47 nets they named were routed again. Every untouched net whose global
# route runs on M1 to M3 over a new cell is therefore routed again as well, on its new
# guides.
set bucket [dbu 2.0]
set windows [dict create]
foreach inst [$block getInsts] {
    if {![string match eco1_* [$inst getName]]} continue
    set box [$inst getBBox]
    set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
        for {set y [expr {[$box yMin] / $bucket}]} {$y <= [$box yMax] / $bucket} {incr y} {
            dict lappend windows "$x $y" $window
        }
    }
}
proc over_new_cell {net} {
    global bucket windows
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ni {M1 M2 M3}} continue
        set box [$guide getBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        for {set x [expr {$x0 / $bucket}]} {$x <= $x1 / $bucket} {incr x} {
            for {set y [expr {$y0 / $bucket}]} {$y <= $y1 / $bucket} {incr y} {
                if {![dict exists $windows "$x $y"]} continue
                foreach window [dict get $windows "$x $y"] {
                    lassign $window wx0 wy0 wx1 wy1
                    if {$x0 < $wx1 && $wx0 < $x1 && $y0 < $wy1 && $wy0 < $y1} { return 1 }
                }
            }
        }
    }
    return 0
}
set touched_set [dict create]
foreach name $touched_names { dict set touched_set $name 1 }
set cleared {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched_set [$net getName]]} continue
    if {[over_new_cell $net]} {
        lappend cleared $net
        dict set touched_set [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
set touched [concat $touched $cleared]
set touched_names [lsort [dict keys $touched_set]]
puts "eco1 route: [llength $cleared] nets over the new cells routed again"
set channel [open $report_dir/eco1_route_nets.txt w]
puts $channel [join $touched_names \n]
close $channel

# Wire capacitance of the touched nets on their global routes, for the reading before
# the route below
estimate_parasitics -global_routing
set estimated_caps {}
foreach name $touched_names {
    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL"} continue
    sta::redirect_string_begin
    report_net -digits 6 [get_full_name $sta_net]
    if {[regexp {Wire capacitance: ([0-9.e+-]+?)(?:-[0-9.e+]+)?\s} [sta::redirect_string_end] -> cap]} {
        dict set estimated_caps $name $cap
    }
}

foreach net [$block getNets] {
    if {![dict exists $touched_set [$net getName]]} { $net clearGuides }
}

# Rules of the clock nets
# Reading back the kept wire of a net with a non-default rule, the router gives the rule
# to its via stubs as well and then chases the M1 spacing markers of the wider stubs into
# the nets around them. The rules (double spacing only) are therefore taken off every net
# that is not routed again, and put back after the route together with the base's wire,
# which the router writes again without them.
set ruled {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getName] in $touched_names} continue
    lappend ruled $net $rule
    $net setNonDefaultRule NULL
}

# Detailed route
# Fill cells and every other wire stay in place as obstacles. Where the router finds no
# access point for a pin (DRT-1231), which happens on nets the ECO did not touch, it
# stops and names the pin: the wire of that pin's net is removed as well and the route
# is run again.
set tech [ord::get_db_tech]
set routed $touched
# The router's passes stop at 24: in the first trial the last 21 shorts, each between a new
# pin's access and a kept wire, stood from the 7th pass to the 33rd, when it was stopped. They
# go to the marker passes below instead.
set route_arguments [list -output_drc $drc_report -verbose 1 -droute_end_iter 24]
set detail_start [clock seconds]

# Kept nets that go back to the router get the base's guides, as their connections are the
# base's. A touched net keeps the guides of the global route above.
proc route_again {nets} {
    global base_block tech routed touched_names
    foreach net $nets {
        if {[$net getName] ni $touched_names} {
            foreach guide [[$base_block findNet [$net getName]] getGuides] {
                set via_layer [$guide getViaLayer]
                if {$via_layer ne "NULL"} { set via_layer [$tech findLayer [$via_layer getName]] }
                odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] $via_layer \
                    [$guide getBox] [$guide isCongested]
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        if {$net ni $routed} { lappend routed $net }
    }
}

# Nets named by the router's markers
proc marker_nets {} {
    global drc_report block
    if {![file exists $drc_report]} { return {} }
    set channel [open $drc_report]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} { lappend nets $net }
    }
    return $nets
}

set marker_passes 0
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set stopped [catch {detailed_route {*}$route_arguments} message]
    set route_log [utl::teeStringEnd]
    if {$attempt >= 5} {
        if {$stopped} { error "eco1 route: detailed route stopped: $message" }
        break
    }
    if {$stopped} {
        set named {}
        foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {$net ni $routed && $net ni $named} { lappend named $net }
        }
        if {![llength $named]} { error "eco1 route: detailed route stopped: $message" }
        puts "eco1 route: detailed route stopped ($message), [join [lmap net $named { $net getName }] {, }] routed again"
        route_again $named
        continue
    }

    # Where the router leaves markers, the nets they name, kept ones too, are routed again, at
    # most twice, and every net that came out clean keeps its new wire.
    set named [marker_nets]
    if {![llength $named] || $marker_passes >= 2} break
    incr marker_passes
    puts "eco1 route: [llength $named] nets named by the router's markers routed again"
    set again {}
    foreach net $named { dict set again [$net getName] 1 }
    foreach net [$block getNets] {
        if {![dict exists $again [$net getName]]} { $net clearGuides }
    }
    route_again $named
}
set detail_time [expr {[clock seconds] - $detail_start}]

foreach {net rule} $ruled {
    $net setNonDefaultRule $rule
    if {$net in $routed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set base_wire [[$base_block findNet [$net getName]] getWire]
    if {$base_wire ne "NULL"} { [odb::dbWire_create $net] append $base_wire }
}

# Kept wires
# Every net that was not routed again must have exactly the base's wire. Wires are
# compared as the database stores them, path by path, in any order.
proc wire_signature {wire} {
    if {$wire eq "NULL"} { return {} }
    set pieces {}
    set piece {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        set opcode [$wire getOpcode $index]
        # Path, short, junction and virtual wire start a new path.
        if {($opcode & 31) in {0 1 2 13} && [llength $piece]} {
            lappend pieces $piece
            set piece {}
        }
        lappend piece $opcode [$wire getData $index]
    }
    if {[llength $piece]} { lappend pieces $piece }
    return [lsort $pieces]
}

# The router can add patches (rectangles) to a kept wire in a region that it works on,
# without routing that net again, so a change made of patches alone is told apart.
proc drawn_pieces {signature} {
    set drawn {}
    foreach piece $signature {
        set patch 0
        foreach {opcode data} $piece {
            if {($opcode & 31) == 14} { set patch 1 }
        }
        if {!$patch} { lappend drawn $piece }
    }
    return $drawn
}
set routed_names {}
foreach net $routed { dict set routed_names [$net getName] 1 }
set kept 0
set wires_changed {}
set changed_signatures {}
set patches_only 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed_names [$net getName]]} continue
    set base_signature [wire_signature [[$base_block findNet [$net getName]] getWire]]
    set signature [wire_signature [$net getWire]]
    if {$signature eq $base_signature} {
        incr kept
        continue
    }
    lappend wires_changed [$net getName]
    dict set changed_signatures [$net getName] [list $base_signature $signature]
    if {[drawn_pieces $signature] eq [drawn_pieces $base_signature]} { incr patches_only }
}
if {[llength $wires_changed]} {
    puts "eco1 route: wires changed on [join [lrange $wires_changed 0 9] {, }], $patches_only by patches only"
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
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set antenna_violations [check_antennas -report_file $report_dir/eco1_route_antennas.txt]

# The database is saved before any extraction, because extract_parasitics drops every
# patch wire and writes every wire again in its own order.
save_stage $output_stage

# Timing after the route
extract_corners $build_dir/eco1_route.spef
read_stage_constraints
set after [violations]
report_checks -corner ss -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $report_dir/eco1_route_setup.txt
report_checks -corner ff -path_delay min -group_path_count 10 -format full_clock_expanded \
    > $report_dir/eco1_route_hold.txt

# Paths of the registers that the change loads: output_valid into the capture buffers and
# chan_strobe, and the difference registers into the output register
set difference_pins {}
for {set bit 0} {$bit < 152} {incr bit} {
    lappend difference_pins [sta::find_pin "u_combiner.difference\\\[$bit\\\]_reg/QN"]
}
sta::redirect_string_begin
report_checks -through [get_pins corrected_valid_reg/QN] -corner ss -path_delay max \
    -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -from [get_cells corrected_valid_reg] -to [get_ports chan_strobe] -corner ss -path_delay max \
    -format full_clock_expanded
report_checks -through $difference_pins -corner ss -path_delay max -group_path_count 8 \
    -endpoint_path_count 1 -format end
set channel [open $report_dir/eco1_route_taps.txt w]
puts $channel [sta::redirect_string_end]
close $channel

# Timing before the route
# It is read last, on the saved database with the wires of the rerouted nets taken off
# again: every other net is extracted from the same wires as in the input, and the
# rerouted nets get their global-route capacitance as a lumped load, because a
# reading of the input itself would drop its patch wires before the route.
foreach net $routed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
extract_corners $build_dir/eco1_route.spef
dict for {name cap} $estimated_caps { set_load $cap [sta::find_net $name] }
set before [violations]

write_stage_summary eco1_route $before $after [list \
    [format "%-22s %10d" "cells added" $cells_added] \
    [format "%-22s %10d" "fillers removed" $fillers_removed] \
    [format "%-22s %10d" "nets touched" [expr {[llength $touched] - [llength $cleared]}]] \
    [format "%-22s %10d" "nets over new cells" [llength $cleared]] \
    [format "%-22s %10d" "nets routed again" [llength $routed]] \
    [format "%-22s %10d" "wires kept" $kept] \
    [format "%-22s %10d" "other wires changed" [llength $wires_changed]] \
    [format "%-22s %10d" "of them patches only" $patches_only] \
    [format "%-22s %10d" "router violations" $markers] \
    [format "%-22s %10d" "unrouted nets" $unrouted] \
    [format "%-22s %10d" "antenna violations" $antenna_violations] \
    [format "%-22s %10d s" "detailed route" $detail_time]]

if {$unrouted} { error "eco1 route: $unrouted nets are not routed" }

# A changed wire of a net that was not routed again is listed, with the base's wire and the
# new one as they were compared (the extraction above writes every wire again), and the
# route goes on. In run 15 the router added one M3 patch to the wire of spare_10_low, a
# spare tie net beside three rerouted nets, and left its pins, wires and vias as they were.
if {[llength $wires_changed]} {
    set channel [open $report_dir/eco1_route_wires_changed.txt w]
    dict for {name signatures} $changed_signatures {
        lassign $signatures base_signature signature
        set change [expr {[drawn_pieces $signature] eq [drawn_pieces $base_signature] ? "patches only" : "wire"}]
        puts $channel "$name changed: $change"
        puts $channel "$name base: $base_signature"
        puts $channel "$name eco: $signature"
    }
    close $channel
}
if {$markers} { error "eco1 route: $markers router violations" }
