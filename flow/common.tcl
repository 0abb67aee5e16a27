# Platform files and settings shared by every stage

set design heq
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/heq"}]
set lib_cache [expr {[info exists ::env(LIB_CACHE)] ? $::env(LIB_CACHE) : "build/lib"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Level
# A speed grade runs these scripts on its own sources and constraints, and its own
# settings in flow/LEVEL.tcl override the ones below.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "heq"}]
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]

# Cell libraries
# LVT comes first: it gives the flops, clock gates and tie cells.
set vt_flavours {LVT RVT SLVT}
set vt_suffix {LVT L RVT R SLVT SL}
set corners {ss SS ff FF}
set macro_masters {fakeram_256x128 fakeram_256x64}

# Zipped libraries are unpacked into the build folder by make.
proc liberty_files {corner {flavours ""}} {
    global lib_cache platform_dir vt_flavours
    if {$flavours eq ""} { set flavours $vt_flavours }
    set files {}
    foreach vt $flavours {
        foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
            lassign [split $group _] kind date
            lappend files $lib_cache/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_${date}.lib
        }
        lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# The SRAMs have only a typical view, used at every corner.
proc macro_liberty_files {} {
    global platform_dir macro_masters
    set files {}
    foreach master $macro_masters { lappend files $platform_dir/lib/NLDM/$master.lib }
    return $files
}

proc lef_files {} {
    global platform_dir vt_suffix macro_masters
    set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
    foreach {vt tag} $vt_suffix { lappend files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
    foreach master $macro_masters { lappend files $platform_dir/lef/$master.lef }
    return $files
}

# Cells kept out of mapping and repair
# Besides the platform's weak cells, every flop without a scan twin is barred, so
# that synthesis maps to DFFHQNx1, which the scan swap turns into SDFHx1.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
}
set synth_dont_use [concat $dont_use_cells {SDF* ICG* DFFHQNx2_* DFFHQNx3_*}]
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# ABC's delay target, 700 ps at the 889 ps period
set synth_delay 700

# Floorplan targets
# The outline was fixed at RTL freeze by the 1.5:1 rule at 48% on the frozen netlist: 490 rows
# (132.30 um) by 198.45 um of core. Later RTL changes keep it, so the utilization moves instead.
set core_utilization 0.48
set fixed_core_rows 490
set core_aspect 1.5
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing layers
set signal_layers M2-M7
set clock_layers M5-M7
set pin_layer_west M4
set pin_layer_east M4
set pin_layer_north M5
set supply_pin_layer M9

# OpenROAD session setup
proc read_libraries {} {
    global corners platform_dir

    # The faster corners of a few barred weak cells lack arcs of their slow corner.
    source $platform_dir/liberty_suppressions.tcl
    suppress_message STA 1111
    define_corners {*}[dict keys $corners]
    dict for {corner tag} $corners {
        foreach lib [concat [liberty_files $tag] [macro_liberty_files]] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_platform {} {
    foreach lef [lef_files] { read_lef $lef }
    read_libraries
}

proc set_platform_rc {} {
    global platform_dir
    source $platform_dir/setRC.tcl

    # The platform leaves M8 and M9 without resistance, which stops the drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc apply_dont_use {} {
    global dont_use_cells
    foreach pattern $dont_use_cells { set_dont_use [get_lib_cells -quiet */$pattern] }
}

proc open_stage {name} {
    global build_dir threads
    set_thread_count $threads
    read_db $build_dir/$name.odb
    read_libraries
    set_platform_rc
    apply_dont_use
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

# Extracted parasitics for every corner, through a SPEF file that is then removed
# The platform has one set of extraction rules, so both corners read the same file.
proc extract_corners {spef} {
    global platform_dir corners
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner [dict keys $corners] { read_spef -corner $corner $spef }
    file delete $spef
}

proc mode_sdc {mode} { return constraints/${::level}_$mode.sdc }

# Constraints of one mode; a name in the SDC that matches nothing stops the stage.
proc read_mode_sdc {mode} {
    utl::teeStringBegin
    read_sdc [mode_sdc $mode]
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^.*(?:not found|no .* matched|matches nothing).*$} $messages]
    if {[llength $unmatched]} {
        error "[mode_sdc $mode] names objects that do not exist:\n[join $unmatched \n]"
    }
}

proc find_macros {} {
    global macro_masters
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $macro_masters} { lappend found $inst }
    }
    return $found
}

# A flop's clock is the port found by walking back through clock gates and buffers.
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} { set next [$driver findITerm A] }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    error "no clock port found for [$flop getName]"
}

proc microns {value} { return [ord::dbu_to_microns $value] }
proc dbu {value} { return [ord::microns_to_dbu $value] }

if {$level ne "heq"} { source flow/$level.tcl }
