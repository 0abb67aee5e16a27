# Clock trees, post-tree repair and legalisation

source flow/common.tcl
source flow/scan_ports.tcl
open_stage place
read_mode_sdc func
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set stage_start [clock seconds]

# Clock wire estimate
# The platform estimates every clock wire at 51 ohm/um. The trees are routed on M5 to
# M7, and M5 has about 19, so they are estimated as M5.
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

# Tie cells
# Synthesis gives one tie cell of each kind to the whole design, and the TIELO drove 52
# loads across the die at up to 1.39 ns of slew. Each load gets a tie cell of its own
# beside it.
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$cell/$port
}

source flow/spare_cells.tcl

# Port buffers
# Each data port meets one buffer beside its pin, and the logic meets only the buffer.
# The clock ports get theirs once the trees are built.
proc port_has_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} { return 0 }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} { return 0 }
    set iterm [lindex $iterms 0]
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { return 0 }
    return [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
}

set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in {core_clk axi_clk} || [port_has_buffer $bterm]} continue
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$name"]
    set inner [odb::dbNet_create $block "port_net_$name"]
    if {[$bterm getIoType] eq "INPUT"} {
        # The port drives the buffer, and the buffer every load.
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        # The logic drives the buffer, and the buffer the port. The port keeps its net,
        # whose name the netlist gives to the port.
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    lassign [box_centre [[lindex [$bterm getBPins] 0] getBBox]] x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [dbu 1.0])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [dbu $row_height])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in {core_clk axi_clk}} continue
    if {![port_has_buffer $bterm]} { error "port [$bterm getName] has no buffer of its own" }
}
puts "ports: $port_buffers buffers added"
global_connect
detailed_placement

# Clock gates
# The wrapper instantiates the smallest LVT gate, which is too weak and too slow to drive
# its branch, so every gate becomes the SLVT ICGx4 before the trees are built.
set clock_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach cell [get_cells -filter "is_clock_gate==1" *] {
    [sta::sta_to_db_inst $cell] swapMaster $clock_gate
}

# Clock gate clones
# A gate's registers can spread over 80 um, on both sides of the tap store, and its
# branch then needs a tree and repeaters of its own below the gate: those branches were
# the latest, at up to 415 ps. Each gate is therefore cloned, one copy for each group of
# at most 16 of its sinks within 25 um (half perimeter), found by splitting the sinks
# at the median of their wider side. The copies share the gate's clock, enable and
# scan enable, so each register sees the same gated clock. Each copy stands at the
# centre of its group, so the gates become leaves of the main tree. Gates behind other
# gates are cloned first, so that their copies count as sinks of the gate above.
set max_gate_sinks 16
set max_gate_span [dbu 25.0]

proc split_sinks {sinks max_sinks max_span} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $max_sinks && $width + $height <= $max_span} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
        [split_sinks [lrange $sorted $half end] $max_sinks $max_span]]
}

proc gate_depth {inst} {
    set depth 0
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ne [$::clock_gate getName]} break
        incr depth
        set net [[$driver findITerm CLK] getNet]
    }
    return $depth
}

set gates [lmap cell [get_cells -filter "is_clock_gate==1" *] { sta::sta_to_db_inst $cell }]
set gates [lsort -integer -decreasing -command {apply {{a b} {
    expr {[gate_depth $a] - [gate_depth $b]}
}}} $gates]
set gate_copies 0
foreach inst $gates {
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [box_centre [$iterm getBBox]] x y
        lappend sinks [list $iterm $x $y]
    }
    if {![llength $sinks]} continue
    set index 0
    foreach group [split_sinks $sinks $max_gate_sinks $max_gate_span] {
        if {$index == 0} {
            set copy $inst
        } else {
            set name "[$inst getName]_copy$index"
            set copy [odb::dbInst_create $block $clock_gate $name]
            foreach term {CLK ENA SE} {
                [$copy findITerm $term] connect [[$inst findITerm $term] getNet]
            }
            set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr gate_copies
        }
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "clock gates: [llength $gates] gates, $gate_copies copies added"
global_connect
detailed_placement
report_spare_cells $report_dir/spare_cells.txt

# Clock trees
# Both trees start at the north-centre pins and use one buffer, the SLVT BUFx12. With
# the LVT one the latest branches came to 410 ps at SS. Dummy loads are left out because
# the builder cannot find a layout for the one that it picks.
set clock_buffer BUFx12_ASAP7_75t_SL
clock_tree_synthesis \
    -clk_nets {core_clk axi_clk} \
    -root_buf $clock_buffer \
    -buf_list $clock_buffer \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 25 \
    -macro_clustering_size 16 \
    -macro_clustering_max_diameter 25 \
    -repair_clock_nets \
    -dont_use_dummy_load
set tree_time [expr {[clock seconds] - $stage_start}]

# Leaf buffers below a net: buffers whose output reaches a register or a clock gate
# directly. Clock gates and their branches are not followed.
proc tree_leaves {net_name} {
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
                set loads [get_pins -quiet -of_objects $output_net -filter "direction==input"]
                set leaf [llength [get_pins -quiet -of_objects $output_net -filter "is_register_clock==1"]]
                foreach load $loads {
                    if {[get_property [get_cells -of_objects $load] is_clock_gate]} { set leaf 1 }
                }
                if {$leaf} { lappend leaves [list [sta::sta_to_db_inst $cell] [sta::sta_to_db_net $net]] }
            }
        }
        set nets $next
    }
    return $leaves
}

# Free-running registers on the gate tree
# The builder gives the registers without a clock gate a tree of their own, whose branch
# points, kept off the tap store, reached three leaves west of it over 50 um detours at
# 293 ps at SS, while the gated registers came at 240 to 264 ps. Balancing every register
# up to the latest then took 1,058 delay buffers, 3.5 mW of the workload's power in release
# 1.0. These registers are therefore grouped like a gate's copies (at most 16 within
# 25 um), and each group gets a BUFx6f in place of a gate, below the least loaded leaf of
# the gate tree within 25 um. Its delay is a gate's (median 243 against 241 ps at SS, where
# a BUFx4 came 12 ps later and set the balance target). Hung on the
# feed nets of the gate leaves instead, the builder's own leaves loaded one of them to
# 96 ps of slew. The emptied buffers of the register tree go.
proc drives_clock_gate {inst} {
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc tree_buffers {net_name} {
    set found {}
    set nets [list [get_nets $net_name]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
                set cell [get_cells -of_objects $pin]
                if {![get_property $cell is_buffer]} continue
                lappend found [sta::sta_to_db_inst $cell]
                lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
            }
        }
        set nets $next
    }
    return $found
}

set free_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set free_groups 0
set removed 0
set taken {}
foreach clock {core_clk axi_clk} {
    set root [[[$block findBTerm $clock] getNet] getName]
    set buffers [tree_buffers $root]
    set gate_leaves {}
    set sinks {}
    foreach leaf [tree_leaves $root] {
        set inst [lindex $leaf 0]
        if {[drives_clock_gate $inst]} {
            lappend gate_leaves $inst
            continue
        }
        foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
            if {![$iterm isInputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
            lassign [box_centre [$iterm getBBox]] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {![llength $gate_leaves] || ![llength $sinks]} continue

    foreach group [split_sinks $sinks $max_gate_sinks $max_gate_span] {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
        set candidates {}
        foreach gate_leaf $gate_leaves {
            lassign [box_centre [$gate_leaf getBBox]] leaf_x leaf_y
            set load [expr {[dict exists $taken [$gate_leaf getName]] ? [dict get $taken [$gate_leaf getName]] : 0}]
            lappend candidates [list $gate_leaf $load [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]]
        }
        set candidates [lsort -real -index 2 $candidates]
        set near [lmap candidate $candidates {
            expr {[lindex $candidate 2] <= $max_gate_span ? $candidate : [continue]}
        }]
        if {[llength $near]} { set candidates [lsort -integer -index 1 $near] }
        set parent [lindex $candidates 0 0]
        dict incr taken [$parent getName]

        set buffer [odb::dbInst_create $block $free_buffer "clkbuf_free_$free_groups"]
        set net [odb::dbNet_create $block "clknet_free_$free_groups"]
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect [[$parent getFirstOutput] getNet]
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr free_groups
    }

    # Buffers left without loads, from the leaves up
    set names [lmap inst $buffers { $inst getName }]
    set emptied 1
    while {$emptied} {
        set emptied 0
        set kept {}
        foreach name $names {
            set inst [$block findInst $name]
            set output [[$inst getFirstOutput] getNet]
            set loads [llength [$output getBTerms]]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads} {
                lappend kept $name
                continue
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set emptied 1
        }
        set names $kept
    }
}
puts "clock tree: free-running registers in $free_groups groups below the gate tree, $removed buffers removed"
global_connect
detailed_placement

# SRAMs on the register tree
# Each SRAM clock pin gets a buffer of its own at the pin, fed from the net that drives the
# nearest leaf buffer of the gate tree, so that it is clocked with the registers. The pin
# has 25 fF, which a buffer beside the leaf drove over up to 40 um at 67 ps of slew at TT.
set leaves {}
foreach entry $sram_clocks {
    set root [lindex $entry 1]
    if {![dict exists $leaves $root]} {
        dict set leaves $root [lmap leaf [tree_leaves $root] {
            expr {[drives_clock_gate [lindex $leaf 0]] ? $leaf : [continue]}
        }]
    }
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
# limit. Loads further than 65 um from their driver get a buffer at their centre and
# repeaters evenly spaced back to the driver, so that no clock wire is longer. At 50 um,
# the trunks from the pins to the roots and from the roots to the first branch points,
# each just over it, got a repeater that cost every register 25 ps.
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
        # Repeaters evenly spaced back to the driver, the nearest to the group first
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set repeaters [expr {int(ceil($distance / $max_clock_wire)) - 1}]
        for {set k $repeaters} {$k >= 1} {incr k -1} {
            set fraction [expr {double($k) / ($repeaters + 1)}]
            set location [list [expr {$driver_x + ($x - $driver_x) * $fraction}] \
                [expr {$driver_y + ($y - $driver_y) * $fraction}]]
            insert_buffer -net [get_full_name $net] -load_pins $pins -buffer_cell $clock_buffer \
                -location $location -buffer_name clkbuf_wire -net_name clknet_wire
            incr added
            set pins [buffer_inputs_after [lindex $pins 0]]
        }
    }
    return $added
}

# Tree buffers at the centre of their loads
# The builder keeps its branch points off the macros, and those of the west half came
# to stand on the tap store's east edge: the west registers were reached over a 54 um
# wire back west, 60 ps later than the rest. Each tree buffer is moved to the centre of
# its loads, the deepest first, so that every branch point sits between its branches
# again; the pin buffers stay at their pins, and the legaliser moves a buffer that
# lands on a macro to the nearest row.
proc clock_tree_depths {} {
    set block [ord::get_db_block]
    set depths {}
    set nets [lmap clock {core_clk axi_clk} { [$block findBTerm $clock] getNet }]
    set depth 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set output [$inst getFirstOutput]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
                set master [[$inst getMaster] getName]
                if {![string match BUF* $master] && ![string match ICG* $master]} continue
                dict set depths $inst $depth
                lappend next [$output getNet]
            }
        }
        set nets $next
        incr depth
    }
    return $depths
}

set moved 0
set depths [clock_tree_depths]
foreach inst [lsort -command {apply {{a b} {
    expr {[dict get $::depths $b] - [dict get $::depths $a]}
}}} [dict keys $depths]] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_pin_* [$inst getName]]} continue
    set points {}
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend points [box_centre [$iterm getBBox]] }
    }
    if {![llength $points]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts "clock tree: $moved buffers moved to the centre of their loads"
detailed_placement

# Buffer pairs
# The builder's net repair can hang a buffer behind a branch point that then drives
# nothing else, and once both stand at the centre of their loads the pair is two stages
# on one spot. In speed grade 2's run 22 a BUFx16f behind a level-3 branch point made
# its 1,208 registers the latest, by 23 ps, and the balance brought every other register
# up to them with 333 delay buffers, 1.4 mW on the workload (the base's run 20 took 189).
# A tree buffer whose only load is another buffer therefore goes, and that buffer takes
# its input net. The pin buffers, whose single load is a trunk's length away, stay.
set merged 0
foreach inst [dict keys [clock_tree_depths]] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_pin_* [$inst getName]]} continue
    set output [[$inst getFirstOutput] getNet]
    if {[llength [$output getBTerms]]} continue
    set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    if {![string match BUF* [[[$load getInst] getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    $load disconnect
    $load connect $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr merged
}
puts "clock tree: $merged buffers in series with a single buffer load removed"

set max_clock_wire 65.0
set added 0
foreach net [clock_tree_nets] { incr added [shorten_clock_net $net] }
puts "clock tree: $added buffers on long wires"
global_connect
detailed_placement

# Port budgets follow the built tree, so the constraints are read again once the wires
# are estimated. The scan ports are then freed, so that the shift paths get their hold
# repair with the functional ones.
estimate_parasitics -placement
read_stage_constraints

# Branch balance
# Registers that come early, such as the axi_clk tree, whose builder gives it fewer
# levels, are brought within 30 ps of the latest arrival at SS (midway between early and
# late) by delay buffers placed as high in the tree as they can serve. Each tree pin gets
# the whole buffers' worth of delay (21 ps each at SS, measured on a first run) that every
# register below it still lacks beyond the band, less what the pins above it got. Both
# clocks are balanced together, because the AXI crossing is timed as synchronous. Two
# more rounds correct the estimate of the buffers' delay. Release 1.0 held every register
# within half a buffer of the latest, which the free-running registers' late leaves had
# set 30 ps after the gated ones, at 1,058 buffers. The 30 ps band is about the spread
# that release ended with (33 ps after its rounds).
set band 30.0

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

# Loads of the clock tree cell whose input is this pin
proc tree_loads {pin} {
    set cell [get_cells -of_objects $pin]
    set output [get_pins -of_objects $cell -filter "direction==output"]
    return [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"]
}

proc is_tree_cell {pin} {
    set cell [get_cells -of_objects $pin]
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_clock_gate]}]
}

# Delay still lacking below a pin: a register's own, or the least among the loads of
# a tree cell. Pins with no clock arrival (no register below) lack nothing.
proc lacking {pin target} {
    global lack_of
    set name [get_full_name $pin]
    if {[dict exists $lack_of $name]} { return [dict get $lack_of $name] }
    if {[is_tree_cell $pin]} {
        set values {}
        foreach load [tree_loads $pin] {
            set value [lacking $load $target]
            if {$value ne ""} { lappend values $value }
        }
        set result [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
    } else {
        set time [clock_arrival $pin]
        set result [expr {$time eq "" ? "" : max($target - $time, 0.0)}]
    }
    dict set lack_of $name $result
    return $result
}

# Delay chains from the top: a tree pin gets buffers for what it lacks beyond the band and
# what the pins above it were given. A register alone gets a chain only when it lacks a
# whole buffer more than that, since its chain draws as much power as a gate's: with the
# band alone, 166 of 369 chains served one register each.
proc plan_delays {pin given step} {
    global lack_of band
    set value [dict get $lack_of [get_full_name $pin]]
    if {$value eq ""} { return {} }
    set slack [expr {[is_tree_cell $pin] ? $band : $band + $step}]
    set count [expr {max(int(ceil(($value - $given - $slack) / $step)), 0)}]
    set plan {}
    if {$count >= 1} {
        lappend plan [list $pin $count]
        set given [expr {$given + $count * $step}]
    }
    if {[is_tree_cell $pin]} {
        foreach load [tree_loads $pin] { lappend plan {*}[plan_delays $load $given $step] }
    }
    return $plan
}

proc delay_chain {pin count} {
    global balance_buffer
    set location [pin_location $pin]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
            -buffer_cell $balance_buffer -location $location \
            -buffer_name clkbuf_balance -net_name clknet_balance
    }
}

# One buffer of the chain drives one tree pin, so a small one serves.
set balance_buffer BUFx4_ASAP7_75t_SL
set step 21.0
set added 0
set roots [concat {*}[lmap clock {core_clk axi_clk} {
    get_pins -of_objects [get_nets [[[$block findBTerm $clock] getNet] getName]] -filter "direction==input"
}]]
foreach round {1 2 3} {
    sta::worst_slack_cmd max
    set arrivals [lmap pin [sta::all_registers -clock_pins] { clock_arrival $pin }]
    set arrivals [lsearch -all -inline -not -exact $arrivals {}]
    if {$round == 1} { set target [tcl::mathfunc::max {*}$arrivals] }
    set lack_of {}
    set plan {}
    foreach root $roots {
        lacking $root $target
        lappend plan {*}[plan_delays $root 0.0 $step]
    }
    set count 0
    foreach entry $plan {
        delay_chain {*}$entry
        incr count [lindex $entry 1]
    }
    incr added $count
    puts [format "clock balance: round %d, registers from %.1f to %.1f ps at SS, %d buffers at %d pins" \
        $round [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $count [llength $plan]]
    estimate_parasitics -placement
}
puts "clock balance: $added buffers added"
global_connect
detailed_placement
set balance_time [expr {[clock seconds] - $stage_start - $tree_time}]

# Scan chains along the tree
source flow/scan_restitch.tcl
global_connect

# Repair after the tree
# Setup is repaired at SS and hold at FF, with a hold margin for the difference between
# placement estimates and extracted wires.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

# The platform bars the HB delay cells with its other weak cells. Hold repair may use
# them, since one gives the delay of several buffers. The hold margin is 10 ps, as at
# global route, where the estimate is closer. Release 1.0 took 15 ps here, and its route
# stage then found only 14 endpoints under 10 ps.
repair_hold 10 5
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
# Cells added by the repairs get their supply pins on the supply nets.
global_connect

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

save_stage cts

report_clock_latency > $report_dir/cts_latency.txt
report_checks -corner ss -path_delay max -group_path_count 10 -fields {fanout cap slew} \
    -format full_clock_expanded > $report_dir/cts_setup.txt
report_checks -corner ff -path_delay min -group_path_count 10 -format full_clock_expanded \
    > $report_dir/cts_hold.txt

