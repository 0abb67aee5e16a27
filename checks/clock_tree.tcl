# Clock insertion delay, skew and clock-tree slew of one mode at SS and FF

source flow/common.tcl
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
set max_insertion 350.0
set max_skew 80.0

open_stage $stage
set ::clock_tree_built 1
read_mode_sdc $mode

# Parasitics
# The routed database is extracted with the platform's rules, and a placed one is
# estimated with M5 clock wires as in the clock tree stage.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file join $build_dir clock_tree_$mode.spef]
    write_spef $spef
    foreach corner [dict keys $corners] { read_spef -corner $corner $spef }
    file delete $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Arrival of the rising clock edge at a pin at one corner, midway between its early and
# late arrival as in the mean arrival that the port budgets use
proc arrival {pin corner} {
    set clock {}
    set times {}
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name]} continue
            if {$scene ne $corner} continue
            set clock $name
            lappend times [sta::time_sta_ui [$path arrival]]
        }
        $paths finish
    }
    if {![llength $times]} { return {} }
    return [list $clock [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]]
}

set report [open $build_dir/reports/clock_tree_$mode.txt w]
proc note {line} {
    puts $::report $line
    puts $line
}
set failures 0

# Insertion delay and skew
# Every register and SRAM clock pin of both clocks counts. The AXI crossing is timed as
# synchronous, so the skew is taken across both clocks together.
set sinks [sta::all_registers -clock_pins]
foreach corner [dict keys $corners] {
    set times {}
    set earliest {}
    set latest {}
    foreach pin $sinks {
        set found [arrival $pin $corner]
        if {![llength $found]} continue
        lassign $found clock time
        dict lappend times $clock $time
        set name [get_full_name $pin]
        if {$earliest eq "" || $time < [lindex $earliest 1]} { set earliest [list $name $time] }
        if {$latest eq "" || $time > [lindex $latest 1]} { set latest [list $name $time] }
        if {$time > $max_insertion} {
            note [format "FAIL %s %s: insertion %.1f ps at %s" $mode $corner $time $name]
            incr failures
        }
    }
    dict for {clock values} $times {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        note [format "%s %s %-8s sinks %5d  min %6.1f  mean %6.1f  max %6.1f ps" $mode $corner \
            $clock [llength $values] [tcl::mathfunc::min {*}$values] $mean \
            [tcl::mathfunc::max {*}$values]]
    }
    set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
    note [format "%s %s skew %.1f ps, from %s to %s" $mode $corner $skew \
        [lindex $earliest 0] [lindex $latest 0]]
    if {$skew > $max_skew} {
        note [format "FAIL %s %s: skew %.1f ps over %.0f" $mode $corner $skew $max_skew]
        incr failures
    }
}

# Clock-tree slew
# Only where the constraints limit the clock path slew. Every pin of the trees counts:
# buffers, clock gates and the register and SRAM clock pins.
set limit {}
set channel [open [mode_sdc $mode]]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_max_transition\s.*-clock_path\s+([0-9.]+)} $line -> value]} { set limit $value }
}
close $channel
if {$limit ne ""} {
    set tree_pins {}
    set nets {}
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            lappend nets [get_nets [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getName]]
        }
    }
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net] {
                lappend tree_pins $pin
                if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} continue
                foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
                    lappend tree_pins $output
                    set output_net [get_nets -quiet -of_objects $output]
                    if {[llength $output_net]} { lappend next $output_net }
                }
            }
        }
        set nets $next
    }
    set tree_pins [lsort -unique $tree_pins]
    foreach corner [dict keys $corners] {
        set scene [list [sta::find_scene $corner]]
        set worst {}
        foreach pin $tree_pins {
            set vertex [lindex [$pin vertices] 0]
            set rise [$vertex slew_scenes_string rise $scene max 0 3]
            set fall [$vertex slew_scenes_string fall $scene max 0 3]
            if {![string is double -strict $rise] || ![string is double -strict $fall]} {
                note [format "FAIL %s %s: no slew at %s" $mode $corner [get_full_name $pin]]
                incr failures
                continue
            }
            set slew [expr {max($rise, $fall)}]
            if {$worst eq "" || $slew > [lindex $worst 1]} { set worst [list [get_full_name $pin] $slew] }
            if {$slew > $limit} {
                note [format "FAIL %s %s: clock slew %.1f ps at %s" $mode $corner $slew [get_full_name $pin]]
                incr failures
            }
        }
        note [format "%s %s clock slew at %d tree pins, worst %.1f ps at %s (limit %s)" $mode \
            $corner [llength $tree_pins] [lindex $worst 1] [lindex $worst 0] $limit]
    }
} else {
    note "$mode: no clock path slew limit in [mode_sdc $mode]"
}

close $report
if {$failures} {
    puts "clock tree check: $failures failures in $mode"
    exit 1
}
puts "clock tree check: $mode passed"
