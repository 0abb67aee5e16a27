# Routed wire length of a database by net class and layer

read_db $::env(ODB)
set block [ord::get_db_block]

proc is_buffer {master} {
    return [regexp {^(BUF|HB|INV)} $master]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# Clock walk
set clock_nets [dict create]
set clock_stops [dict create]
set queue {}
foreach port {core_clk axi_clk} { lappend queue [[$block findBTerm $port] getNet] }
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([is_buffer $master] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK")} {
            set next [output_net $inst]
            if {$next ne "NULL"} { lappend queue $next }
        } else {
            regsub {_ASAP7_75t_(SL|L|R)$} $master {} master
            dict incr clock_stops "$master/$pin"
        }
    }
}

# Scan enable walk
set enable_nets [dict create]
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $enable_nets [$net getName]]} continue
    dict set enable_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer [[$inst getMaster] getName]]} {
            set next [output_net $inst]
            if {$next ne "NULL"} { lappend queue $next }
        }
    }
}

# Loads of a net: scan (SI, scan_out, buffers to those only), other, or both
set load_kind [dict create]
proc net_loads {net} {
    global load_kind
    set name [$net getName]
    if {[dict exists $load_kind $name]} { return [dict get $load_kind $name] }
    dict set load_kind $name other
    set scan 0
    set other 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        if {[string match scan_out* [$bterm getName]]} { incr scan } else { incr other }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            incr scan
        } elseif {[is_buffer [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
            switch [net_loads [output_net $inst]] {
                scan { incr scan }
                other { incr other }
                both { incr scan; incr other }
            }
        } else {
            incr other
        }
    }
    set kind [expr {$scan && $other ? "both" : ($scan ? "scan" : "other")}]
    dict set load_kind $name $kind
    return $kind
}

# A chain reuses each flop's functional QN net, so a net that feeds an SI pin and other
# loads is a class of its own (hop) rather than scan or data.
proc net_class {net} {
    global clock_nets enable_nets
    set name [$net getName]
    if {[dict exists $clock_nets $name]} { return clock }
    if {[dict exists $enable_nets $name]} { return scan }
    switch [net_loads $net] {
        scan { return scan }
        both { return hop }
    }
    return data
}

# Length of the routed paths, by layer, in dbu
proc wire_lengths {wire} {
    set lengths [dict create]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        set previous [$path cget -point]
        while {[$paths getNextShape $shape]} {
            set point [$shape cget -point]
            set box [$shape cget -shape]
            if {[$box isSegment]} {
                set length [expr {abs([$point getX] - [$previous getX]) + abs([$point getY] - [$previous getY])}]
                dict incr lengths [[$shape cget -layer] getName] $length
            }
            set previous $point
        }
    }
    return $lengths
}

proc half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} { return 0 }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Sums
set layers {M1 M2 M3 M4 M5 M6 M7}
set classes {clock scan hop data}
set totals [dict create]
set channel [open $::env(NETS) w]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set class [net_class $net]
    set wire [$net getWire]
    set lengths [expr {$wire eq "NULL" ? {} : [wire_lengths $wire]}]
    set hpwl [half_perimeter $net]
    set length 0
    dict for {layer value} $lengths {
        dict incr totals "$class $layer" $value
        incr length $value
    }
    dict incr totals "$class nets"
    dict incr totals "$class hpwl" $hpwl
    set driver [list port -]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    puts $channel [format "%s %s %.3f %.3f %d %s %s" [$net getName] $class [ord::dbu_to_microns $length] \
        [ord::dbu_to_microns $hpwl] $loads {*}$driver]
}
close $channel

puts "clock walk ends at: $clock_stops"

# Scan hops: distance from each SI pin back through buffers to the QN that feeds it
set hops 0
set hop_length 0
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
    set net [$si getNet]
    set source ""
    for {set depth 0} {$depth < 16 && $source eq ""} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
            set source $driver
        } elseif {[is_buffer $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            break
        }
    }
    if {$source eq ""} continue
    lassign [$si getAvgXY] found x y
    lassign [$source getAvgXY] found from_x from_y
    incr hops
    incr hop_length [expr {abs($x - $from_x) + abs($y - $from_y)}]
}
puts [format "scan hops from a flop: %d, %.0f um from QN to SI" $hops [ord::dbu_to_microns $hop_length]]
puts [format "%-6s %7s %10s %10s %s" class nets routed hpwl [join [lmap layer $layers { format %9s $layer }]]]
set all [dict create]
foreach class $classes {
    set row {}
    set routed 0
    foreach layer $layers {
        set value [expr {[dict exists $totals "$class $layer"] ? [dict get $totals "$class $layer"] : 0}]
        lappend row [format %9.0f [ord::dbu_to_microns $value]]
        incr routed $value
        dict incr all $layer $value
    }
    puts [format "%-6s %7d %10.0f %10.0f %s" $class [dict get $totals "$class nets"] [ord::dbu_to_microns $routed] \
        [ord::dbu_to_microns [dict get $totals "$class hpwl"]] [join $row]]
}
set routed 0
dict for {layer value} $all { incr routed $value }
puts [format "%-6s %7s %10.0f %10s %s" all "" [ord::dbu_to_microns $routed] "" \
    [join [lmap layer $layers { format %9.0f [ord::dbu_to_microns [dict get $all $layer]] }]]]
