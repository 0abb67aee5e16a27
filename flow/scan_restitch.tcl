# Scan chains stitched again along the clock tree
#
# The placement stitch follows location only, so neighbours on a chain often hang on
# different leaves of the tree, and a shift from a flop clocked early into one clocked
# late has little hold slack: in release 1.0, 3,710 of the 4,187 hold buffers served SI
# pins. Once the trees are built, the chains are stitched again so that each run of
# flops shares one clock net (a clock gate copy or a leaf buffer), where the registers
# see the same edge. Chain membership follows the groups' locations west to east, and each
# chain runs south along the west half of its groups and back north along the east half,
# so both ends stay near the scan pins on the north edge. Call after the trees are
# balanced and before hold repair.

set block [ord::get_db_block]
set chain_count 16

proc flop_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by clock net, each group with its centre
proc clock_groups {flops} {
    set members {}
    foreach flop $flops {
        dict lappend members [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set groups {}
    dict for {net insts} $members {
        set xs {}
        set ys {}
        foreach inst $insts {
            lassign [flop_centre $inst] x y
            lappend xs $x
            lappend ys $y
        }
        set count [llength $insts]
        lappend groups [list $insts [expr {[tcl::mathop::+ {*}$xs] / $count}] \
            [expr {[tcl::mathop::+ {*}$ys] / $count}]]
    }
    return $groups
}

# Nearest-neighbour walk through one group from a point
proc walk_group {insts x y} {
    set order {}
    while {[llength $insts]} {
        set best 0
        set best_distance inf
        set index 0
        foreach inst $insts {
            lassign [flop_centre $inst] inst_x inst_y
            set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
            if {$distance < $best_distance} { set best $index; set best_distance $distance }
            incr index
        }
        set inst [lindex $insts $best]
        set insts [lreplace $insts $best $best]
        lappend order $inst
        lassign [flop_centre $inst] x y
    }
    return $order
}

# One chain through its groups: south along the west half, north along the east half
proc order_chain {groups start} {
    set groups [lsort -integer -index 1 $groups]
    set total [tcl::mathop::+ 0 {*}[lmap group $groups { llength [lindex $group 0] }]]
    set west {}
    set east {}
    set count 0
    foreach group $groups {
        if {2 * $count < $total} { lappend west $group } else { lappend east $group }
        incr count [llength [lindex $group 0]]
    }
    set ordered [concat [lsort -integer -decreasing -index 2 $west] [lsort -integer -index 2 $east]]
    lassign $start x y
    set order {}
    foreach group $ordered {
        set walk [walk_group [lindex $group 0] $x $y]
        lappend order {*}$walk
        lassign [flop_centre [lindex $walk end]] x y
    }
    return $order
}

proc port_centre {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Present chains, traced from the scan_in ports
# A shift hop may pass through buffers that placement repair added.
proc next_scan_input {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
                if {[string match BUF* $master]} { lappend next [[$inst getFirstOutput] getNet] }
            }
        }
        set nets $next
    }
    return {}
}

set chain_flops {}
set chain_in {}
set chain_out {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {[set si [next_scan_input $net]] ne ""} {
        if {![llength $flops]} { dict set chain_in $chain [$si getNet] }
        set flop [$si getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
        if {[llength $flops] > 10000} { error "scan chain $chain does not end" }
    }
    if {![llength $flops]} { error "scan chain $chain has no flops" }
    dict set chain_flops $chain $flops
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    dict set chain_out $chain [list $out_port [$out_port getNet]]
}

# New membership
# Chain 0 keeps the axi_clk flops. The core_clk groups are taken west to east and cut
# into 15 chains of equal length; a group at a cut is split between two chains.
set new_chains [dict create 0 [order_chain [clock_groups [dict get $chain_flops 0]] \
    [port_centre {scan_in[0]}]]]
set core_groups {}
for {set chain 1} {$chain < $chain_count} {incr chain} {
    lappend core_groups {*}[dict get $chain_flops $chain]
}
set core_groups [lsort -integer -index 1 [clock_groups $core_groups]]
set flat {}
foreach group $core_groups {
    foreach inst [lindex $group 0] { lappend flat [list $inst [lindex $group 1] [lindex $group 2]] }
}
set core_chains [expr {$chain_count - 1}]
set total [llength $flat]
set first 0
for {set chain 1} {$chain < $chain_count} {incr chain} {
    set last [expr {$chain * $total / $core_chains}]
    set members [lmap entry [lrange $flat $first [expr {$last - 1}]] { lindex $entry 0 }]
    dict set new_chains $chain [order_chain [clock_groups $members] [port_centre "scan_in\[$chain\]"]]
    set first $last
}

# Stitching
# Every SI pin is taken off its net first. SDFHx1 has only QN, so each flop feeds the
# next from QN, and the chain's last QN feeds what its scan_out port was fed from.
set old_nets {}
foreach inst [dict values $chain_flops] {
    foreach flop $inst {
        set si [$flop findITerm SI]
        dict set old_nets [[$si getNet] getName] 1
        $si disconnect
    }
}
set listing [open $build_dir/scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [dict get $new_chains $chain]
    set net [dict get $chain_in $chain]
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set iterm [$flop findITerm QN]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $iterm connect $net
        }
    }

    # The port's own buffer moves to the new end; buffers that fed it from the old end
    # are swept below with the old SI nets.
    lassign [dict get $chain_out $chain] port port_net
    set port_buffer {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq ""} {
        $port disconnect
        $port connect $net
    } else {
        set input [$port_buffer findITerm A]
        dict set old_nets [[$input getNet] getName] 1
        $input disconnect
        $input connect $net
    }

    set clock [expr {$chain == 0 ? "axi_clk" : "core_clk"}]
    puts $listing "chain $chain $clock [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"
    foreach flop $flops { puts $listing "  [string map {\\ {}} [$flop getName]]" }
    lappend lengths [llength $flops]
}
close $listing

# Buffers left without loads on the old SI nets go, back to the first shared net.
proc remove_dead_buffers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} return
        lappend drivers $inst
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$input ne "NULL"} { remove_dead_buffers $input }
    }
}
set removed 0
foreach name [dict keys $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { remove_dead_buffers $net }
}

# Hops between clock nets
set crossings 0
dict for {chain flops} $new_chains {
    foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
        if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} { incr crossings }
    }
}
puts "scan restitch: lengths $lengths, $crossings hops between clock nets"
