# Timing endpoints of a final database in one mode, by kind, and the registers behind each clock gate

source flow/common.tcl
set mode $::env(MODE)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/heq_$mode.sdc"}]
set_thread_count $threads
read_db $::env(ODB)
read_libraries

# No parasitics are read, since whether an endpoint is timed does not depend on the wires.
set ::clock_tree_built 1
read_sdc $sdc
set block [ord::get_db_block]

proc endpoint_kind {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return "output port" }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set port [get_property $pin lib_pin_name]
    switch -glob $master {
        SDF* - DFF* { return "register $port" }
        ICG* { return "clock gate $port" }
        fakeram* { return [expr {[get_property $pin direction] eq "output" ? "SRAM output" : "SRAM input"}] }
    }
    return "other cell pin"
}

proc is_timed {slack} {
    return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

# Endpoints
set channel [open $::env(LIST) w]
set counts [dict create]
set timed 0
set endpoints [sta::endpoints]
foreach pin $endpoints {
    set kind [endpoint_kind $pin]
    set state untimed
    if {[is_timed [get_property $pin slack_max]] || [is_timed [get_property $pin slack_min]]} {
        set state timed
        incr timed
    }
    dict incr counts "$kind|$state"
    puts $channel "endpoint $mode {$kind} $state [get_full_name $pin]"
}

# Pins that a net reaches through buffers, other than buffer inputs
proc pins_below {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$sink getMaster] getName]]} {
                lappend nets [[$sink getFirstOutput] getNet]
            } else {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Registers behind each clock gate, through its copies
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    foreach iterm [pins_below [[$gate findITerm GCLK] getNet]] {
        set box [[$iterm getInst] getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        puts $channel "gated [$gate getName] [pin_name $iterm] $x $y"
    }
}

# Chain heads
foreach port [$block getBTerms] {
    if {![string match scan_in* [$port getName]]} continue
    foreach iterm [pins_below [$port getNet]] {
        puts $channel "head [$port getName] [pin_name $iterm]"
    }
}
close $channel

# Summary
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::teeStringEnd]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $messages -> unconstrained

puts [format "%-22s %8s %8s" kind timed untimed]
foreach kind [lsort -unique [lmap key [dict keys $counts] { lindex [split $key |] 0 }]] {
    set row {}
    foreach state {timed untimed} {
        lappend row [expr {[dict exists $counts "$kind|$state"] ? [dict get $counts "$kind|$state"] : 0}]
    }
    puts [format "%-22s %8d %8d" $kind {*}$row]
}
puts "$mode: [llength $endpoints] endpoints, $timed timed, $unconstrained unconstrained by check_setup"
