# Threshold-voltage recovery on the routed database

source flow/common.tcl
source flow/scan_ports.tcl
open_routing_stage eco
extract_corners $build_dir/vt_swap.spef
read_stage_constraints

set setup_floor 25
set hold_floor 12
set tolerance 2.0
set thresholds {250 150 100 70 50 35}
set next_flavour {SL L L R}

# Slack of a cell: the worst over its signal pins, in ps
proc cell_slack {inst kind} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ni {input output}} continue
        if {[get_net -quiet -of_objects $pin] eq ""} continue
        set slack [get_property $pin slack_$kind]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc flavour_of {master} {
    if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} { return [list $base $flavour] }
    return {}
}

# Candidates
# Standard cells of the data paths below RVT whose higher flavours have timing models. The
# tap cells have none, and at commit c231e98, which lacked this test, each round listed all
# 2,372 of them as swapped while replace_cell left them as they were. Spare cells sit on
# tie nets with unbounded slack and keep the flavour they were inserted with.
set candidates {}
set clock_cells 0
set untimed 0
set spares 0
foreach inst [get_cells *] {
    if {[string match spare_* [get_full_name $inst]]} { incr spares; continue }
    set parts [flavour_of [get_property $inst ref_name]]
    if {$parts eq "" || [lindex $parts 1] eq "R"} continue
    if {[get_lib_cells -quiet */[lindex $parts 0]_ASAP7_75t_R] eq ""} { incr untimed; continue }
    set in_clock 0
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} { set in_clock 1 }
    }
    if {$in_clock} { incr clock_cells; continue }
    lappend candidates $inst
}
puts "vt_swap: [llength $candidates] candidates, $clock_cells cells of the clock network,\
    $untimed cells without timing models and $spares spare cells left out"

set before [violations]
puts "vt_swap: before [dict get $before setup] ps setup, [dict get $before hold] ps hold,\
    [dict get $before slew] slew and [dict get $before capacitance] capacitance violations"

# Pins that break a slew or capacitance limit, from the violator report
proc electrical_pins {} {
    global report_dir
    set file $report_dir/vt_swap_electrical.txt
    report_check_types -max_slew -max_capacitance -violators > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(?VIOLATED} $line -> name]} {
            lappend pins $name
        }
    }
    return $pins
}

set swapped [dict create]
set stuck [dict create]
foreach threshold $thresholds {
    set round {}
    foreach inst $candidates {
        set name [get_full_name $inst]
        if {[dict exists $stuck $name]} continue
        lassign [flavour_of [get_property $inst ref_name]] base flavour
        if {$flavour eq "R"} continue
        if {[cell_slack $inst max] < $threshold} continue
        lappend round [list $inst $base $flavour [cell_slack $inst min]]
    }
    foreach entry $round {
        lassign $entry inst base flavour
        set master ${base}_ASAP7_75t_[dict get $next_flavour $flavour]
        replace_cell $inst $master
        if {[get_property $inst ref_name] ne $master} {
            error "vt_swap: [get_full_name $inst] did not become $master"
        }
    }
    # Swaps that took a cell's slack under a floor go back, until none is left.
    set reverted 0
    for {set pass 0} {$pass < 5} {incr pass} {
        sta::arrivals_invalid
        set bad_nets [dict create]
        foreach name [electrical_pins] {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} { dict set bad_nets [get_full_name $net] 1 }
        }
        set keep {}
        set back 0
        foreach entry $round {
            lassign $entry inst base flavour hold_before
            set bad [expr {[cell_slack $inst max] < $setup_floor}]
            set hold [cell_slack $inst min]
            if {$hold < $hold_floor && $hold < $hold_before} { set bad 1 }
            if {!$bad} {
                foreach pin [get_pins -of_objects $inst] {
                    set net [get_nets -quiet -of_objects $pin]
                    if {$net ne "" && [dict exists $bad_nets [get_full_name $net]]} { set bad 1 }
                }
            }
            if {$bad} {
                replace_cell $inst ${base}_ASAP7_75t_$flavour
                dict set stuck [get_full_name $inst] 1
                incr back
            } else {
                lappend keep $entry
            }
        }
        set round $keep
        incr reverted $back
        if {!$back} break
    }
    # A round after which the worst slack is still below where the ECO left it goes back
    # whole, and its worst path is written down.
    set now [violations]
    if {[dict get $now setup] < min([dict get $before setup] - $tolerance, $setup_floor)
            || [dict get $now hold] < min([dict get $before hold] - $tolerance, $hold_floor)} {
        report_checks -corner ss -path_delay max -fields {input_pin slew capacitance} \
            > $report_dir/vt_swap_undone_$threshold.txt
        report_checks -corner ff -path_delay min -fields {input_pin slew capacitance} \
            >> $report_dir/vt_swap_undone_$threshold.txt
        foreach entry $round {
            lassign $entry inst base flavour
            replace_cell $inst ${base}_ASAP7_75t_$flavour
            dict set stuck [get_full_name $inst] 1
        }
        incr reverted [llength $round]
        set round {}
    }
    foreach entry $round {
        lassign $entry inst
        dict set swapped [[sta::sta_to_db_inst $inst] getName] [get_property $inst ref_name]
    }
    set now [violations]
    puts "vt_swap: threshold $threshold ps, [llength $round] swaps kept, $reverted undone;\
        [dict get $now setup] ps setup, [dict get $now hold] ps hold, [dict get $now slew] slew and\
        [dict get $now capacitance] capacitance violations"
}
set after [violations]

# The list: one cell and its new master a line
set channel [open $build_dir/vt_swap.txt w]
puts $channel "# Generated by flow/vt_swap.tcl: cells of the ECO's database and the masters that the\n# finish stage gives them"
dict for {name master} $swapped { puts $channel "$name $master" }
close $channel

# Flavours after, among the standard cells with timing models
set counts [dict create SL 0 L 0 R 0]
foreach inst [get_cells *] {
    set parts [flavour_of [get_property $inst ref_name]]
    if {$parts ne "" && [get_lib_cells -quiet */[get_property $inst ref_name]] ne ""} {
        dict incr counts [lindex $parts 1]
    }
}
set lines [list [format "%-22s %10d" "cells swapped" [dict size $swapped]]]
foreach flavour {SL L R} {
    lappend lines [format "%-22s %10d" "$flavour cells after" [dict get $counts $flavour]]
}
write_stage_summary vt_swap $before $after $lines

if {[dict get $after setup] < min([dict get $before setup] - $tolerance, $setup_floor)} {
    error "setup slack fell from [dict get $before setup] to [dict get $after setup] ps"
}
if {[dict get $after hold] < min([dict get $before hold] - $tolerance, $hold_floor)} {
    error "hold slack fell from [dict get $before hold] to [dict get $after hold] ps"
}
if {[dict get $after slew] > [dict get $before slew] || [dict get $after capacitance] > [dict get $before capacitance]} {
    error "slew or capacitance violations rose"
}
