# Read-back of the hand-off views in OpenROAD, the abstract or the netlist in one session

source flow/common.tcl
set part $::env(READBACK)
set view_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set report_file [expr {[info exists ::env(READBACK_REPORT)] ? $::env(READBACK_REPORT) \
    : "$build_dir/reports/views_readback.txt"}]
file mkdir [file dirname $report_file]
set failures 0

proc result {view passed figure} {
    global report_file failures
    set line [format "%-20s %s  %s" $view [expr {$passed ? "PASS" : "FAIL"}] $figure]
    puts $line
    set channel [open $report_file a]
    puts $channel $line
    close $channel
    if {!$passed} { incr failures }
}

# Runs one read and returns its warnings and errors, a Tcl error included. A read is
# clean only when this list is empty, because read_lef reports a parse error in a
# truncated file only as a warning (ODB-0219).
proc read_view {script} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $script} message]
    set problems [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) .*$} [utl::teeStringEnd]]
    if {$failed && ![llength $problems]} { lappend problems $message }
    return $problems
}

proc first_problem {problems} {
    set more [expr {[llength $problems] > 1 ? " (and [expr {[llength $problems] - 1}] more)" : ""}]
    return "[string trim [lindex $problems 0]]$more"
}

# Pins against the netlist ports, both as dicts of name and direction
proc port_differences {pins ports} {
    set missing {}
    set turned {}
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            lappend missing $name
        } elseif {[dict get $pins $name] ne $direction} {
            lappend turned $name
        }
    }
    set extra {}
    foreach name [dict keys $pins] {
        if {![dict exists $ports $name]} { lappend extra $name }
    }
    set differences {}
    foreach {label names} [list "ports missing" $missing "pins not in the netlist" $extra \
            "pins with another direction" $turned] {
        if {[llength $names]} { lappend differences "$label: [llength $names] ([lindex $names 0])" }
    }
    return [join $differences ", "]
}

# Names in the list that are not instances of the linked netlist
proc absent_instances {names} {
    set block [ord::get_db_block]
    set absent {}
    foreach name $names {
        if {[$block findInst [string map {[ \\[ ] \\]} $name]] eq "NULL"} { lappend absent $name }
    }
    return $absent
}

if {$part eq "abstract"} {
    # Netlist ports
    # Only the module header is read here, one bit a port, because the netlist itself is
    # linked in the other session.
    set ports {}
    set netlist $view_dir/$design.v
    if {[file readable $netlist]} {
        set channel [open $netlist]
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*(wire|endmodule)\M} $line]} break
            if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line \
                    -> direction msb lsb name]} continue
            if {$msb eq ""} {
                dict set ports $name $direction
                continue
            }
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                dict set ports $name\[$bit\] $direction
            }
        }
        close $channel
    }

    # Abstract
    set lef $view_dir/$design.lef
    read_lef [lindex [lef_files] 0]
    if {![file readable $lef]} {
        result $design.lef 0 "missing"
    } elseif {[llength [set problems [read_view {read_lef $lef}]]]} {
        result $design.lef 0 "not read: [first_problem $problems]"
    } elseif {[set master [[ord::get_db] findMaster $design]] eq "NULL"} {
        result $design.lef 0 "no macro $design"
    } else {
        set pins {}
        set supplies {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend supplies [$mterm getName]
            } else {
                dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
            }
        }
        set size [format "%.3f x %.3f um" [microns [$master getWidth]] [microns [$master getHeight]]]
        set differences [port_differences $pins $ports]
        if {![dict size $ports]} {
            result $design.lef 0 "macro $design read, but the netlist gives no ports to compare"
        } elseif {[$master getType] ne "BLOCK"} {
            result $design.lef 0 "macro $design is CLASS [$master getType], not BLOCK"
        } elseif {$differences ne ""} {
            result $design.lef 0 "macro $design: $differences"
        } elseif {[llength $supplies] < 2} {
            result $design.lef 0 "macro $design has supply pins {$supplies}, not both VDD and VSS"
        } else {
            result $design.lef 1 "macro $design, CLASS BLOCK, $size,\
                [dict size $pins] signal pins as the netlist ports, supplies [lsort $supplies]"
        }
    }

    # Timing models
    define_corners {*}[dict keys $corners]
    foreach corner [dict keys $corners] {
        set lib $view_dir/${design}_$corner.lib
        set cell_name ${design}_$corner/$design
        if {![file readable $lib]} {
            result [file tail $lib] 0 "missing"
            continue
        }
        # OpenROAD warns once when a Liberty cell's pins differ from the LEF macro of that
        # name (ORD-2002), which charges the first model read with the abstract's fault.
        # Each view is held to the netlist ports below instead.
        set problems [read_view {read_liberty -corner $corner $lib}]
        set problems [lsearch -all -inline -not -regexp $problems {ORD-2002}]
        if {[llength $problems]} {
            result [file tail $lib] 0 "not read: [first_problem $problems]"
            continue
        }
        set cell [get_lib_cells -quiet $cell_name]
        if {![llength $cell]} {
            result [file tail $lib] 0 "no cell $cell_name"
            continue
        }
        # write_timing_model gives the supplies as plain input pins rather than pg_pin
        # groups. They are named in the report and not counted as ports.
        set pins {}
        set supplies {}
        foreach port [get_lib_pins -quiet $cell_name/*] {
            if {[$port is_bus] || [$port is_bundle] || [$port is_pwr_gnd]} continue
            if {[get_name $port] in {VDD VSS}} {
                lappend supplies [get_name $port]
                continue
            }
            dict set pins [get_name $port] [get_property $port direction]
        }
        set differences [port_differences $pins $ports]
        if {![dict size $ports]} {
            result [file tail $lib] 0 "cell $cell_name read, but the netlist gives no ports to compare"
        } elseif {$differences ne ""} {
            result [file tail $lib] 0 "cell $cell_name: $differences"
        } else {
            result [file tail $lib] 1 "cell $cell_name, [dict size $pins] pins as the netlist ports\
                (and [lsort $supplies] as plain pins), area [format %.1f [get_property $cell area]] um2"
        }
    }
} else {
    set_thread_count $threads
    read_platform

    # Routed netlist
    set netlist $view_dir/$design.v
    set linked 0
    if {![file readable $netlist]} {
        result $design.v 0 "missing"
    } elseif {[llength [set problems [read_view {read_verilog $netlist; link_design $design}]]]} {
        result $design.v 0 "not linked: [first_problem $problems]"
    } else {
        set linked 1
        result $design.v 1 "linked against the platform cells and SRAMs:\
            [llength [get_cells *]] instances, [llength [find_macros]] SRAMs, [llength [get_ports *]] ports"
    }

    # Parasitics, one named set a corner
    # report_parasitic_annotation without -name looks at none of the sets read with a name
    # and reports every driver unannotated.
    foreach corner [dict keys $corners] {
        set spef $view_dir/${design}_$corner.spef
        if {![file readable $spef]} {
            result [file tail $spef] 0 "missing"
            continue
        }
        if {!$linked} {
            result [file tail $spef] 0 "not read, the netlist did not link"
            continue
        }
        set problems [read_view {read_spef -name $corner -corner $corner $spef}]
        if {[llength $problems]} {
            result [file tail $spef] 0 "not read: [first_problem $problems]"
            continue
        }
        utl::teeStringBegin
        report_parasitic_annotation -name $corner -report_unannotated
        set annotation [utl::teeStringEnd]
        if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
            result [file tail $spef] 0 "no annotation report"
            continue
        }

        # A driver whose net has no load (an unused SRAM output bit, a port buffer on an
        # unused input) gets no parasitics from the extractor and is not counted.
        set unannotated {}
        set unloaded 0
        foreach line [split $annotation \n] {
            if {![regexp {^\s+(\S+)$} $line -> name]} continue
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                [get_ports -quiet -of_objects $net -filter "direction == output"]]
            if {[llength $net] && ![llength $loads]} {
                incr unloaded
            } else {
                lappend unannotated $name
            }
        }
        set figure "[llength [get_nets *]] nets, unannotated: [llength $unannotated] loaded,\
            $partial partly, $unloaded drivers without load (not counted)"
        if {[llength $unannotated]} {
            result [file tail $spef] 0 "$figure, first [lindex $unannotated 0]"
        } elseif {$partial} {
            result [file tail $spef] 0 $figure
        } else {
            result [file tail $spef] 1 $figure
        }
    }

    # Constraints
    # Both modes are read in the default mode, because read_sdc -mode crashes this build's
    # timer in create_clock. Only the names are judged here.
    foreach mode {func shift} {
        set sdc $view_dir/${design}_$mode.sdc
        if {![file readable $sdc]} {
            result [file tail $sdc] 0 "missing"
        } elseif {!$linked} {
            result [file tail $sdc] 0 "not read, the netlist did not link"
        } elseif {[llength [set problems [read_view {read_sdc $sdc}]]]} {
            result [file tail $sdc] 0 "not read cleanly: [first_problem $problems]"
        } else {
            result [file tail $sdc] 1 "read against the netlist, every name matched, [llength [all_clocks]] clocks"
        }
    }

    # Slice map
    set slice_map $view_dir/${design}_slice_map.txt
    set names {}
    if {[file readable $slice_map]} {
        set channel [open $slice_map]
        set names [lmap line [split [string trim [read $channel]] \n] { lindex $line 0 }]
        close $channel
    }
    if {![file readable $slice_map]} {
        result [file tail $slice_map] 0 "missing"
    } elseif {![llength $names]} {
        result [file tail $slice_map] 0 "empty"
    } elseif {!$linked} {
        result [file tail $slice_map] 0 "[llength $names] registers not compared, the netlist did not link"
    } else {
        set absent [absent_instances $names]
        if {[llength $absent]} {
            result [file tail $slice_map] 0 "[llength $absent] of [llength $names] registers not in the netlist,\
                first [lindex $absent 0]"
        } else {
            result [file tail $slice_map] 1 "[llength $names] registers, every one in the netlist"
        }
    }

    # Scan chains
    set chains_file $view_dir/${design}_scan_chains.txt
    set chains {}
    set flops {}
    set miscounted {}
    if {[file readable $chains_file]} {
        set channel [open $chains_file]
        foreach line [split [read $channel] \n] {
            if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> chain clock length scan_in scan_out]} {
                dict set chains $chain [list $length $scan_in $scan_out 0]
            } elseif {[regexp {^\s+(\S+)$} $line -> flop] && [dict size $chains]} {
                lappend flops $flop
                set last [lindex [dict keys $chains] end]
                dict set chains $last [lreplace [dict get $chains $last] 3 3 \
                    [expr {[lindex [dict get $chains $last] 3] + 1}]]
            }
        }
        close $channel
        dict for {chain fields} $chains {
            lassign $fields length scan_in scan_out counted
            if {$length != $counted} { lappend miscounted "chain $chain lists $length flops and names $counted" }
        }
    }
    if {![file readable $chains_file]} {
        result [file tail $chains_file] 0 "missing"
    } elseif {[dict size $chains] != 16} {
        result [file tail $chains_file] 0 "[dict size $chains] chains, expected 16"
    } elseif {[llength $miscounted]} {
        result [file tail $chains_file] 0 [lindex $miscounted 0]
    } elseif {!$linked} {
        result [file tail $chains_file] 0 "[llength $flops] flops not compared, the netlist did not link"
    } else {
        set absent [absent_instances $flops]
        set block [ord::get_db_block]
        dict for {chain fields} $chains {
            foreach port [lrange $fields 1 2] {
                if {[$block findBTerm $port] eq "NULL"} { lappend absent $port }
            }
        }
        if {[llength $absent]} {
            result [file tail $chains_file] 0 "[llength $absent] flops or ports not in the netlist, first [lindex $absent 0]"
        } else {
            result [file tail $chains_file] 1 "16 chains, [llength $flops] flops and every port in the netlist"
        }
    }
}

if {$failures} { exit 1 }
