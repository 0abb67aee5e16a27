# ECO 1: sticky saturation flags from spare cells, by rewiring only

source flow/common.tcl
set base_dir [expr {[info exists ::env(BASE_DIR)] ? $::env(BASE_DIR) : "build/heq"}]
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $threads
set base_stage [expr {[info exists ::env(BASE_STAGE)] ? $::env(BASE_STAGE) : "final"}]
read_db $base_dir/$base_stage.odb
read_libraries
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

# Taps by function
# A tap is found among the nets in the combinational fan-out of some registers: each
# candidate is evaluated under case analysis on the registers' QN pins, vector by vector,
# and the net that gives the expected value every time (or its inverse, as asked) is the
# tap. All groups of registers take their vectors together, so each vector costs one
# propagation of constants through the design.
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

# Clamp decision of the combiner for a 19-bit difference: high or low
proc clamp_of {difference side} {
    set sign [expr {($difference >> 18) & 1}]
    set biased [expr {($difference + 7 + (1 - $sign)) & 0x7ffff}]
    set value [expr {$biased >> 4}]
    if {$value >= 0x4000} { set value [expr {$value - 0x8000}] }
    return [expr {$side eq "high" ? $value > 8191 : $value < -8192}]
}

set vector_count 32
expr {srand(1)}
proc random_bits {width} { return [expr {int(rand() * (1 << $width))}] }

# Clamp taps of each band: the high clamp and the inverse of the low clamp, of I and of Q.
# The difference register holds each band's I in bits 19 to 37 and Q in bits 0 to 18 of
# its 38 bits.
set edges {0 1 100 0x1fff7 0x1fff8 0x1ffff 0x20000 0x3ffff 0x40000 0x5fff7 0x5fff8 0x5fff9 0x60000 0x7ffff}
set groups {}
for {set band 0} {$band < 4} {incr band} {
    foreach part {i q} offset {19 0} {
        set registers {}
        for {set bit 0} {$bit < 19} {incr bit} {
            lappend registers "u_combiner.difference\[[expr {$band * 38 + $offset + $bit}]\]_reg"
        }
        set values $edges
        while {[llength $values] < $vector_count} { lappend values [random_bits 19] }
        set taps {}
        foreach side {high low} {
            lappend taps [list "$band $part $side" "band $band $part $side clamp" \
                [lmap value $values { clamp_of $value $side }] [expr {$side eq "low"}]]
        }
        lappend groups [list $registers [lmap value $values { bits $value 19 }] $taps]
    }
}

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
lappend groups [list $start_registers $vectors \
    [list [list start "inverse of start_write" [lmap values $vectors { start_write_of $values }] 1]]]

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
set clamp_taps [dict create]
for {set band 0} {$band < 4} {incr band} {
    foreach part {i q} { foreach side {high low} {
        dict set clamp_taps $band $part $side [dict get $found "$band $part $side"]
    } }
}
set start_write_n [dict get $found start]
set decode_n [dict create]
foreach register {ID STATUS COMMAND} { dict set decode_n $register [dict get $found $register] }

# Registers whose QN the new logic reads
proc qn_net {name} { return [[[inst_named $name] findITerm QN] getNet] }
set output_valid_n [qn_net corrected_valid_reg]
set core_reset_n [qn_net core_reset_reg]
set request_data_n [dict create]
for {set bit 2} {$bit < 6} {incr bit} { dict set request_data_n $bit [qn_net "request_data\[$bit\]_reg"] }

# Spare cells by cluster
set spares [dict create]
set cluster_flops [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(.+)_\d+$} [$inst getName] -> cluster cell]} continue
    dict lappend spares $cluster $cell $inst
    if {$cell eq "SDFHx1"} { dict set cluster_flops $cluster $inst }
}
set used [dict create]

proc free_cells {cluster cell} {
    set found {}
    foreach {kind inst} [dict get $::spares $cluster] {
        if {$kind eq $cell && ![dict exists $::used [$inst getName]]} { lappend found $inst }
    }
    return $found
}

proc has_cells {cluster cells} {
    set needed [dict create]
    foreach cell $cells { dict incr needed $cell }
    dict for {cell count} $needed {
        if {[llength [free_cells $cluster $cell]] < $count} { return 0 }
    }
    return 1
}

# Clusters that can give all of cells, nearest first. The flags' clusters are kept for them.
set reserved [dict create]
proc clusters_near {point cells} {
    set ranked {}
    dict for {cluster flop} $::cluster_flops {
        if {[dict exists $::reserved $cluster]} continue
        if {[has_cells $cluster $cells]} { lappend ranked [list [distance [centre $flop] $point] $cluster] }
    }
    if {![llength $ranked]} { error "eco1: no cluster has $cells left" }
    return [lmap entry [lsort -integer -index 0 $ranked] { lindex $entry 1 }]
}

# A spare gate: its inputs leave the cluster's tie nets for the given nets, and its output
# gets a new net.
set touched [dict create]
set functions {}
proc touch {net} { dict set ::touched [$net getName] $net }

# Pins of a spare leave their tie nets (or whatever they were on) for the given nets.
proc take_spare {inst inputs} {
    dict set ::used [$inst getName] 1
    $inst setDoNotTouch 0
    foreach {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
        $iterm connect $net
        touch $net
    }
}

proc use_spare {cluster cell function inputs output_name} {
    set inst [lindex [free_cells $cluster $cell] 0]
    take_spare $inst $inputs
    set output [odb::dbNet_create $::block $output_name]
    [output_iterm $inst] connect $output
    touch $output
    lappend ::functions [list [$inst getName] [[$inst getMaster] getName] $function]
    return $output
}

proc centroid {nets} {
    set xs {}
    set ys {}
    foreach net $nets {
        lassign [centre [[output_iterm_of $net] getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc output_iterm_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    error "eco1: net [$net getName] has no driver"
}

# Scan chains of the base, flop by flop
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
set short_length [tcl::mathfunc::min {*}[lmap chain [lrange [dict keys $chains] 1 end] { llength [dict get $chains $chain] }]]

# Free-running core_clk groups with two neighbours on one of the shorter chains: the first
# of the pair feeds a spare flop's SI, and the spare flop feeds the second.
set chains_taken [dict create]
proc group_pairs {} {
    set pairs {}
    foreach inst [$::block getInsts] {
        if {![string match clkbuf_free_* [$inst getName]]} continue
        set net [[output_iterm $inst] getNet]
        set members [dict create]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { dict set members [plain [[$iterm getInst] getName]] [$iterm getInst] }
        }
        if {![dict size $members] || [clock_port [lindex [dict values $members] 0]] ne "core_clk"} continue
        dict for {name member} $members {
            if {![dict exists $::chain_of $name]} continue
            lassign [dict get $::chain_of $name] chain position
            if {$chain == 0 || [llength [dict get $::chains $chain]] != $::short_length} continue
            set next [lindex [dict get $::chains $chain] [expr {$position + 1}]]
            if {$next ne "" && [dict exists $members $next]} {
                lappend pairs [list $inst $net $chain $member [dict get $members $next]]
            }
        }
    }
    return $pairs
}
set pairs [group_pairs]
set reach [dbu 15.0]

# Flags
# Flag b's next state is ~reset & (set | sat & ~clear), set = output_valid & clamp, clear =
# command_write & request_data[b + 2]. The clamps come last in the combiner's carry chain and
# command_write last from the AXI decode, so each meets only the last two gates:
#   data = (sat & ~reset) & command_write_n | (output_valid & ~reset) & (high_i | high_q)
#        | (output_valid & ~reset) & (low_i | low_q) | (sat & ~reset) & request_data_n
# The flop is the spare flop nearest the clamp taps that has a free-running core_clk group
# within reach, on a chain not yet lengthened, and the clamp terms come from the cluster
# nearest the taps.
set tap_cells {OR2x2 NAND2xp5 AO22x1}
set flop_cells {INVx2 NOR2xp33 NOR2xp33 AO22x1 OR2x2 SDFHx1}

# Inverse of command_write, shared by the four clears
set cluster [lindex [clusters_near [centroid [list $start_write_n [dict get $decode_n COMMAND]]] OR2x2] 0]
set command_write_n [use_spare $cluster OR2x2 "command write, inverted" \
    [list A $start_write_n B [dict get $decode_n COMMAND]] eco1_command_write_n]

# output_valid_n drives the capture buffers' writes, so it meets one buffer beside its flop,
# and the buffer drives the four flags.
set point [centre [[output_iterm_of $output_valid_n] getInst]]
set cluster [lindex [clusters_near $point BUFx4] 0]
set output_valid_n_copy [use_spare $cluster BUFx4 "output_valid, inverted, to the flags" \
    [list A $output_valid_n] eco1_output_valid_n]

set flags [dict create]
set placements {}
set sat_n [dict create]
for {set band 0} {$band < 4} {incr band} {
    set taps {}
    foreach part {i q} { foreach side {high low} { lappend taps [dict get $clamp_taps $band $part $side] } }
    set tap_point [centroid $taps]

    set chosen {}
    foreach cluster [clusters_near $tap_point $flop_cells] {
        set flop [lindex [free_cells $cluster SDFHx1] 0]
        foreach pair $pairs {
            lassign $pair buffer net chain
            if {[dict exists $chains_taken $chain]} continue
            if {[distance [centre $buffer] [centre $flop]] <= $reach} { set chosen [list $cluster $pair]; break }
        }
        if {[llength $chosen]} break
    }
    if {![llength $chosen]} { error "eco1: no spare flop for the flag of band $band" }
    lassign $chosen flop_cluster pair
    lassign $pair buffer clock_net chain first second
    dict set chains_taken $chain 1
    dict set reserved $flop_cluster 1
    set tap_cluster [lindex [clusters_near $tap_point $tap_cells] 0]
    dict set reserved $tap_cluster 1

    set flag_n [odb::dbNet_create $block eco1_sat_n_$band]
    dict set sat_n $band $flag_n

    # Clamp terms beside the taps
    set high [use_spare $tap_cluster OR2x2 "band $band: high clamp" \
        [list A [dict get $clamp_taps $band i high] B [dict get $clamp_taps $band q high]] eco1_high_$band]
    set low [use_spare $tap_cluster NAND2xp5 "band $band: low clamp" \
        [list A [dict get $clamp_taps $band i low] B [dict get $clamp_taps $band q low]] eco1_low_$band]

    # Terms of the flop's cluster
    set reset [use_spare $flop_cluster INVx2 "band $band: reset" [list A $core_reset_n] eco1_reset_$band]
    set valid [use_spare $flop_cluster NOR2xp33 "band $band: output_valid out of reset" \
        [list A $reset B $output_valid_n_copy] eco1_valid_$band]
    set held [use_spare $flop_cluster NOR2xp33 "band $band: sat out of reset" \
        [list A $reset B $flag_n] eco1_held_$band]
    set late [use_spare $flop_cluster AO22x1 "band $band: kept unless cleared, or high clamp" \
        [list A1 $held A2 $command_write_n B1 $valid B2 $high] eco1_late_$band]
    set early [use_spare $tap_cluster AO22x1 "band $band: low clamp, or kept without data bit" \
        [list A1 $valid A2 $low B1 $held B2 [dict get $request_data_n [expr {$band + 2}]]] eco1_early_$band]
    set data [use_spare $flop_cluster OR2x2 "band $band: flag input" [list A $late B $early] eco1_data_$band]

    # The flop joins the free-running leaf of its pair and goes between the pair on the chain.
    set flop [lindex [free_cells $flop_cluster SDFHx1] 0]
    take_spare $flop [list CLK $clock_net D $data SE [[$second findITerm SE] getNet] \
        SI [[$second findITerm SI] getNet]]
    [$flop findITerm QN] connect $flag_n
    [$second findITerm SI] disconnect
    [$second findITerm SI] connect $flag_n
    touch $flag_n
    lappend functions [list [$flop getName] [[$flop getMaster] getName] "sat\[$band\] flag, on [$clock_net getName]"]

    set members [dict get $chains $chain]
    set position [lsearch -exact $members [plain [$second getName]]]
    dict set chains $chain [linsert $members $position [plain [$flop getName]]]

    lassign $tap_point tap_x tap_y
    lassign [centre [dict get $cluster_flops $tap_cluster]] set_x set_y
    lassign [centre $flop] flop_x flop_y
    lappend placements [format "sat\[%d\]: clamp taps around %.1f, %.1f um, clamp terms in cluster %d at %.1f, %.1f um,\
        flop %s at %.1f, %.1f um on chain %d" $band [microns $tap_x] [microns $tap_y] $tap_cluster \
        [microns $set_x] [microns $set_y] [$flop getName] [microns $flop_x] [microns $flop_y] $chain]
}
dict for {cluster value} $reserved { dict unset reserved $cluster }

# STATUS[27:24]: sat & ~reset at offset 0x008, joined to the read data of the bits
set read_point [centre [inst_named "response_data\[24\]_reg"]]
set cluster [lindex [clusters_near $read_point {INVx2 NAND2xp5}] 0]
set status_selected [use_spare $cluster INVx2 "STATUS selected" [list A [dict get $decode_n STATUS]] eco1_status_selected]
set status_blocked [use_spare $cluster NAND2xp5 "STATUS read, blocked in reset" \
    [list A $status_selected B $core_reset_n] eco1_status_blocked]
for {set band 0} {$band < 4} {incr band} {
    set flop [inst_named "response_data\[[expr {24 + $band}]\]_reg"]
    set cluster [lindex [clusters_near [centre $flop] {NOR2xp33 OR2x2}] 0]
    set bit [use_spare $cluster NOR2xp33 "STATUS bit [expr {24 + $band}]" \
        [list A $status_blocked B [dict get $sat_n $band]] eco1_status_sat_$band]
    set old [[$flop findITerm D] getNet]
    set joined [use_spare $cluster OR2x2 "read data bit [expr {24 + $band}]" [list A $old B $bit] eco1_read_[expr {24 + $band}]]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $joined
}

# ID version field from 1 to 2: bit 4 cleared and bit 5 set at offset 0x000
set id_n [dict get $decode_n ID]
set flop [inst_named "response_data\[4\]_reg"]
set cluster [lindex [clusters_near [centre $flop] AND2x2] 0]
set old [[$flop findITerm D] getNet]
set bit [use_spare $cluster AND2x2 "read data bit 4, 0 in ID" [list A $old B $id_n] eco1_read_4]
[$flop findITerm D] disconnect
[$flop findITerm D] connect $bit
set flop [inst_named "response_data\[5\]_reg"]
set cluster [lindex [clusters_near [centre $flop] {INVx2 NAND2xp5}] 0]
set old [[$flop findITerm D] getNet]
set old_n [use_spare $cluster INVx2 "read data bit 5, inverted" [list A $old] eco1_read_5_n]
set bit [use_spare $cluster NAND2xp5 "read data bit 5, 1 in ID" [list A $old_n B $id_n] eco1_read_5]
[$flop findITerm D] disconnect
[$flop findITerm D] connect $bit

# Unused spares stay on their tie nets, which keep their do-not-touch mark.
dict for {name net} $touched {
    if {[regexp {^spare_\d+_(low|high)$} $name]} { $net setDoNotTouch 1 }
}

# Outputs: the database, the chains with the flags in them, the touched nets and a report
write_db $build_dir/rewired.odb

set channel [open $build_dir/scan_chains.txt w]
dict for {chain members} $chains {
    lassign [dict get $chain_headers $chain] clock scan_in scan_out
    puts $channel "chain $chain $clock [llength $members] $scan_in $scan_out"
    foreach member $members { puts $channel "  $member" }
}
close $channel

set channel [open $build_dir/eco1_nets.txt w]
puts $channel "# Generated by flow/eco1_rewire.tcl: nets whose connections the ECO changed"
foreach name [lsort [dict keys $touched]] { puts $channel $name }
close $channel

set channel [open $report_dir/eco1_rewire.txt w]
puts $channel [format "%-28s %-24s %s" spare master function]
foreach entry $functions { puts $channel [format "%-28s %-24s %s" {*}$entry] }
puts $channel ""
foreach line $placements { puts $channel $line }
puts $channel ""
puts $channel "[llength $functions] spare cells used, [dict size $touched] nets touched"
close $channel
puts "eco1: [llength $functions] spare cells used, [dict size $touched] nets touched"
