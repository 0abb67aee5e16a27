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
