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
