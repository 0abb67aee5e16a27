# Scan ports in the flow's repairs
# The functional constraints hold scan_en and scan_in by case analysis and lift the
# requirement on scan_out by a false path, and only sign-off times the shift mode. The
# flow frees the three and gives them the shift mode's minimum budgets at this layout's
# mean clock arrival, so that one hold repair serves the functional and the shift paths.
# No maximum budget is set, so setup repair does not see them. Call after read_mode_sdc
# func, which defines at_mean_arrival.
proc free_scan_ports {} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports {scan_in[*]}]
    unset_path_exceptions -to [get_ports {scan_out[*]}]
    set core_edge [at_mean_arrival core_clk]
    set axi_edge [at_mean_arrival axi_clk]
    set core_in {}
    set core_out {}
    for {set chain 1} {$chain < 16} {incr chain} {
        lappend core_in "scan_in\[$chain\]"
        lappend core_out "scan_out\[$chain\]"
    }
    unset_output_delay -clock core_clk [get_ports $core_out]
    unset_output_delay -clock axi_clk [get_ports {scan_out[0]}]
    set_input_delay {*}$core_edge -min 0 [get_ports $core_in]
    set_output_delay {*}$core_edge -min 0 [get_ports $core_out]
    set_input_delay {*}$axi_edge -min 0 [get_ports {scan_in[0]}]
    set_output_delay {*}$axi_edge -min 0 [get_ports {scan_out[0]}]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
    set_input_delay {*}$axi_edge -min 0 -add_delay [get_ports scan_en]
}

# Hold repair with a smaller margin on the shift hops
# A shift hop is a short wire from one flop's QN to the next flop's SI, so its estimate is
# close to the extracted value, and after the chains follow the tree's clock nets its hold
# slack rests on clock-to-output alone. With the functional margin, 3,708 of the hops got a
# delay cell in release 1.0, at a median of 54 ps of slack once routed. The SI pins are
# therefore set aside for a first repair at the stage's margin, and the second repair
# takes every endpoint at the smaller shift margin. Both are flow margins: sign-off times
# the shift hops in the shift mode with no exception.
proc repair_hold {margin shift_margin} {
    set shift_pins [get_pins -of_objects [get_cells -filter "ref_name=~SDFH*" *] -filter "lib_pin_name==SI"]
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    set_false_path -hold -to $shift_pins
    repair_timing -hold -hold_margin $margin -max_buffer_percent 40
    unset_path_exceptions -hold -to $shift_pins
    repair_timing -hold -hold_margin $shift_margin -max_buffer_percent 40
    set_dont_use $delay_cells
}

# A stage after the clock tree: its database and the globals that the stage scripts share
proc open_routing_stage {name} {
    global build_dir report_dir block stage_start
    open_stage $name
    set report_dir $build_dir/reports
    set block [ord::get_db_block]
    set stage_start [clock seconds]
}

# The functional constraints with the scan ports free. They are read once the stage's
# parasitics are in, because the port budgets stand at the register nearest the mean
# clock arrival, and sign-off picks that register with extracted parasitics at every
# corner. Picked with no wire load, the reference differed from sign-off's, and the worst
# hold path at FF (an agc_gain input in release 1.1) was not the flow's worst.
proc read_stage_constraints {} {
    set ::clock_tree_built 1
    read_mode_sdc func
    free_scan_ports
}

# Worst setup slack at SS, worst hold slack at FF, and slew and capacitance violations.
# Timing after many cell swaps was seen to keep a stale worst slack (-877 ps, gone once
# the arrivals were found again), so the count starts from fresh arrivals.
proc violations {} {
    sta::arrivals_invalid
    return [dict create \
        setup [sta::worst_slack -max -corner ss] \
        hold [sta::worst_slack -min -corner ff] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count]]
}

# The stage's summary, before and after, in the log and in reports/NAME_summary.txt
proc write_stage_summary {name before after lines} {
    global report_dir stage_start
    set summary {}
    foreach {key unit} {setup ps hold ps slew "" capacitance ""} {
        lappend summary [format "%-22s %10.1f %10.1f %s" $key [dict get $before $key] [dict get $after $key] $unit]
    }
    lappend summary {*}$lines
    lappend summary [format "%-22s %10d s" "stage" [expr {[clock seconds] - $stage_start}]]
    set channel [open $report_dir/${name}_summary.txt w]
    puts $channel [format "%-22s %10s %10s" "" before after]
    puts $channel [join $summary \n]
    close $channel
    puts [join $summary \n]
}
