# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set chain_count 16

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock, each with its location
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [centre $inst] x y
    switch [clock_port $inst] {
        core_clk { lappend core_flops [list $inst $x $y] }
        axi_clk { lappend axi_flops [list $inst $x $y] }
        default { error "[$inst getName] has an unknown clock" }
    }
}

# Chain 0 (axi_clk) is short, so a nearest-neighbour walk from its scan_in pin serves.
proc nearest_walk {flops start} {
    lassign $start x y
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance inf
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$distance < $best_distance} { set best $index; set best_distance $distance }
            incr index
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend order [lindex $flop 0]
        lassign [lrange $flop 1 2] x y
    }
    return $order
}
set chains [list [nearest_walk $axi_flops [pin_location {scan_in[0]}]]]

# The core_clk flops are cut into 15 vertical stripes of equal count, west to east. Each
# chain runs south along the west half of its stripe and back north along the east half,
# so that it starts and ends near the scan pins on the north edge.
set core_flops [lsort -integer -index 1 $core_flops]
set core_chains [expr {$chain_count - 1}]
set total [llength $core_flops]
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set last [expr {($chain + 1) * $total / $core_chains}]
    set stripe [lrange $core_flops $first [expr {$last - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $stripe $half end]]
    set order {}
    foreach flop [concat $down $up] { lappend order [lindex $flop 0] }
    lappend chains $order
    set first $last
}

# A net left without loads loses its driver too, back to the first shared net.
proc remove_dead_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] { lappend drivers [$iterm getInst] }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_dead_net $input }
    }
}

proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Stitching
# SDFHx1 has only QN, so every flop inverts the shifted data on its way to the next.
set listing [open $build_dir/scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set net [output_net $flop]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old ne "NULL"} { remove_dead_net $old }

    set clock [expr {$chain == 0 ? "axi_clk" : "core_clk"}]
    puts $listing "chain $chain $clock [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"
    foreach flop $flops { puts $listing "  [string map {\\ {}} [$flop getName]]" }
    lappend lengths [llength $flops]
}
close $listing
puts "scan chains: lengths $lengths"
