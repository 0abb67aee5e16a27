# Scan flops in place of plain flops

source flow/common.tcl
open_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]

# The first stage of a synchronizer stays a plain flop: it samples an asynchronous pin
# and must never start or end a chain.
set sync_first_stage {*first_stage_reg}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# DFFHQNxN becomes SDFHxN of the same flavour and name, with SE on scan_en. SI stays
# open until the chains are stitched after placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix]} continue
    if {[string match $sync_first_stage $name]} {
        incr kept
        continue
    }
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped, $kept synchronizer first stages kept"

save_stage scan
