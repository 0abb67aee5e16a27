# Guards of the threshold-voltage stage, each made to fire on a copy of an ECO database

# The stage writes its list and reports into the build folder, so a copy must be named.
if {![info exists ::env(BUILD_DIR)] || [file normalize $::env(BUILD_DIR)] eq [file normalize build/heq]} {
    error "BUILD_DIR must name a folder that holds a copy of the ECO database"
}
source flow/common.tcl
set guard $::env(GUARD)
set report_dir $build_dir/reports
file mkdir $report_dir
foreach stale [glob -nocomplain $report_dir/vt_swap_undone_*.txt $build_dir/vt_swap.txt] {
    file delete $stale
}

# The stage sets its settings at its top level, so each override is a write trace that puts
# our value back as soon as the stage has set its own. One round is enough to reach either
# guard, and the other five would add several minutes a run.
proc override {value name1 name2 operation} {
    upvar #0 $name1 variable
    set variable $value
}
trace add variable ::thresholds write [list override {250}]

# Bad inputs
# swap: a tap cell heads the candidates, and it has no timing model to swap to.
# round: a negative tolerance lifts a round's floor, the lower of the worst slack before the
# stage less the tolerance and the stage's own floor, to the 25 ps setup and 12 ps hold
# floors, which lie above the worst slacks of the database.
switch $guard {
    swap {
        proc force_candidate {name1 name2 operation} {
            set name $::env(FORCED_CELL)
            if {$name eq ""} {
                foreach inst [[ord::get_db_block] getInsts] {
                    if {[[$inst getMaster] getName] eq $::tap_cell} { set name [$inst getName]; break }
                }
            }
            puts "vt_swap_guards: [get_property [get_cells $name] ref_name] $name put first among the candidates"
            set ::forced_name $name
            set ::candidates [linsert $::candidates 0 [get_cells $name]]
        }
        if {![info exists ::env(FORCED_CELL)]} { set ::env(FORCED_CELL) "" }
        trace add variable ::before write force_candidate
    }
    round {
        set round_tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : -20}]
        puts "vt_swap_guards: tolerance $round_tolerance ps"
        trace add variable ::tolerance write [list override $round_tolerance]
    }
    default {
        error "GUARD must be swap or round"
    }
}

# The stage itself, unchanged
set failed [catch { source flow/vt_swap.tcl } message]
puts "vt_swap_guards: the stage [expr {$failed ? "stopped: $message" : "ran to its end"}]"

# Did the guard fire
switch $guard {
    swap {
        set fired [expr {$failed && [string match "vt_swap: * did not become *" $message]}]
        puts "vt_swap_guards: $forced_name is [get_property [get_cells $forced_name] ref_name] after the stage"
    }
    round {
        set undone [glob -nocomplain $report_dir/vt_swap_undone_*.txt]
        set fired [llength $undone]
        foreach file $undone {
            set channel [open $file]
            set lines [split [read $channel] \n]
            close $channel
            puts "vt_swap_guards: [file tail $file], worst paths of the round that went back:"
            foreach line $lines {
                if {[regexp {^(Startpoint|Endpoint|Corner):|slack \(} $line]} { puts "  $line" }
            }
        }
    }
}
if {!$fired} {
    puts "vt_swap_guards: FAIL, the $guard guard did not fire"
    exit 1
}
puts "vt_swap_guards: PASS, the $guard guard fired"
