# Cells and cell area of a database by kind (openroad -no_init -exit runs/breakdown.tcl)

set odb_file $::env(BREAKDOWN_ODB)
set out_dir $::env(BREAKDOWN_OUT)
set stage_files [expr {[info exists ::env(BREAKDOWN_STAGES)] ? $::env(BREAKDOWN_STAGES) : ""}]
file mkdir $out_dir
file delete $out_dir/origin.tsv
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {inst} { string map {\\ {}} [$inst getName] }

# The ECO stage renames cells whose names hold bare brackets (port_buffer_chan_data[0]
# becomes port_buffer_chan_data_0_), so stages are compared with bare brackets as
# underscores.
proc origin_key {inst} {
    set name [string map {\\[ \x01 \\] \x02} [$inst getName]]
    string map {[ _ ] _ \x01 [ \x02 ]} $name
}

proc is_flop {master} { expr {[string match SDFH* $master] || [string match DFF* $master]} }
proc is_buffer {master} { expr {[string match BUF* $master] || [string match HB* $master]} }

proc is_register {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    expr {[$master isBlock] || [is_flop $name] || [string match ICG* $name]}
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend nets $net }
    }
    return $nets
}

proc drives_clock {inst} {
    foreach net [output_nets $inst] {
        if {[$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Unit of a register
# The first module instance in its name, with the slice index dropped, so that the four
# copies of a slice module count as one unit. Under u_adapt the next level is kept too,
# because it holds the LMS engine, the tap registers and the loader.
proc unit_of {inst} {
    set modules [lsearch -all -inline -glob [lrange [split [plain_name $inst] .] 0 end-1] u_*]
    if {![llength $modules]} { return top }
    if {[lindex $modules 0] eq "u_adapt" && [llength $modules] > 1} {
        return [join [lrange $modules 0 1] .]
    }
    return [lindex $modules 0]
}

# First register reached
# Returns the number of cells passed and the unit of the nearest register that the
# output reaches through combinational cells, "ports" if it reaches only output ports,
# or "none" if it reaches nothing. Results are kept, so every cell is walked once.
proc first_register {inst} {
    global reach
    set id [$inst getId]
    if {[info exists reach($id)]} {
        if {$reach($id) eq "busy"} { error "combinational loop through [plain_name $inst]" }
        return $reach($id)
    }
    set reach($id) busy
    set best_depth 1e9
    set best_unit ""
    set to_port 0
    foreach net [output_nets $inst] {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { set to_port 1 }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_register $load]} {
                set depth 0
                set unit [unit_of $load]
            } else {
                lassign [first_register $load] depth unit
                if {$unit eq "ports"} { set to_port 1 }
                if {$unit in {ports none}} continue
                incr depth
            }
            if {$depth < $best_depth} {
                set best_depth $depth
                set best_unit $unit
            }
        }
    }
    if {$best_unit eq ""} { set best_unit [expr {$to_port ? "ports" : "none"}] }
    set reach($id) [list $best_depth $best_unit]
    return $reach($id)
}

# Endpoints served by a hold buffer
# Every input pin and output port that the buffer's output reaches through further
# buffers, as sram, port, logic or the kind and pin of a register.
proc hold_endpoints {inst} {
    set found {}
    set nets [output_nets $inst]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend found port }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set master [$load getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[$master isBlock]} {
                    lappend found sram
                } elseif {[is_buffer [$master getName]]} {
                    lappend next {*}[output_nets $load]
                } elseif {[is_flop [$master getName]]} {
                    lappend found "flop $pin"
                } elseif {[string match ICG* [$master getName]]} {
                    lappend found "clock gate $pin"
                } else {
                    lappend found logic
                }
            }
        }
        set nets $next
    }
    return $found
}

# Name rules
set clock_names {
    {^clkbuf_(\d+_|leaf_|regs_)}    tree_builder
    {^clkbuf_balance\d+$}           tree_balance
    {^clkbuf_sram\d+$}              tree_sram
    {^clkbuf_pin_}                  tree_pin
    {^clkbuf_wire\d+$}              tree_wire
}
set repair_prefixes {place rebuffer split wire load_slew clone}

# Classification
set kinds {}
set hold_tally {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    set kind ""

    if {[regexp {^spare_\d+_} $name]} {
        set kind spare
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master -> physical]} {
        set kind physical_[string tolower $physical]
    } elseif {[[$inst getMaster] isBlock]} {
        set kind sram
    } elseif {[is_flop $master]} {
        set kind flop
    } elseif {[string match ICG* $master]} {
        set kind clock_gate
    } elseif {[string match TIE* $master]} {
        set kind tie
    }

    if {$kind eq ""} {
        foreach {pattern clock_kind} $clock_names {
            if {[regexp $pattern $name]} {
                set kind $clock_kind
                break
            }
        }
    }
    if {$kind eq "" && [drives_clock $inst]} { set kind tree_other }

    if {$kind eq "" && [regexp {^hold\d+$} $name]} {
        set endpoints [hold_endpoints $inst]
        if {"sram" in $endpoints} {
            set kind hold_sram
        } elseif {[llength $endpoints] && [llength [lsearch -all -exact -not $endpoints "flop SI"]] == 0} {
            set kind hold_scan
        } else {
            set kind hold_other
        }
        dict incr hold_tally "$kind\t[join [lsort -unique $endpoints] {, }]"
    }

    if {$kind eq "" && [regexp {^port_buffer_} $name]} { set kind port_buffer }
    if {$kind eq "" && [regexp {^([a-z_]+?)\d+$} $name -> prefix] && $prefix in $repair_prefixes} {
        set kind repair_$prefix
    }

    if {$kind eq "" && [regexp {^_\d+_$} $name]} {
        if {[string match BUF* $master]} {
            set kind synthesis_buffer
        } elseif {[string match INV* $master]} {
            set kind synthesis_inverter
        } else {
            set unit [lindex [first_register $inst] 1]
            if {$unit eq "none"} { error "$name ($master) drives no register and no port" }
            set kind logic/$unit
        }
    }

    if {$kind eq ""} { error "no rule fits instance $name ($master)" }
    set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    lappend kinds [list $name $kind $master $area [origin_key $inst]]
}

# Per-instance table
set count {}
set total_area {}
set table [open $out_dir/kinds.tsv w]
puts $table "instance\tkind\tcell\tarea_um2"
foreach entry $kinds {
    lassign $entry name kind master area
    puts $table [format "%s\t%s\t%s\t%.4f" $name $kind $master $area]
    dict incr count $kind
    if {![dict exists $total_area $kind]} { dict set total_area $kind 0.0 }
    dict set total_area $kind [expr {[dict get $total_area $kind] + $area}]
}
close $table

# Summary
# The spares, physical-only cells and the SRAMs stand below the standard-cell total.
set order {
    flop clock_gate
    tree_builder tree_balance tree_sram tree_pin tree_wire tree_other
    hold_sram hold_scan hold_other
}
foreach prefix $repair_prefixes { lappend order repair_$prefix }
lappend order port_buffer tie synthesis_buffer synthesis_inverter
set units [lsort -stride 2 -index 1 -integer -decreasing [dict filter $count key logic/*]]
lappend order {*}[dict keys $units]
set apart {spare sram physical_tapcell physical_filler physical_decap}

set summary [open $out_dir/summary.tsv w]
puts $summary "kind\tcells\tarea_um2"
set cells 0
set area 0.0
foreach kind $order {
    if {![dict exists $count $kind]} continue
    puts $summary [format "%s\t%d\t%.2f" $kind [dict get $count $kind] [dict get $total_area $kind]]
    incr cells [dict get $count $kind]
    set area [expr {$area + [dict get $total_area $kind]}]
}
puts $summary [format "standard_cells\t%d\t%.2f" $cells $area]
foreach kind $apart {
    if {![dict exists $count $kind]} continue
    puts $summary [format "%s\t%d\t%.2f" $kind [dict get $count $kind] [dict get $total_area $kind]]
}
close $summary

set listed [concat $order $apart]
foreach kind [dict keys $count] {
    if {$kind ni $listed} { error "kind $kind has no place in the summary" }
}

set hold_file [open $out_dir/hold_endpoints.tsv w]
puts $hold_file "kind\tendpoints\tbuffers"
foreach key [lsort [dict keys $hold_tally]] { puts $hold_file "$key\t[dict get $hold_tally $key]" }
close $hold_file

# Stage of origin
# An instance comes from the first stage database that holds its name.
if {[llength $stage_files]} {
    set origin {}
    set stages {}
    foreach file $stage_files {
        set stage [file rootname [file tail $file]]
        set stage_db [odb::dbDatabase_create]
        odb::read_db $stage_db $file
        foreach inst [[[$stage_db getChip] getBlock] getInsts] {
            set key [origin_key $inst]
            if {![dict exists $origin $key]} { dict set origin $key $stage }
        }
        odb::dbDatabase_destroy $stage_db
        lappend stages $stage
    }
    set final_stage [file rootname [file tail $odb_file]]
    lappend stages $final_stage
    set by_stage {}
    foreach entry $kinds {
        lassign $entry name kind master area key
        if {$kind in $apart} continue
        set stage [expr {[dict exists $origin $key] ? [dict get $origin $key] : $final_stage}]
        if {[string match logic/* $kind]} { set kind logic }
        dict incr by_stage "$kind\t$stage"
    }
    set origin_file [open $out_dir/origin.tsv w]
    puts $origin_file "kind\tstage\tcells"
    foreach kind [concat [lsearch -all -inline -not -glob $order logic/*] logic] {
        foreach stage $stages {
            if {[dict exists $by_stage "$kind\t$stage"]} {
                puts $origin_file "$kind\t$stage\t[dict get $by_stage "$kind\t$stage"]"
            }
        }
    }
    close $origin_file
}

puts "breakdown: [llength $kinds] instances, $cells standard cells ([format %.2f $area] um2)"
foreach file {summary.tsv hold_endpoints.tsv origin.tsv} {
    if {[file exists $out_dir/$file]} {
        set channel [open $out_dir/$file]
        puts [read -nonewline $channel]
        close $channel
    }
}
