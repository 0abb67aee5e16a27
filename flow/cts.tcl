# Clock trees, post-tree repair and legalisation

source flow/common.tcl
open_stage place
read_mode_sdc func
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set stage_start [clock seconds]

# Clock wire estimate
# The platform estimates every clock wire at 51 ohm/um. The trees are routed on M5 and
# above, which has about 19, so they are estimated as M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked long before
# the registers. Their clock pins are taken off the net now and hung on the register
# tree once it is built.
set sram_clocks {}
foreach inst [find_macros] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock==1"] {
        set iterm [sta::sta_to_db_pin $pin]
        lappend sram_clocks [list $iterm [[$iterm getNet] getName] $pin]
        $iterm disconnect
    }
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc box_centre_microns {box} {
    return [lmap value [box_centre $box] { microns $value }]
}

# Clock gates
# The wrapper instantiates the smallest gate, which is too weak to drive the root of its
# branch, so every gate is sized up before the trees are built.
set clock_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach cell [get_cells -filter "is_clock_gate==1" *] {
    [sta::sta_to_db_inst $cell] swapMaster $clock_gate
}

# The placer puts each gate beside its enable logic, up to 70 um from its registers, and
# the branch then starts with a long trunk. Each gate is moved to the centre of its
# registers, and the enable path is repaired after the tree.
foreach cell [get_cells -filter "is_clock_gate==1" *] {
    set inst [sta::sta_to_db_inst $cell]
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} { lappend sinks [box_centre [$iterm getBBox]] }
    }
    if {![llength $sinks]} continue
    $inst setLocation [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / [llength $sinks]}] \
        [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]
}
detailed_placement

# Clock trees
# Both trees start at the north-centre pins and use one buffer, the SLVT BUFx12. With
# the LVT one the latest branches came to 410 ps at SS. Dummy loads are left out because
# the builder cannot find a layout for the one that it picks.
set clock_buffer BUFx12_ASAP7_75t_SL
clock_tree_synthesis \
    -root_buf $clock_buffer \
    -buf_list $clock_buffer \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 25 \
    -repair_clock_nets \
    -dont_use_dummy_load
set tree_time [expr {[clock seconds] - $stage_start}]

# Leaf buffers of the free-running register tree below a net: buffers whose output
# reaches a register directly. Clock gates and their branches are not followed.
proc register_tree_leaves {net_name} {
    set leaves {}
    set nets [list [get_nets $net_name]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
                set cell [get_cells -of_objects $pin]
                if {![get_property $cell is_buffer]} continue
                set output_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
                lappend next $output_net
                if {[llength [get_pins -quiet -of_objects $output_net -filter "is_register_clock==1"]]} {
                    lappend leaves [list [sta::sta_to_db_inst $cell] [sta::sta_to_db_net $net]]
                }
            }
        }
        set nets $next
    }
    return $leaves
}

# SRAMs on the register tree
# Each SRAM clock pin gets a buffer of its own at the pin, fed from the net of the nearest
# leaf buffer, so that it is clocked with the registers. The pin has 25 fF, which a
# buffer beside the leaf drove over up to 40 um at 67 ps of slew at TT.
set leaves {}
foreach entry $sram_clocks {
    set root [lindex $entry 1]
    if {![dict exists $leaves $root]} { dict set leaves $root [register_tree_leaves $root] }
}
foreach entry $sram_clocks {
    lassign $entry iterm root pin
    lassign [box_centre [$iterm getBBox]] pin_x pin_y
    set best {}
    set best_distance inf
    foreach leaf [dict get $leaves $root] {
        lassign [box_centre [[lindex $leaf 0] getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {![llength $best]} { error "no register tree below $root for [[$iterm getInst] getName]" }
    lassign $best leaf feed
    connect_pin [get_nets [$feed getName]] $pin
    insert_buffer -net [$feed getName] -load_pins $pin \
        -buffer_cell $clock_buffer -location [list [microns $pin_x] [microns $pin_y]] \
        -buffer_name clkbuf_sram -net_name clknet_sram
    puts [format "clock tree: %s hung below %s, %.1f um from its leaf buffer" \
        [[$iterm getInst] getName] [$leaf getName] [microns $best_distance]]
}

# Pin buffers
# The clock ports are driven like any other input (BUFx2), so each gets a BUFx12 beside
# its pin that drives the trunk down to the root of its tree.
set core_top [microns [[$block getCoreArea] yMax]]
foreach clock {core_clk axi_clk} {
    set port [$block findBTerm $clock]
    lassign [box_centre [[lindex [$port getBPins] 0] getBBox]] x
    insert_buffer -net [[$port getNet] getName] -buffer_cell $clock_buffer \
        -location [list [microns $x] [expr {$core_top - $row_height}]] \
        -buffer_name clkbuf_pin_$clock -net_name ${clock}_pin
}

# Long clock wires
# The builder shares the sinks of a region evenly between its branch points, so a leaf
# branch point can drive loads up to 130 um away, which brings the slew far over the
# limit. Loads further than 50 um from their driver get a buffer at their centre and
# repeaters back to the driver, so that no clock wire is longer.
proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set nets [lmap clock {core_clk axi_clk} { get_nets [[[$block findBTerm $clock] getNet] getName] }]
    set found {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            lappend found $net
            foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
                set cell [get_cells -of_objects $pin]
                if {![get_property $cell is_buffer] && ![get_property $cell is_clock_gate]} continue
                set output [get_pins -of_objects $cell -filter "direction==output"]
                lappend next [get_nets -of_objects $output]
            }
        }
        set nets $next
    }
    return $found
}

proc pin_location {pin} {
    return [box_centre_microns [[sta::sta_to_db_pin $pin] getBBox]]
}

proc buffer_inputs_after {pin} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    return [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
}

proc shorten_clock_net {net} {
    global clock_buffer max_clock_wire
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $driver]} { return 0 }
    lassign [pin_location $driver] driver_x driver_y
    set far {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        lassign [pin_location $pin] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $max_clock_wire} { lappend far [list $pin $x $y $distance] }
    }
    set added 0
    set far [lsort -real -decreasing -index 3 $far]
    while {[llength $far]} {
        lassign [lindex $far 0] seed seed_x seed_y
        set group {}
        set rest {}
        foreach load $far {
            lassign $load pin x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $max_clock_wire} {
                lappend group $load
            } else {
                lappend rest $load
            }
        }
        set far $rest
        set pins [lmap load $group { lindex $load 0 }]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
        if {[llength $pins] > 1} {
            insert_buffer -net [get_full_name $net] -load_pins $pins -buffer_cell $clock_buffer \
                -location [list $x $y] -buffer_name clkbuf_wire -net_name clknet_wire
            incr added
            set pins [buffer_inputs_after [lindex $pins 0]]
        }
        while {abs($x - $driver_x) + abs($y - $driver_y) > $max_clock_wire} {
            set step_x [expr {min(abs($driver_x - $x), $max_clock_wire)}]
            set step_y [expr {min(abs($driver_y - $y), $max_clock_wire - $step_x)}]
            set x [expr {$x + ($driver_x > $x ? $step_x : -$step_x)}]
            set y [expr {$y + ($driver_y > $y ? $step_y : -$step_y)}]
            insert_buffer -net [get_full_name $net] -load_pins $pins -buffer_cell $clock_buffer \
                -location [list $x $y] -buffer_name clkbuf_wire -net_name clknet_wire
            incr added
            set pins [buffer_inputs_after [lindex $pins 0]]
        }
    }
    return $added
}

set max_clock_wire 50.0
set added 0
foreach net [clock_tree_nets] { incr added [shorten_clock_net $net] }
puts "clock tree: $added buffers on long wires"
global_connect
detailed_placement

# Port budgets follow the built tree, so the constraints are read again. The scan enable
# is then left free, so that the shift paths get their hold repair with the functional ones.
set ::clock_tree_built 1
read_mode_sdc func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Branch balance
# The tree builder balances the branches below the clock gates only coarsely: their means
# spread from 150 to 350 ps at SS. Each branch is delayed by a chain of buffers until the
# mean arrival of its registers is near that of the latest branch (the first round stays
# short of it). A branch below a clock gate gets its chain ahead of the gate, less what
# the gates above it got. Ungated registers get theirs between their leaf buffer and
# themselves, placed at their centre, so that no other branch is delayed with them and
# the last buffer of the chain drives no long wire. Both clocks are balanced
# together, because the AXI crossing is timed as synchronous.

# Clock arrival at SS at a pin of the tree, midway between early and late
proc clock_arrival {pin} {
    set times {}
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ ss \S+ \S+ \^ \(clock prop\)} [$path tag]]} {
                lappend times [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {![llength $times]} { return {} }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc driver_cell {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return {} }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $driver]} { return {} }
    return [get_cells -of_objects $driver]
}

proc clock_input {cell} {
    return [get_pins -of_objects $cell -filter "direction==input && is_clock==1"]
}

# Clock gates above a clock pin, nearest first
proc gates_above {pin} {
    set gates {}
    set cell [driver_cell $pin]
    while {[llength $cell]} {
        if {[get_property $cell is_clock_gate]} {
            lappend gates $cell
            set cell [driver_cell [clock_input $cell]]
        } else {
            set cell [driver_cell [get_pins -of_objects $cell -filter "direction==input"]]
        }
    }
    return $gates
}

# Branches: the nearest clock gate above a register, or else its own driver, with the
# register clock pins and their arrivals
proc branches {} {
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set time [clock_arrival $pin]
        set driver [driver_cell $pin]
        if {$time eq "" || ![llength $driver]} continue
        set gates [gates_above $pin]
        set root [expr {[llength $gates] ? [lindex $gates 0] : $driver}]
        dict lappend found $root [list $pin $time]
    }
    return $found
}

proc delay_chain {pins count location} {
    global clock_buffer
    for {set i 0} {$i < $count} {incr i} {
        set net [get_nets -of_objects [lindex $pins 0]]
        insert_buffer -net [get_full_name $net] -load_pins $pins -buffer_cell $clock_buffer \
            -location $location -buffer_name clkbuf_balance -net_name clknet_balance
    }
}

set step 18.0
set added 0
foreach round {1 2} {
    sta::worst_slack_cmd max
    set found [branches]
    set means {}
    dict for {root sinks} $found {
        set times [lmap sink $sinks { lindex $sink 1 }]
        dict set means $root [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    if {$round == 1} { set target [tcl::mathfunc::max {*}[dict values $means]] }
    set counts {}
    dict for {root mean} $means {
        set count [expr {($target - $mean) / $step}]
        dict set counts $root [expr {$round == 1 ? int($count) : round($count)}]
    }

    # Gates first, from the top, each less the chains above it
    set gates {}
    dict for {root count} $counts {
        if {[get_property $root is_clock_gate]} {
            lappend gates [list $root [gates_above [clock_input $root]]]
        }
    }
    set given {}
    foreach entry [lsort -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $gates] {
        lassign $entry gate above
        set count [dict get $counts $gate]
        foreach upper $above {
            if {[dict exists $given $upper]} { incr count -[dict get $given $upper] }
        }
        dict set given $gate [expr {max($count, 0)}]
        if {$count < 1} continue
        set location [lmap value [[sta::sta_to_db_inst $gate] getLocation] { microns $value }]
        delay_chain [clock_input $gate] $count $location
        incr added $count
    }

    # Ungated registers below their leaf buffer
    dict for {root count} $counts {
        if {[get_property $root is_clock_gate] || $count < 1} continue
        set pins [lmap sink [dict get $found $root] { lindex $sink 0 }]
        set points [lmap pin $pins { pin_location $pin }]
        set location [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
        delay_chain $pins $count $location
        incr added $count
    }
    puts [format "clock balance: round %d, %d branches from %.1f to %.1f ps at SS" \
        $round [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] \
        [tcl::mathfunc::max {*}[dict values $means]]]
    estimate_parasitics -placement
}
puts "clock balance: $added buffers added"
global_connect
detailed_placement
set balance_time [expr {[clock seconds] - $stage_start - $tree_time}]

# Repair after the tree
# Setup is repaired at SS and hold at FF, with a hold margin for the difference between
# placement estimates and extracted wires.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

# The platform bars the HB delay cells with its other weak cells. Hold repair may use
# them, since one gives the delay of several buffers.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
set_dont_use $delay_cells
set repair_time [expr {[clock seconds] - $stage_start - $tree_time - $balance_time}]

# Legalisation
# The slice registers stay where the placement left them, and the new cells are
# legalised around them.
set slice_registers {}
if {[file exists $build_dir/slice_map.txt]} {
    set map [open $build_dir/slice_map.txt]
    while {[gets $map line] >= 0} {
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)} $line -> name x y]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
        if {$inst ne "NULL"} { lappend slice_registers [list $inst $x $y] }
    }
    close $map
}
foreach entry $slice_registers { [lindex $entry 0] setPlacementStatus FIRM }
detailed_placement
foreach entry $slice_registers { [lindex $entry 0] setPlacementStatus PLACED }
optimize_mirroring
check_placement

# Clock nets
# The nets that insert_buffer made are marked as clock nets too, so that the router
# keeps the whole trees on the clock layers.
foreach net [clock_tree_nets] { [sta::sta_to_db_net $net] setSigType CLOCK }

# Reports
estimate_parasitics -placement
set near 0
foreach entry $slice_registers {
    lassign $entry inst x y
    lassign [$inst getLocation] inst_x inst_y
    if {hypot([microns $inst_x] - $x, [microns $inst_y] - $y) <= 2.0} { incr near }
}

set summary {}
foreach corner {ss ff} {
    foreach clock {core_clk axi_clk} {
        lappend summary [format "%-30s %8.1f ps" "mean insertion $clock $corner" \
            [mean_clock_arrival $clock $corner]]
    }
}
lappend summary [format "%-30s %8.1f ps" "worst setup slack ss" [sta::worst_slack -max -corner ss]]
lappend summary [format "%-30s %8.1f ps" "total negative slack ss" \
    [sta::total_negative_slack -max -corner ss]]
lappend summary [format "%-30s %8.1f ps" "worst hold slack ff" [sta::worst_slack -min -corner ff]]
set buffers 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[$master getName] ne $clock_buffer} continue
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} { incr buffers }
}
lappend summary [format "%-30s %8d" "clock buffers" $buffers]
lappend summary [format "%-30s %8d" "placed cells" $cells]
if {[llength $slice_registers]} {
    lappend summary [format "%-30s %8.1f %%" "slice registers within 2 um" \
        [expr {100.0 * $near / [llength $slice_registers]}]]
}
lappend summary [format "%-30s %8d s" "tree" $tree_time]
lappend summary [format "%-30s %8d s" "balance" $balance_time]
lappend summary [format "%-30s %8d s" "repair" $repair_time]
lappend summary [format "%-30s %8d s" "stage" [expr {[clock seconds] - $stage_start}]]
set channel [open $report_dir/cts_summary.txt w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]

report_clock_latency > $report_dir/cts_latency.txt
report_checks -corner ss -path_delay max -group_path_count 10 -fields {fanout cap slew} \
    -format full_clock_expanded > $report_dir/cts_setup.txt
report_checks -corner ff -path_delay min -group_path_count 10 -format full_clock_expanded \
    > $report_dir/cts_hold.txt

save_stage cts
