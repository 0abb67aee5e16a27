# Workload power of a final database after flavour swaps, estimated with report_power
# (openroad -no_init -exit runs/vt_estimate.tcl)
#
# ESTIMATE_BUILD   build folder holding final.odb
# ESTIMATE_SIGNOFF sign-off output folder of that database: parasitics/SS.spef and FF.spef
#                  and activity/activity.tcl are read, and nothing there is changed
# SWAP_LIST        optional: a list written by flow/vt_swap.tcl, applied first
# FROM, TO         optional: every master matching the regular expression FROM gets the
#                  name that regsub with TO gives
# The estimate is ours, not sign-off's; on trial 6 it gave sign-off's three groups within
# 0.01 mW.

source flow/common.tcl
set build_dir $::env(ESTIMATE_BUILD)
set signoff_dir $::env(ESTIMATE_SIGNOFF)
read_libraries
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_mode_sdc func
read_spef -corner ss $signoff_dir/parasitics/SS.spef
read_spef -corner ff $signoff_dir/parasitics/FF.spef

set swaps 0
if {[info exists ::env(SWAP_LIST)] && $::env(SWAP_LIST) ne ""} {
    set channel [open $::env(SWAP_LIST)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        regexp {^\s*(\S+)\s+(\S+)} $line -> name master
        # The list keeps the database's escaped brackets, which the pattern reads as plain.
        set inst [get_cells -quiet $name]
        if {[llength $inst] != 1} { error "estimate: no single cell $name" }
        replace_cell $inst $master
        incr swaps
    }
    close $channel
}
if {[info exists ::env(FROM)] && $::env(FROM) ne ""} {
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {[regexp $::env(FROM) $master]} {
            replace_cell $inst [regsub $::env(FROM) $master $::env(TO)]
            incr swaps
        }
    }
}
puts "estimate: $swaps cells swapped"

# The activity is set after the swaps, on the pins of the new masters.
namespace eval ::so {}
source $signoff_dir/activity/activity.tcl
report_power -corner ss -digits 4
puts "estimate: setup [sta::worst_slack -max -corner ss] ps at SS, hold [sta::worst_slack -min -corner ff] ps at FF"
