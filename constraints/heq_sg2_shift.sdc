# heq speed grade 2 scan shift mode (ps, fF)

# Clocks
# The tester runs both clocks at 200 MHz with rising edges together.
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name axi_clk -period 5000 [get_ports axi_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so their delays get twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set axi_edge [at_mean_arrival axi_clk]

# Scan ports
# Chain 0 holds the axi_clk flops, the other chains the core_clk flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set axi_scan_in [get_ports {scan_in[0]}]
set axi_scan_out [get_ports {scan_out[0]}]
set_input_delay {*}$core_edge -max 2000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 2000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$axi_edge -max 2000 $axi_scan_in
set_input_delay {*}$axi_edge -min 0 $axi_scan_in
set_output_delay {*}$axi_edge -max 2000 $axi_scan_out
set_output_delay {*}$axi_edge -min 0 $axi_scan_out

# scan_en reaches the flops and clock gates of both clocks.
set_input_delay {*}$core_edge -max 2000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$axi_edge -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$axi_edge -min 0 -add_delay [get_ports scan_en]

# Core data ports
set core_inputs [get_ports {adc_data[*] adc_valid agc_gain[*]}]
set core_outputs [get_ports {chan_data[*] chan_strobe}]
set_input_delay {*}$core_edge -max 2000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# AXI4-Lite
set axi_inputs [get_ports -filter {direction == input} s_axi_*]
set axi_outputs [get_ports -filter {direction == output} s_axi_*]
set_input_delay {*}$axi_edge -max 2000 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 2000 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# Resets
# Both resets are asynchronous at the pins and enter two-flop synchronizers. Their wires
# get a bound of one functional core period (800 ps) instead of a clocked budget, and no
# hold check. The zero input delay only makes them timed inputs, since the bound replaces
# their budget.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$axi_edge 0 [get_ports axi_rst_n]
set resets [get_ports {core_rst_n axi_rst_n}]
set_max_delay 800 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
