# Global placement, scan stitch, repair and legalisation

source flow/common.tcl
open_stage slices
read_mode_sdc func
set report_dir $build_dir/reports
file mkdir $report_dir

# Global placement
# Clocks are ideal until the tree is built. By default, timing-driven placement keeps the
# buffers that its repair adds while the cells are still spread out, and release 1.0
# ended with 3,001 of them in place of ABC's 2,321. Here they are undone, and
# repair_design below buffers the final placement instead: 478 fewer cells at +5.1 ps.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.60 -pad_left 1 -pad_right 1

# Scan chains
source flow/scan_stitch.tcl

# The slice registers stay fixed through global placement only. Repair may size them,
# and legalisation may then nudge them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
        && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# Repair at placement
# Setup is repaired at SS. Hold waits for the clock tree and is only reported here.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

# Legalisation
global_connect
detailed_placement
optimize_mirroring
check_placement

# Reports
estimate_parasitics -placement
set cells 0
set slvt_cells 0
set cell_area 0.0
set fixed_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        set fixed_area [expr {$fixed_area + $area}]
    } else {
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt_cells }
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set summary [list \
    [format "worst setup slack (ss)     %8.1f ps" [sta::worst_slack -max -corner ss]] \
    [format "total negative slack (ss)  %8.1f ps" [sta::total_negative_slack -max -corner ss]] \
    [format "worst hold slack (ff)      %8.1f ps" [sta::worst_slack -min -corner ff]] \
    [format "placed cells               %8d" $cells] \
    [format "SLVT cells                 %8.1f %%" [expr {100.0 * $slvt_cells / $cells}]] \
    [format "cell area                  %8.1f um2" $cell_area] \
    [format "utilization                %8.1f %%" [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]]
set channel [open $report_dir/place_summary.txt w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]

report_checks -corner ss -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} \
    -format full_clock_expanded > $report_dir/place_setup.txt
report_checks -corner ff -path_delay min -group_path_count 20 -sort_by_slack > $report_dir/place_hold.txt

save_stage place
