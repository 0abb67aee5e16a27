# ECO 1 in all layers: the new logic's cells in the base's final database
# The cells of eco/heq_eco1_band.v (once a band) and eco/heq_eco1_flags.v, as flow/eco1_synth.tcl
# mapped them, are created beside the nets they tap and legalized into free sites with every
# base cell locked. The route follows in flow/eco1_route.tcl.

package require json
source flow/common.tcl
source flow/scan_ports.tcl

set base_dir [expr {[info exists ::env(BASE_DIR)] ? $::env(BASE_DIR) : "build/heq"}]
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $threads
read_db $base_dir/final.odb
read_libraries
set_platform_rc
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

proc escaped {name} { return [string map {[ \\[ ] \\]} $name] }
proc plain {name} { return [string map {\\ ""} $name] }

proc inst_named {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} { error "eco1: no instance $name" }
    return $inst
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco1: [$inst getName] has no output"
}

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc qn_net {name} { return [[[inst_named $name] findITerm QN] getNet] }

# Taps by function
# start_write and the offset decodes have no register of their own, so their nets are
# found among the combinational fan-out of their registers: each candidate is evaluated
# under case analysis on the registers' QN pins, vector by vector, and the net that gives
# the expected value every time (or its inverse, as asked) is the tap.
proc forward_cone {nets depth} {
    set found [dict create]
    set front $nets
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    set out_net [$output getNet]
                    if {[dict exists $found [$out_net getName]]} continue
                    dict set found [$out_net getName] [sta_pin $output]
                    lappend next $out_net
                }
            }
        }
        set front $next
    }
    return $found
}

# groups: {registers vectors taps}, where vectors are bit lists in register order and each
# tap is {key label expected_values inverted}. Returns a dict of key to net.
proc find_taps {groups {depth 10}} {
    set pins {}
    set candidates [dict create]
    set vector_count 0
    foreach group $groups {
        lassign $group registers vectors taps
        set group_pins {}
        set nets {}
        foreach name $registers {
            set iterm [[inst_named $name] findITerm QN]
            lappend group_pins [sta_pin $iterm]
            lappend nets [$iterm getNet]
        }
        lappend pins $group_pins
        set cone [forward_cone $nets $depth]
        foreach tap $taps { dict set candidates [lindex $tap 0] $cone }
        set vector_count [llength $vectors]
    }
    for {set vector 0} {$vector < $vector_count} {incr vector} {
        foreach group $groups group_pins $pins {
            foreach pin $group_pins value [lindex $group 1 $vector] {
                sta::set_case_analysis_cmd $pin [expr {1 - $value}]
            }
        }
        foreach group $groups {
            foreach tap [lindex $group 2] {
                lassign $tap key label expected inverted
                set want [expr {[lindex $expected $vector] ^ $inverted}]
                set left [dict get $candidates $key]
                dict for {name pin} $left {
                    if {[sta::pin_sim_logic_value $pin] ne $want} { dict unset left $name }
                }
                dict set candidates $key $left
            }
        }
    }
    foreach group_pins $pins { foreach pin $group_pins { sta::unset_case_analysis_cmd $pin } }

    # The candidate nearest the registers (the first found) is taken.
    set found [dict create]
    foreach group $groups {
        foreach tap [lindex $group 2] {
            lassign $tap key label
            set left [dict get $candidates $key]
            if {![dict size $left]} { error "eco1: no net gives the $label" }
            set name [lindex [dict keys $left] 0]
            puts "eco1: the $label is net $name ([dict size $left] candidates)"
            dict set found $key [[sta::sta_to_db_pin [dict get $left $name]] getNet]
        }
    }
    return $found
}

proc bits {value width} {
    set values {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend values [expr {($value >> $bit) & 1}] }
    return $values
}

set vector_count 32
expr {srand(1)}
proc random_bits {width} { return [expr {int(rand() * (1 << $width))}] }

# Inverse of start_write, from the request registers and the resets
set start_registers {request_reg response_reg u_regs.tap_busy_reg u_regs.capture_busy_reg u_regs.request_reset_reg
    u_regs.reset_delay[3]_reg u_regs.response_reset_reg axi_reset_reg u_regs.request_seen_reg core_reset_reg
    request_write_reg}
proc start_write_of {values} {
    lassign $values request response tap_busy capture_busy request_reset delayed response_reset axi_reset seen reset write
    set idle [expr {!($tap_busy || $capture_busy)}]
    set fresh [expr {$request && !$seen}]
    set out_of_reset [expr {!($request_reset || $delayed || $response_reset)}]
    return [expr {$request && !$response && $idle && $out_of_reset && !$axi_reset && ($fresh || !$reset) && $write}]
}
set writing {1 0 0 0 0 0 0 0 0 0 1}
set vectors [list $writing]
for {set bit 0} {$bit < 11} {incr bit} {
    set values $writing
    lset values $bit [expr {1 - [lindex $values $bit]}]
    lappend vectors $values
}
while {[llength $vectors] < $vector_count} { lappend vectors [bits [random_bits 11] 11] }
set groups [list [list $start_registers $vectors \
    [list [list start "inverse of start_write" [lmap values $vectors { start_write_of $values }] 1]]]]

# Inverse decodes of the register offsets, from request_address[11:2]
set address_registers {}
for {set bit 2} {$bit < 12} {incr bit} { lappend address_registers "request_address\[$bit\]_reg" }
set words {}
foreach offset {0x000 0x008 0x00C} {
    set word [expr {$offset >> 2}]
    lappend words $word
    for {set bit 0} {$bit < 10} {incr bit} { lappend words [expr {$word ^ (1 << $bit)}] }
}
set words [lrange [lsort -integer -unique $words] 0 [expr {$vector_count - 1}]]
while {[llength $words] < $vector_count} { lappend words [random_bits 10] }
set taps {}
foreach {register offset} {ID 0x000 STATUS 0x008 COMMAND 0x00C} {
    set word [expr {$offset >> 2}]
    lappend taps [list $register "inverse decode of $register ($offset)" \
        [lmap other $words { expr {$other == $word} }] 1]
}
lappend groups [list $address_registers [lmap word $words { bits $word 10 }] $taps]
set found [find_taps $groups]

# Timing readings
# The base is read on its extracted wires. After placement the nets that the change
# touched lose their wires and take their placement estimate as a lumped load, while every
# other net keeps its extracted wire, as flow/eco1_route.tcl reads the ECO before its route.
set difference_pins {}
for {set bit 0} {$bit < 152} {incr bit} {
    lappend difference_pins [sta_pin [[inst_named "u_combiner.difference\[$bit\]_reg"] findITerm QN]]
}
proc read_timing {tag} {
    global report_dir difference_pins
    set figures [violations]
    set slacks [dict create]
    foreach pin $difference_pins { dict set slacks [get_full_name $pin] [get_property $pin slack_max] }
    dict set figures taps [tcl::mathfunc::min {*}[dict values $slacks]]
    dict set figures valid [get_property [get_pins corrected_valid_reg/QN] slack_max]
    dict set figures strobe [get_property [get_ports chan_strobe] slack_max]
    set channel [open $report_dir/eco1_cells_$tag.txt w]
    puts $channel "# Generated by flow/eco1_cells.tcl: timing $tag"
    sta::redirect_string_begin
    report_checks -through [get_pins corrected_valid_reg/QN] -corner ss -path_delay max \
        -group_path_count 20 -endpoint_path_count 1 -format end
    report_checks -from [get_cells corrected_valid_reg] -to [get_ports chan_strobe] -corner ss -path_delay max \
        -format full_clock_expanded
    report_checks -to [get_ports chan_strobe] -corner ss -path_delay max -format full_clock_expanded
    report_checks -through $difference_pins -corner ss -path_delay max -group_path_count 8 \
        -endpoint_path_count 1 -format end
    report_checks -through $difference_pins -corner ss -path_delay max -format full_clock_expanded
    report_checks -corner ss -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -corner ss -path_delay max -format full_clock_expanded
    report_checks -corner ff -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
    puts $channel [sta::redirect_string_end]
    close $channel
    return [list $figures $slacks]
}

extract_corners $build_dir/eco1_cells.spef
read_stage_constraints
lassign [read_timing base] before before_taps

# Read data entries
# STATUS [27:24] gain a term that is 0 at every other offset, so it may join the read
# multiplexer at any input of the OR gate that drives the response register. The input
# with the most setup slack is taken, which keeps the new gate off the critical read path.
# A bit whose register has another kind of driver takes the term at its D pin.
# ID bit 5 is set where the ID is read: its register is driven by a NAND gate in the base,
# so one AND gate with the inverse ID decode goes ahead of that gate's input with the most
# slack. ID bit 4 is cleared at the register's D pin, which has slack to spare.
proc output_iterm_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    error "eco1: net [$net getName] has no driver"
}
proc read_entry {bit pattern {fallback 0}} {
    set d_pin [[inst_named "response_data\[$bit\]_reg"] findITerm D]
    set driver [output_iterm_of [$d_pin getNet]]
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp $pattern $master]} {
        if {$fallback} { return $d_pin }
        error "eco1: response_data\[$bit\] is driven by $master, where the read term needs $pattern"
    }
    set best ""
    foreach iterm [[$driver getInst] getITerms] {
        if {![$iterm isInputSignal]} continue
        set slack [get_property [sta_pin $iterm] slack_max]
        if {$best eq "" || $slack > $best_slack} { set best $iterm; set best_slack $slack }
    }
    return $best
}
set status_entries [lmap bit {24 25 26 27} { read_entry $bit {^OR[2-5]x} 1 }]
set version_entries [list [[inst_named "response_data\[4\]_reg"] findITerm D]]
set id_entry [read_entry 5 {^NAND[2-5]x}]

# Nets that the new logic taps, with the slack at their drivers, extracted and on
# placement estimates, for the buffering of taps below
set tap_nets [dict create]
for {set bit 0} {$bit < 152} {incr bit} { dict set tap_nets [qn_net "u_combiner.difference\[$bit\]_reg"] 1 }
foreach name {core_reset_reg request_data[2]_reg request_data[3]_reg request_data[4]_reg request_data[5]_reg} {
    dict set tap_nets [qn_net $name] 1
}
foreach key {start ID STATUS COMMAND} { dict set tap_nets [dict get $found $key] 1 }
set driver_slacks [dict create]
dict for {net value} $tap_nets {
    dict set driver_slacks $net [get_property [sta_pin [output_iterm_of $net]] slack_max]
}
estimate_parasitics -placement
sta::arrivals_invalid
dict for {net extracted} $driver_slacks {
    dict set driver_slacks $net [list $extracted [get_property [sta_pin [output_iterm_of $net]] slack_max]]
}

# Fillers
# Sign-off's frozen check leaves physical cells out, so the base's fillers are taken out
# here and every gap is filled again by the finish stage.
set fillers_removed 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} { incr fillers_removed }
}
remove_fillers

# Base cells
# Every base cell is locked while the new ones are legalized, and marked do-not-touch while
# the repairs run, so that only the change's own nets get buffers.
set base_cells {}
set base_status {}
set base_names [dict create]
foreach inst [$block getInsts] {
    lappend base_cells $inst
    lappend base_status [list [$inst getPlacementStatus] [$inst isDoNotTouch] [$inst getLocation] [$inst getOrient]]
    dict set base_names [$inst getName] 1
}
set base_nets {}
set base_net_names [dict create]
foreach net [$block getNets] {
    lappend base_nets $net [$net isDoNotTouch]
    dict set base_net_names [$net getName] 1
}

# Nets of the new logic
set tapped [dict create]
proc tap {net} {
    if {$net eq "NULL"} { error "eco1: a tapped pin has no net" }
    dict set ::tapped [$net getName] $net
    return $net
}

set valid_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] eco1_valid_buffer]
[$valid_buffer findITerm A] connect [tap [qn_net corrected_valid_reg]]
set output_valid_n [odb::dbNet_create $block eco1_output_valid_n]
[$valid_buffer findITerm Y] connect $output_valid_n
lassign [centre [inst_named corrected_valid_reg]] x y
$valid_buffer setLocation $x $y
$valid_buffer setPlacementStatus PLACED

set set_nets {}
for {set band 0} {$band < 4} {incr band} { lappend set_nets [odb::dbNet_create $block eco1_set_$band] }

# Netlists
proc read_netlist {module} {
    set channel [open $::build_dir/eco1_$module.json]
    set netlist [json::json2dict [read $channel]]
    close $channel
    return [dict get $netlist modules $module]
}

# Each cell of a module becomes prefix_N, each internal net prefix_nN. ports maps a port
# name to the nets of its bits, lowest first. Flops become scan flops named after their
# register, with SE and SI left open for the stitching below.
set new_cells {}
set flag_flops [dict create]
proc instantiate {module prefix ports} {
    global block db new_cells flag_flops
    set netlist [read_netlist $module]
    set nets [dict create]
    dict for {port entry} [dict get $netlist ports] {
        if {![dict exists $ports $port]} { error "eco1: port $port of $module is not connected" }
        set port_nets [dict get $ports $port]
        set port_bits [dict get $entry bits]
        if {[llength $port_nets] != [llength $port_bits]} { error "eco1: port $port of $module has [llength $port_bits] bits" }
        foreach bit $port_bits net $port_nets {
            if {![string is integer $bit]} { error "eco1: port $port of $module is tied to $bit" }
            if {[dict exists $nets $bit] && [dict get $nets $bit] ne $net} {
                error "eco1: $module joins port $port to another port"
            }
            dict set nets $bit $net
        }
    }
    set index 0
    dict for {cell_name cell} [dict get $netlist cells] {
        set type [dict get $cell type]
        if {[regexp {^DFFHQNx1_(ASAP7_75t_\w+)$} $type -> suffix]} {
            if {![regexp {sat_flags\[(\d+)\]_reg} $cell_name -> band]} { error "eco1: flop $cell_name in $module" }
            set inst [odb::dbInst_create $block [$db findMaster SDFHx1_$suffix] eco1_sat_flag_${band}_reg]
            dict set flag_flops $band $inst
        } else {
            set master [$db findMaster $type]
            if {$master eq "NULL"} { error "eco1: no master $type" }
            set inst [odb::dbInst_create $block $master ${prefix}_[incr index]]
        }
        dict for {pin bits} [dict get $cell connections] {
            set bit [lindex $bits 0]
            if {![string is integer $bit]} { error "eco1: pin $pin of $cell_name in $module is tied to $bit" }
            if {![dict exists $nets $bit]} { dict set nets $bit [odb::dbNet_create $block ${prefix}_n$bit] }
            [$inst findITerm $pin] connect [dict get $nets $bit]
        }
        lappend new_cells $inst
    }
}

for {set band 0} {$band < 4} {incr band} {
    set i_nets {}
    set q_nets {}
    for {set bit 0} {$bit < 19} {incr bit} {
        lappend i_nets [tap [qn_net "u_combiner.difference\[[expr {$band * 38 + 19 + $bit}]\]_reg"]]
        lappend q_nets [tap [qn_net "u_combiner.difference\[[expr {$band * 38 + $bit}]\]_reg"]]
    }
    instantiate heq_eco1_band eco1_band$band [dict create difference_i_n $i_nets difference_q_n $q_nets \
        output_valid_n [list $output_valid_n] set [list [lindex $set_nets $band]]]
}

# Read data: the base's nets at the chosen entries feed the new logic, whose outputs take
# the entry pins.
proc read_data {entries} {
    global block
    set old {}
    set new {}
    foreach iterm $entries {
        lappend old [tap [$iterm getNet]]
        set net [odb::dbNet_create $block eco1_read_[string map {/ _ . _ [ _ ] _ \\ ""} [$iterm getName]]]
        $iterm disconnect
        $iterm connect $net
        lappend new $net
    }
    return [list $old $new]
}
lassign [read_data $status_entries] read_status read_status_eco
lassign [read_data $version_entries] read_version read_version_eco

set flag_clock [odb::dbNet_create $block eco1_flag_clock]
set request_data_n {}
for {set bit 2} {$bit < 6} {incr bit} { lappend request_data_n [tap [qn_net "request_data\[$bit\]_reg"]] }
instantiate heq_eco1_flags eco1_flags [dict create clk [list $flag_clock] reset_n [list [tap [qn_net core_reset_reg]]] \
    set $set_nets start_write_n [list [tap [dict get $found start]]] id_n [list [tap [dict get $found ID]]] \
    status_n [list [tap [dict get $found STATUS]]] command_n [list [tap [dict get $found COMMAND]]] \
    request_data_n $request_data_n read_status $read_status read_status_eco $read_status_eco \
    read_version $read_version read_version_eco $read_version_eco]
lappend new_cells $valid_buffer
if {[dict size $flag_flops] != 4} { error "eco1: [dict size $flag_flops] flag flops" }

set id_gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_SL] eco1_id_version_5]
set id_read [tap [$id_entry getNet]]
set id_read_eco [odb::dbNet_create $block eco1_read_id_5]
$id_entry disconnect
$id_entry connect $id_read_eco
[$id_gate findITerm A] connect $id_read
[$id_gate findITerm B] connect [tap [dict get $found ID]]
[$id_gate findITerm Y] connect $id_read_eco
lappend new_cells $id_gate

# Placement
# Each new cell goes to the mean of the pins it connects, base pins fixed, until the places
# settle. The set terms and output_valid are left out of the means, so that the clamp
# logic stands beside its difference registers and the flag logic beside the register
# block, and only the set terms cross the die. The valid buffer stands at its register.
set skipped [dict create [$output_valid_n getName] 1 [$flag_clock getName] 1]
foreach net $set_nets { dict set skipped [$net getName] 1 }
set movable [dict create]
foreach inst $new_cells {
    if {$inst ne $valid_buffer} { dict set movable [$inst getName] [list 0 0] }
}
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[dict exists $::movable [$inst getName]]} {
        set point [dict get $::movable [$inst getName]]
        return [expr {$point eq {0 0} ? {} : $point}]
    }
    return [centre $inst]
}
for {set pass 0} {$pass < 60} {incr pass} {
    foreach inst $new_cells {
        if {$inst eq $valid_buffer} continue
        set sum_x 0.0
        set sum_y 0.0
        set weight 0.0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $skipped [$net getName]]} continue
            set others {}
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                # A new cell without a place yet is left out of the means.
                set point [pin_point $other]
                if {[llength $point]} { lappend others $point }
            }
            if {![llength $others]} continue
            set share [expr {1.0 / [llength $others]}]
            foreach point $others {
                set sum_x [expr {$sum_x + $share * [lindex $point 0]}]
                set sum_y [expr {$sum_y + $share * [lindex $point 1]}]
                set weight [expr {$weight + $share}]
            }
        }
        if {$weight > 0} {
            dict set movable [$inst getName] [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
        }
    }
}
# The gates that join the read multiplexer stand at the base gate or register that they
# feed, at SLVT, since they sit on read paths of 28 to 79 ps of slack in the base.
set read_nets [concat $read_status_eco $read_version_eco [list $id_read_eco]]
foreach net $read_nets {
    set gate [[output_iterm_of $net] getInst]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { dict set movable [$gate getName] [centre [$iterm getInst]] }
    }
    regsub {_ASAP7_75t_(R|L)$} [[$gate getMaster] getName] {_ASAP7_75t_SL} fast
    set master [$db findMaster $fast]
    if {$master ne "NULL"} { $gate swapMaster $master }
}

foreach inst $new_cells {
    if {$inst eq $valid_buffer} continue
    lassign [dict get $movable [$inst getName]] x y
    if {$x == 0 && $y == 0} { error "eco1: [$inst getName] has no place" }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc lock_base {} {
    foreach inst $::base_cells { $inst setPlacementStatus LOCKED }
}
proc legalize {} {
    lock_base
    global_connect
    detailed_placement -max_displacement {60 30}
    check_placement
}
legalize

# Clock, scan enable and chain of the flag flops
# Each flop hangs on the nearest free-running core_clk group buffer, takes the scan enable
# net of its nearest scan flop, and goes on the nearest of the shortest core chains, one
# flop a chain, so that the 15 core chains stay within one flop of each other.
set chains [dict create]
set chain_headers [dict create]
set chain_of [dict create]
set channel [open $base_dir/scan_chains.txt]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)} $line -> chain clock length scan_in scan_out]} {
        dict set chain_headers $chain [list $clock $scan_in $scan_out]
        dict set chains $chain {}
        continue
    }
    set flop [string trim $line]
    if {$flop eq ""} continue
    dict set chain_of $flop [list $chain [llength [dict get $chains $chain]]]
    dict lappend chains $chain $flop
}
close $channel
set core_chains [lrange [dict keys $chains] 1 end]
set short_length [tcl::mathfunc::min {*}[lmap chain $core_chains { llength [dict get $chains $chain] }]]

set free_buffers {}
foreach inst $base_cells {
    if {[string match clkbuf_free_* [$inst getName]]} {
        set sink [lindex [lmap iterm [[[output_iterm $inst] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }] 0]
        if {$sink ne "" && [clock_port $sink] eq "core_clk"} { lappend free_buffers $inst }
    }
}

proc nearest {point insts} {
    set best ""
    foreach inst $insts {
        set gap [distance [centre $inst] $point]
        if {$best eq "" || $gap < $best_gap} { set best $inst; set best_gap $gap }
    }
    return $best
}

set chains_taken [dict create]
set placements {}
dict for {band flop} $flag_flops {
    set point [centre $flop]
    set buffer [nearest $point $free_buffers]
    set clock_net [[output_iterm $buffer] getNet]
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect [tap $clock_net]

    set candidates {}
    foreach chain $core_chains {
        set members [dict get $chains $chain]
        if {[dict exists $chains_taken $chain] || [llength $members] != $short_length} continue
        foreach name [lrange $members 0 end-1] { lappend candidates [inst_named $name] }
    }
    set previous [nearest $point $candidates]
    lassign [dict get $chain_of [plain [$previous getName]]] chain position
    dict set chains_taken $chain 1
    set next [inst_named [lindex [dict get $chains $chain] [expr {$position + 1}]]]

    [$flop findITerm SE] connect [tap [[$next findITerm SE] getNet]]
    set shift_net [[$next findITerm SI] getNet]
    [$flop findITerm SI] connect [tap $shift_net]
    set flag_n [[$flop findITerm QN] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $flag_n
    dict set chains $chain [linsert [dict get $chains $chain] [expr {$position + 1}] [plain [$flop getName]]]

    lassign $point x y
    lappend placements [format "sat\[%d\]: %s at %.1f, %.1f um on %s, chain %d after %s" $band [$flop getName] \
        [microns $x] [microns $y] [$clock_net getName] $chain [plain [$previous getName]]]
}
# The flag clock net was a stand-in until the flops had their group.
odb::dbNet_destroy $flag_clock

# Buffered taps
# A tapped difference register whose paths would fall under the flow's 25 ps setup margin
# with the new load gets a buffer beside it, which takes the new loads off its net. The loss
# is read on placement estimates and taken from the extracted slack. Every tap in the
# register block is buffered: those nets run some 40 um to the flag logic, and in the first
# full trial the unbuffered core reset took chan_strobe from +36.5 to +2.3 ps once routed.
estimate_parasitics -placement
sta::arrivals_invalid
set buffered_taps {}
set buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
dict for {net slacks} $driver_slacks {
    lassign $slacks extracted estimated
    set driver [output_iterm_of $net]
    set loss [expr {$estimated - [get_property [sta_pin $driver] slack_max]}]
    set register_block [expr {![string match *difference* [$driver getName]]}]
    if {!$register_block && $extracted - $loss >= 25} continue
    set loads {}
    foreach load [$net getITerms] {
        if {[string match eco1_* [[$load getInst] getName]]} { lappend loads [sta_pin $load] }
    }
    lassign [centre [$driver getInst]] x y
    set index [llength $buffered_taps]
    insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [list [microns $x] [microns $y]] \
        -buffer_name eco1_tap_$index -net_name eco1_tap_net_$index
    lappend new_cells [$block findInst eco1_tap_$index]
    lappend buffered_taps [format "%s (%s): %.1f ps extracted, %.1f ps lost on estimates" [$net getName] \
        [$driver getName] $extracted $loss]
}

if {[llength $buffered_taps]} { legalize }

# Slew and capacitance
# Base cells and nets are marked do-not-touch, so that the repair buffers and sizes only
# new cells and nets. It repairs 10% under the limits, as the base's ECO stage does.
foreach inst $base_cells { $inst setDoNotTouch 1 }
foreach {net mark} $base_nets { $net setDoNotTouch 1 }
estimate_parasitics -placement
set cells_before_repair [llength [$block getInsts]]
repair_design -slew_margin 10 -cap_margin 10
set repair_cells [expr {[llength [$block getInsts]] - $cells_before_repair}]
legalize

# Base cells keep their places, masters and marks, and the repair's buffers are named as
# the change's own.
set moved 0
foreach inst $base_cells entry $base_status {
    lassign $entry status mark location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr moved }
    $inst setPlacementStatus $status
    $inst setDoNotTouch $mark
}
foreach {net mark} $base_nets { $net setDoNotTouch $mark }
if {$moved} { error "eco1: $moved base cells moved" }
set repair_index 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_names $name] && ![string match eco1_* $name]} {
        $inst rename eco1_repair_[incr repair_index]
        lappend new_cells $inst
    }
}

# Touched nets
# Their wires are taken off, as the route takes them off anyway, and each gets its
# placement estimate as a lumped load on the extracted wires of every other net. A clock
# net keeps its extracted wire, with the flag flops at its driver, since a lumped load on
# it would move the clock of every register on that leaf.
set touched [dict create]
foreach net [$block getNets] {
    if {[dict exists $tapped [$net getName]] || ![dict exists $base_net_names [$net getName]]} {
        dict set touched [$net getName] $net
    }
}
estimate_parasitics -placement
set estimated_caps [dict create]
dict for {name net} $touched {
    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL"} continue
    sta::redirect_string_begin
    report_net -digits 6 [get_full_name $sta_net]
    if {[regexp {Wire capacitance: ([0-9.e+-]+?)(?:-[0-9.e+]+)?\s} [sta::redirect_string_end] -> cap]} {
        dict set estimated_caps $name $cap
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {[$net getSigType] eq "CLOCK" || [string match clknet* $name] || $wire eq "NULL"} {
        dict unset estimated_caps $name
        continue
    }
    odb::dbWire_destroy $wire
}
extract_corners $build_dir/eco1_cells.spef
read_stage_constraints
dict for {name cap} $estimated_caps { set_load $cap [sta::find_net $name] }

# Endpoints of the new logic
set endpoints {}
dict for {band flop} $flag_flops {
    foreach pin {D SI} { lappend endpoints [$flop findITerm $pin] }
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend endpoints $iterm }
    }
}
foreach bit {4 5 24 25 26 27} { lappend endpoints [[inst_named "response_data\[$bit\]_reg"] findITerm D] }
proc endpoint_slacks {kind} {
    sta::arrivals_invalid
    set slacks {}
    foreach iterm $::endpoints { lappend slacks [get_property [sta_pin $iterm] slack_$kind] $iterm }
    return [lsort -real -stride 2 -index 0 $slacks]
}

# Hold
# A new endpoint under the base's 12 ps hold margin gets a delay cell beside its pin, round
# by round, where its setup slack can pay for the cell (about 40 ps at SS). A read path
# into a response register cannot, and keeps its hold slack, which sign-off holds to 4.5 ps.
# Setup is only read here: no new path can borrow from a base cell.
set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
set hold_cells 0
for {set round 0} {$round < 6} {incr round} {
    set short {}
    foreach {slack iterm} [endpoint_slacks min] {
        if {$slack < 12 && [get_property [sta_pin $iterm] slack_max] > 100} { lappend short $iterm }
    }
    if {![llength $short]} break
    foreach iterm $short {
        lassign [centre [$iterm getInst]] x y
        insert_buffer -buffer_cell $delay_cell -load_pins [sta_pin $iterm] -location [list [microns $x] [microns $y]] \
            -buffer_name eco1_hold_[incr hold_cells] -net_name eco1_hold_net_$hold_cells
        lappend new_cells [$block findInst eco1_hold_$hold_cells]
    }
}
if {$hold_cells} { legalize }
foreach inst $base_cells entry $base_status {
    lassign $entry status mark location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { error "eco1: [$inst getName] moved" }
    $inst setPlacementStatus $status
}
lassign [read_timing placed] after after_taps

# Kept wires
# extract_parasitics wrote every wire again in its own order and dropped the router's
# patches, which a detailed route then reads as violations all over the die (run 7 of the
# metal-only attempts). Every net that the change did not touch therefore takes the base's
# wire back before the database is saved, and a touched net keeps no wire.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_dir/final.odb
set base_block [[$base_db getChip] getBlock]
set wires_restored 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set base_net [$base_block findNet [$net getName]]
    if {[dict exists $touched [$net getName]] || $base_net eq "NULL"} continue
    set base_wire [$base_net getWire]
    if {$base_wire ne "NULL"} {
        [odb::dbWire_create $net] append $base_wire
        incr wires_restored
    }
}
odb::dbDatabase_destroy $base_db
puts "eco1: $wires_restored wires restored from the base"

# Outputs: the database, the chains with the flags in them, and a report
save_stage cells

set channel [open $build_dir/scan_chains.txt w]
dict for {chain members} $chains {
    lassign [dict get $chain_headers $chain] clock scan_in scan_out
    puts $channel "chain $chain $clock [llength $members] $scan_in $scan_out"
    foreach member $members { puts $channel "  $member" }
}
close $channel

set kinds [dict create]
set count 0
foreach inst [$block getInsts] {
    if {[dict exists $base_names [$inst getName]]} continue
    incr count
    dict incr kinds [[$inst getMaster] getName]
}
set channel [open $report_dir/eco1_cells.txt w]
puts $channel "# Generated by flow/eco1_cells.tcl"
puts $channel [format "%-28s %6s" master cells]
foreach master [lsort [dict keys $kinds]] { puts $channel [format "%-28s %6d" $master [dict get $kinds $master]] }
puts $channel [format "%-28s %6d" "new cells" $count]
puts $channel [format "%-28s %6d" "of which repair buffers" $repair_cells]
puts $channel [format "%-28s %6d" "of which hold cells" $hold_cells]
puts $channel [format "%-28s %6d" "fillers removed" $fillers_removed]
puts $channel [format "%-28s %6d" "base nets tapped" [dict size $tapped]]
puts $channel ""
foreach line $placements { puts $channel $line }
puts $channel ""
puts $channel "[llength $buffered_taps] taps buffered"
foreach line $buffered_taps { puts $channel "  $line" }
puts $channel ""
puts $channel "New endpoints after placement (ps): setup at SS, hold at FF"
foreach kind {max min} {
    foreach {slack iterm} [endpoint_slacks $kind] { puts $channel [format "  %-4s %8.1f  %s" $kind $slack [$iterm getName]] }
}
puts $channel ""
puts $channel [format "%-34s %10s %10s" "slack (ps)" base placed]
foreach {key label} {setup "worst setup, SS" hold "worst hold, FF" taps "difference taps, SS" \
        valid "corrected_valid_reg, SS" strobe "chan_strobe, SS"} {
    puts $channel [format "%-34s %10.1f %10.1f" $label [expr {[dict get $before $key]}] \
        [expr {[dict get $after $key]}]]
}
foreach {key label} {slew "slew violations" capacitance "capacitance violations"} {
    puts $channel [format "%-34s %10d %10d" $label [dict get $before $key] [dict get $after $key]]
}
puts $channel ""
puts $channel "Difference registers that lost more than 1 ps (ps, before and after):"
dict for {pin slack} $after_taps {
    set old [dict get $before_taps $pin]
    if {$old - $slack > 1.0} { puts $channel [format "  %-40s %8.1f %8.1f" $pin $old $slack] }
}
close $channel
puts "eco1: $count new cells ($repair_cells from the repairs), $fillers_removed fillers removed"
