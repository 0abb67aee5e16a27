# Spare cells for metal-only changes
# Sourced by the clock tree stage after tie-fanout repair and before the tree (doc/plan.rst,
# Spare cells).

set spare_pitch 21.0
set spare_halo 3.0
set spare_reach 15.0
set spare_mix {
    INVx2 2 BUFx4 2 NAND2xp5 2 NOR2xp33 2 AND2x2 1 OR2x2 1 AO22x1 1 OAI21xp5 1 XOR2xp5 1 SDFHx1 1
}
set spare_flavour L

# Each input is tied through the cluster's own tie cells. The flop's pins go low, so its
# clock never toggles, and the gates are shared between the two ties to keep each net short.
set spare_ties_high {NAND2xp5 NOR2xp33 AND2x2 OR2x2 AO22x1}

# Extra clusters beside the logic that late changes most often touch
set spare_extra_groups {
    registers {u_regs.* u_axi_slave.*}
    combiner {u_combiner.* u_output.* corrected_*}
    lms {u_adapt.u_lms.*}
}
set spare_extra_per_group 2

# Sites
# Grid points whose surroundings are free of macros, from the core area and the macros'
# boxes
set core [$block getCoreArea]
set macro_boxes {}
foreach macro [find_macros] {
    set box [$macro getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - [dbu $spare_halo]}] [expr {[$box yMin] - [dbu $spare_halo]}] \
        [expr {[$box xMax] + [dbu $spare_halo]}] [expr {[$box yMax] + [dbu $spare_halo]}]]
}
proc over_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

set spare_sites {}
set pitch [dbu $spare_pitch]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $rows}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {[$core xMin] + $step_x / 2 + $column * $step_x}]
        set y [expr {[$core yMin] + $step_y / 2 + $row * $step_y}]
        if {![over_macro $x $y]} { lappend spare_sites [list grid $x $y] }
    }
}
set grid_sites [llength $spare_sites]

# Registers by clock, before the tree: free-running ones hang on a clock port's net.
set port_nets [dict create]
foreach port {core_clk axi_clk} { dict set port_nets [[$block findBTerm $port] getNet] $port }
set free_registers {}
set free_core_registers {}
set gated_core_registers {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set point [list [$inst getName] {*}[box_centre [$inst getBBox]]]
    if {[dict exists $port_nets [$clock_pin getNet]]} {
        lappend free_registers $point
        if {[dict get $port_nets [$clock_pin getNet]] eq "core_clk"} { lappend free_core_registers $point }
    } elseif {[clock_port $inst] eq "core_clk"} {
        lappend gated_core_registers $point
    }
}

# The extra clusters stand at free-running registers of their group, so that a used spare
# flop can join a free-running leaf there. A group is split at the median of
# its wider side, and each half gets a cluster at its free register nearest the half's
# centre.
proc halves {points} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $wide $points]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
proc nearest {points x y} {
    set best {}
    set best_distance inf
    foreach point $points {
        set distance [expr {hypot([lindex $point 1] - $x, [lindex $point 2] - $y)}]
        if {$distance < $best_distance} { set best $point; set best_distance $distance }
    }
    return [list $best $best_distance]
}

foreach {group patterns} $spare_extra_groups {
    set members {}
    foreach point [concat $free_registers $gated_core_registers] {
        foreach pattern $patterns {
            if {[string match $pattern [lindex $point 0]]} { lappend members $point; break }
        }
    }
    set free_members {}
    foreach point $free_registers {
        foreach pattern $patterns {
            if {[string match $pattern [lindex $point 0]]} { lappend free_members $point; break }
        }
    }
    if {[llength $members] < $spare_extra_per_group || ![llength $free_members]} {
        error "spare cells: group $group has [llength $members] registers and [llength $free_members] free-running ones"
    }
    foreach part [halves $members] {
        set x [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 1 }]] / [llength $part]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 2 }]] / [llength $part]}]
        lassign [nearest $free_members $x $y] anchor
        lappend spare_sites [list $group [lindex $anchor 1] [lindex $anchor 2]]
    }
}

# Clusters
# The cells of a cluster are set side by side in the row of its site, centred on it, and
# the legalisation before the tree finds them free sites nearby.
set tie_low_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_$spare_flavour]
set tie_high_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_$spare_flavour]
set spare_cells {}
set spare_nets {}
set cluster 0
foreach site $spare_sites {
    lassign $site kind x y
    set low [odb::dbNet_create $block "spare_${cluster}_low"]
    set high [odb::dbNet_create $block "spare_${cluster}_high"]
    set tie_low [odb::dbInst_create $block $tie_low_master "spare_${cluster}_tielo"]
    set tie_high [odb::dbInst_create $block $tie_high_master "spare_${cluster}_tiehi"]
    [$tie_low findITerm L] connect $low
    [$tie_high findITerm H] connect $high
    set members [list $tie_low $tie_high]
    foreach {cell count} $spare_mix {
        set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_flavour]
        if {$master eq "NULL"} { error "spare cells: no master ${cell}_ASAP7_75t_$spare_flavour" }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master "spare_${cluster}_${cell}_$index"]
            set tie [expr {$cell in $spare_ties_high ? $high : $low}]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie }
            }
            lappend members $inst
        }
    }
    set width 0
    foreach inst $members { incr width [[$inst getMaster] getWidth] }
    set left [expr {$x - $width / 2}]
    set row_pitch [dbu $row_height]
    set bottom [expr {[$core yMin] + (($y - [$core yMin]) / $row_pitch) * $row_pitch}]
    foreach inst $members {
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
    }
    lappend spare_cells {*}$members
    lappend spare_nets $low $high
    dict lappend spare_clusters $cluster [list $kind $x $y]
    incr cluster
}

# The spares are kept from the repairs once their supply pins are on the grid, because
# global_connect skips a cell that is marked do-not-touch.
global_connect
foreach inst $spare_cells { $inst setDoNotTouch 1 }
foreach net $spare_nets { $net setDoNotTouch 1 }
puts "spare cells: [llength $spare_cells] cells in $cluster clusters, $grid_sites on the\
    ${spare_pitch} um grid and [expr {$cluster - $grid_sites}] beside the register block,\
    the combiner and output registers and the LMS strip"

# Report, once the cells are legal: the count by master, and each cluster's flop with its
# distance from the site and from the nearest free-running and gated core_clk registers
proc report_spare_cells {file} {
    global spare_clusters free_core_registers gated_core_registers spare_reach block
    set channel [open $file w]
    set masters [dict create]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} { dict incr masters [[$inst getMaster] getName] }
    }
    puts $channel "master                     cells"
    dict for {master count} $masters { puts $channel [format "%-26s %5d" $master $count] }
    puts $channel ""
    puts $channel "cluster kind       flop x, y um       from site  free core_clk  gated core_clk"
    set within 0
    dict for {cluster sites} $spare_clusters {
        lassign [lindex $sites 0] kind x y
        set flop [$block findInst "spare_${cluster}_SDFHx1_0"]
        lassign [box_centre [$flop getBBox]] flop_x flop_y
        set moved [expr {hypot($flop_x - $x, $flop_y - $y)}]
        set free [lindex [nearest $free_core_registers $flop_x $flop_y] 1]
        set gated [lindex [nearest $gated_core_registers $flop_x $flop_y] 1]
        if {$free <= [dbu $spare_reach]} { incr within }
        puts $channel [format "%7d %-10s %7.1f %7.1f %9.1f %14.1f %15.1f" $cluster $kind \
            [microns $flop_x] [microns $flop_y] [microns [expr {int($moved)}]] \
            [microns [expr {int($free)}]] [microns [expr {int($gated)}]]]
    }
    puts $channel ""
    puts $channel "clusters whose flop is within $spare_reach um of a free-running core_clk register: $within of [dict size $spare_clusters]"
    close $channel
    puts "spare cells: $within of [dict size $spare_clusters] cluster flops within $spare_reach um of a free-running core_clk register"
}
