# Floorplan and scan targets held against a placed database and the flow settings

source flow/common.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set failures {}
proc fail {message} { lappend ::failures $message }
proc um {value} { return [format %.3f [microns $value]] }

# Utilization and outline
# Utilization is judged on the floorplan database, from the synthesized cells and the
# macros. The placed database must keep that outline.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}]
puts [format "utilization at floorplan %.2f%%" [expr {100 * $utilization}]]

# An outline fixed at RTL freeze is held by its row count, since RTL changed after the freeze
# moves the utilization and not the outline.
if {[info exists fixed_core_rows]} {
    set rows [expr {round(double([$core dy]) / [dbu $row_height])}]
    puts "core rows $rows, fixed at $fixed_core_rows"
    if {$rows != $fixed_core_rows} { fail "core of $rows rows, fixed at $fixed_core_rows" }
} elseif {abs($utilization - $core_utilization) > 0.005} {
    fail [format "utilization %.2f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}
foreach {name box} [list core [$block getCoreArea] die [$block getDieArea]] {
    set ratio [expr {double([$box dx]) / [$box dy]}]
    puts [format "%s %s x %s um, aspect %.4f" $name [um [$box dx]] [um [$box dy]] $ratio]
    if {abs($ratio - $core_aspect) > 0.01 * $core_aspect} { fail [format "%s aspect %.4f, target %.1f" $name $ratio $core_aspect] }
}
set placed_core [$block getCoreArea]
if {[$placed_core xMin] != [$core xMin] || [$placed_core yMin] != [$core yMin]
    || [$placed_core xMax] != [$core xMax] || [$placed_core yMax] != [$core yMax]} {
    fail "core of $stage.odb differs from the floorplan"
}
set core $placed_core

# Macros
# All five stand on the south edge of the core. The tap store is mirrored (MY), so its
# pins face east, and lies west of the capture buffers. Capture buffer b is upright and
# the b-th from the west, and the buffers are evenly spaced under the slices.
set tap_store {}
set buffers {}
foreach inst [find_macros] {
    set box [$inst getBBox]
    if {[$box yMin] != [$core yMin]} { fail "macro [$inst getName] is not on the south edge" }
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend tap_store $inst
        if {[$inst getOrient] ne "MY"} { fail "tap store [$inst getName] is [$inst getOrient], expected MY" }
    } else {
        regexp {(\d+)} [$inst getName] -> band
        lappend buffers [list [expr {([$box xMin] + [$box xMax]) / 2}] $band $inst]
        if {[$inst getOrient] ne "R0"} { fail "capture buffer [$inst getName] is [$inst getOrient], expected R0" }
    }
}
if {[llength $tap_store] != 1 || [llength $buffers] != 4} {
    fail "found [llength $tap_store] tap stores and [llength $buffers] capture buffers"
} else {
    set buffers [lsort -integer -index 0 $buffers]
    if {[lsearch -all -inline -index 1 -subindices $buffers *] ne {0 1 2 3}} {
        fail "capture buffers from west to east are bands [lsearch -all -inline -index 1 -subindices $buffers *]"
    }
    if {[[[lindex $tap_store 0] getBBox] xMax] > [[[lindex $buffers 0 2] getBBox] xMin]} {
        fail "tap store is not west of the capture buffers"
    }
    set spacing [expr {[lindex $buffers 1 0] - [lindex $buffers 0 0]}]
    foreach left [lrange $buffers 1 end-1] right [lrange $buffers 2 end] {
        if {abs([lindex $right 0] - [lindex $left 0] - $spacing) > [dbu $site_width]} {
            fail "capture buffers are not evenly spaced"
        }
    }
}

# Keep-outs
# A hard placement blockage covers each macro with its clearances, and no row or cell
# other than the macro itself reaches into it.
set side [dbu 5.0]
set top [dbu 2.0]
foreach inst [find_macros] {
    set box [$inst getBBox]
    set left [expr {max([$box xMin] - $side, [$core xMin])}]
    set right [expr {min([$box xMax] + $side, [$core xMax])}]
    set upper [expr {[$box yMax] + $top}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area xMin] <= $left && [$area xMax] >= $right
            && [$area yMin] <= [$box yMin] && [$area yMax] >= $upper} { set covered 1 }
    }
    if {!$covered} { fail "no keep-out blockage around [$inst getName]" }
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $right && [$area xMax] > $left && [$area yMin] < $upper && [$area yMax] > [$box yMin]} {
            fail "row [$row getName] reaches into the keep-out of [$inst getName]"
            break
        }
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced]} continue
        set area [$other getBBox]
        if {[$area xMin] < $right && [$area xMax] > $left && [$area yMin] < $upper && [$area yMax] > [$box yMin]} {
            fail "[$other getName] lies in the keep-out of [$inst getName]"
        }
    }
}

# Pins
# Each port's pin lies on its edge and layer; buses run in bit order along the edge.
set die [$block getDieArea]
set edges [list \
    {adc_*} west $pin_layer_west \
    {chan_*} east $pin_layer_east \
    {s_axi_* agc_* core_clk axi_clk core_rst_n axi_rst_n scan_*} north $pin_layer_north]
set positions {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {VDD VSS}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} { fail "supply pin $name on [[$box getTechLayer] getName]" }
            }
        }
        continue
    }
    set expected {}
    foreach {patterns edge layer} $edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set expected [list $edge $layer] }
        }
    }
    if {![llength $expected]} { fail "port $name has no edge"; continue }
    lassign $expected edge layer
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { fail "port $name has [llength $pins] pins"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set on_edge [dict get [list \
        west [expr {[$box xMin] == [$die xMin]}] \
        east [expr {[$box xMax] == [$die xMax]}] \
        north [expr {[$box yMax] == [$die yMax]}]] $edge]
    if {!$on_edge} { fail "port $name is not on the $edge edge" }
    if {[[$box getTechLayer] getName] ne $layer} { fail "port $name is on [[$box getTechLayer] getName], expected $layer" }
    set along [expr {$edge eq "north" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} { dict set positions $bus $bit $along }
    if {$name in {core_clk axi_clk core_rst_n axi_rst_n}
        && abs($along - ([$die xMin] + [$die xMax]) / 2) > [$die dx] / 20} {
        fail "port $name is not in the centre of the north edge"
    }
}
dict for {bus bits} $positions {
    set last {}
    foreach bit [lsort -integer [dict keys $bits]] {
        set along [dict get $bits $bit]
        if {$last ne "" && $along <= $last} { fail "bus $bus is out of bit order at bit $bit"; break }
        set last $along
    }
}

# Routing layers
# Signals stay on M2 to M7 and the supplies end on M9.
if {$signal_layers ne "M2-M7"} { fail "signal layers $signal_layers, expected M2-M7" }
lassign [split $clock_layers -] low high
if {[[[ord::get_db_tech] findLayer $low] getRoutingLevel] < 2 || [[[ord::get_db_tech] findLayer $high] getRoutingLevel] > 7} {
    fail "clock layers $clock_layers lie outside M2-M7"
}
# A wire segment lies between two different points of one path on one layer; a via
# only changes the layer at its point. Patches count as metal on their layer.
set decoder [odb::dbWireDecoder]
set path_starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
    $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set routed_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    $decoder begin $wire
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in $path_starts} {
            set last {}
            continue
        }
        set metal 0
        if {$op in $points} {
            set point [lrange [$decoder getPoint] 0 1]
            set metal [expr {$last ne "" && $point ne $last}]
            set last $point
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            set metal 1
        }
        if {!$metal} continue
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
            fail "net [$net getName] is routed on [$layer getName]"
            break
        }
    }
}
puts "routing layers checked on $routed_nets routed nets"
set supply_layers {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    if {![dict exists $supply_layers $layer]} { fail "power grid has no $layer" }
}

# Scan chains
# Each chain is traced from its scan_in port through SI pins, buffers and inverters to
# its scan_out port. Chain 0 holds the axi_clk flops, the other 15 the core_clk flops,
# balanced within one flop. Every scan flop is on exactly one chain.
proc next_si {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
    }
    return $found
}

set on_chain {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set count 0
    set ended 0
    for {set step 0} {$step < 2000} {incr step} {
        set next [next_si $net]
        set flops [lsearch -all -inline -not -glob $next *dbBTerm]
        set ports [lsearch -all -inline -glob $next *dbBTerm]
        if {[llength $ports]} {
            if {[llength $ports] != 1 || [[lindex $ports 0] getName] ne "scan_out\[$chain\]"} {
                fail "chain $chain ends on [lmap port $ports {$port getName}]"
            }
            set ended 1
            break
        }
        if {[llength $flops] != 1} { fail "chain $chain forks or stops after $count flops"; break }
        set flop [lindex $flops 0]
        if {[dict exists $on_chain $flop]} { fail "[$flop getName] is on two chains"; break }
        dict set on_chain $flop $chain
        if {[clock_port $flop] ne [expr {$chain == 0 ? "axi_clk" : "core_clk"}]} {
            fail "[$flop getName] on chain $chain is clocked by [clock_port $flop]"
        }
        incr count
        set net [[$flop findITerm QN] getNet]
    }
    if {!$ended} { fail "chain $chain does not reach scan_out\[$chain\]" }
    lappend lengths $count
}
puts "scan chain lengths: $lengths"
set core_lengths [lrange $lengths 1 end]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail "core_clk chains differ by more than one flop: $core_lengths"
}
# Spare flops are counted apart: an unused one is on no chain, and one that a change has
# put to use must be on a chain like any other.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]] && ![dict exists $on_chain $inst]} {
        incr spare_flops
        continue
    }
    incr scan_flops
    if {![dict exists $on_chain $inst]} { fail "scan flop [$inst getName] is on no chain" }
}
# Spare cells by master, apart from the design's cells
set spare_masters [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { dict incr spare_masters [[$inst getMaster] getName] }
}
dict for {master count} $spare_masters { puts [format "spare %-24s %5d" $master $count] }
puts "spare cells: [tcl::mathop::+ 0 {*}[dict values $spare_masters]]"

set listed [open $build_dir/scan_chains.txt]
set chain_count 0
while {[gets $listed line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> chain clock length]} {
        incr chain_count
        if {$length != [lindex $lengths $chain]} { fail "chain $chain has $length flops listed, [lindex $lengths $chain] traced" }
        if {$clock ne [expr {$chain == 0 ? "axi_clk" : "core_clk"}]} { fail "chain $chain is listed on $clock" }
    }
}
close $listed
if {$chain_count != 16} { fail "scan_chains.txt lists $chain_count chains" }

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    error "check_floorplan: [llength $failures] failures on $stage.odb"
}
puts "check_floorplan: $stage.odb passed ($scan_flops scan flops on 16 chains, $spare_flops spare flops on none)"
