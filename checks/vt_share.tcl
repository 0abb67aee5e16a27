# SLVT share of the placed standard cells (at most 28%)
# Taps, end caps and fill are left out, as in the placed cell count.
# Seen to fail on a copy of place.odb with a third of the LVT and RVT logic cells swapped to SLVT (33.9%).

source flow/common.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
read_db $build_dir/$stage.odb

set counted 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} { continue }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { continue }
    incr counted
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}

set share [expr {100.0 * $slvt / $counted}]
puts [format "SLVT cells %d of %d (%.1f%%) on %s.odb" $slvt $counted $share $stage]
if {$share > 28.0} {
    puts "FAIL SLVT share over 28%"
    exit 1
}
