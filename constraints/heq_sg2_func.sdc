# heq speed grade 2 functional mode (ps, fF)

# Clocks
# axi_clk is the chip's divide-by-two of core_clk, phase-aligned at the pins, so both
# start on their ports with rising edges together and are timed as synchronous clocks.
create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name axi_clk -period 1600 [get_ports axi_clk]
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

# Mode
# scan_en is held low outside test, which selects every flop's D input and leaves the
# clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set axi_edge [at_mean_arrival axi_clk]

# ADC sample bus
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$core_edge -max 280 $adc_inputs
set_input_delay {*}$core_edge -min 0 $adc_inputs

# AGC gain index
set_input_delay {*}$core_edge -max 400 [get_ports {agc_gain[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {agc_gain[*]}]

# Channelizer
set chan_outputs [get_ports {chan_data[*] chan_strobe}]
set_output_delay {*}$core_edge -max 320 $chan_outputs
set_output_delay {*}$core_edge -min 0 $chan_outputs

# AXI4-Lite
set axi_inputs [get_ports -filter {direction == input} s_axi_*]
set axi_outputs [get_ports -filter {direction == output} s_axi_*]
set_input_delay {*}$axi_edge -max 800 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 800 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# Resets
# Both resets are asynchronous at the pins and enter two-flop synchronizers. Their wires
# get a bound of one core period instead of a clocked budget, and no hold check. The
# zero input delay only makes them timed inputs, since the bound replaces their budget.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$axi_edge 0 [get_ports axi_rst_n]
set resets [get_ports {core_rst_n axi_rst_n}]
set_max_delay 800 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Scan ports
# scan_in reaches only SI inputs, which scan_en low leaves unused.
set_case_analysis 0 [get_ports {scan_in[*]}]

# scan_out carries the last flop of each chain, which toggles with the data in this mode
# too, but no receiver samples it outside test: the chip passes it on only in shift mode,
# which times it against the tester's budgets. Each port gets a zero budget at its chain's
# clock, so that it is a constrained endpoint, and the exception below lifts the requirement.
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend core_scan_out "scan_out\[$chain\]"
}
set_output_delay {*}$core_edge 0 [get_ports $core_scan_out]
set_output_delay {*}$axi_edge 0 [get_ports {scan_out[0]}]
# Exception: the 16 scan_out ports have no requirement in functional mode, since nothing
# samples them outside test (above); the shift mode times the same paths.
set_false_path -to [get_ports {scan_out[*]}]
