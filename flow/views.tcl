# Hand-off views, one session for each corner (Liberty, SPEF) and for each mode (SDC)

source flow/common.tcl
set view $::env(VIEW)
set view_dir $build_dir/views
file mkdir $view_dir
set_thread_count $threads
read_db $build_dir/final.odb
set ::clock_tree_built 1

if {[dict exists $corners $view]} {
    # Timing model and parasitics of one corner
    # Only this corner's libraries are loaded, because with several the fast model was
    # seen to take the slow clock-to-output.
    define_corners $view
    source $platform_dir/liberty_suppressions.tcl
    foreach lib [concat [liberty_files [dict get $corners $view]] [macro_liberty_files]] {
        read_liberty -corner $view $lib
    }
    set_platform_rc
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $view_dir/${design}_$view.spef
    read_spef $view_dir/${design}_$view.spef

    # The model is written from the functional constraints without set_driving_cell,
    # which write_timing_model would count into every arc. The source latency is left
    # to the top.
    set channel [open [mode_sdc func]]
    set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $channel] ""]
    close $channel
    set model_sdc $build_dir/func_undriven.sdc
    set channel [open $model_sdc w]
    puts $channel $constraints
    close $channel
    read_sdc $model_sdc
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib
} else {
    # Constraints of one mode, with the port budgets resolved against the routed tree
    # that the parasitics of the corner sessions describe
    read_libraries
    foreach corner [dict keys $corners] { read_spef -corner $corner $view_dir/${design}_$corner.spef }
    read_mode_sdc $view
    write_sdc -no_timestamp $view_dir/${design}_$view.sdc

    # Abstract and routed netlist, once
    if {$view eq "func"} {
        write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
        set physical_only {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} { lappend physical_only [$master getName] }
        }
        write_verilog -remove_cells [lsort -unique $physical_only] $view_dir/$design.v
    }
}
