# Internal power of every flop, as annotated and with its clock pin alone switching

source flow/common.tcl
set out_dir $::env(BREAKDOWN_OUT)
file mkdir $out_dir

foreach lib [concat [liberty_files SS] [macro_liberty_files]] { read_liberty $lib }
read_db $::env(BREAKDOWN_ODB)
read_spef $::env(BREAKDOWN_SPEF)

# Port drivers and loads of the specification's limits
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input"]
set_load 4 [get_ports -filter "direction == output"]

# Workload activity
namespace eval ::so {}
source $::env(BREAKDOWN_ACTIVITY)

set flops {}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[string match SDFH* $cell] || [string match DFF* $cell]} { lappend flops $inst }
}
if {![llength $flops]} { error "no flops in $::env(BREAKDOWN_ODB)" }

set annotated {}
foreach inst $flops {
    dict set annotated [get_full_name $inst] [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
}

# Data pins silenced
# Only the density goes to zero. Each pin keeps its duty, because the clock pin's internal
# power tables depend on the state of D, SI, SE and QN. Every duty is read before the first
# change, since each change makes the next read propagate the whole design's activity again.
# A clock pin left out of the annotation would get a default activity, so it stops the run.
set duties {}
set unannotated {}
foreach inst $flops {
    foreach pin [get_pins -of_objects $inst] {
        set pin_name [get_property $pin lib_pin_name]
        lassign [get_property $pin activity] density duty origin
        if {$pin_name eq "CLK" && $origin ne "user"} { lappend unannotated [get_full_name $pin] }
        if {$pin_name in {D SI SE QN}} { lappend duties $pin $duty }
    }
}
if {[llength $unannotated]} {
    error "[llength $unannotated] flop clock pins have no workload activity: [lrange $unannotated 0 9]"
}
foreach {pin duty} $duties { set_power_activity -pins $pin -density 0 -duty $duty }

set table [open $out_dir/clock_pins.tsv w]
puts $table "instance\tcell\tinternal_w\tclock_pin_w"
foreach inst $flops {
    set name [get_full_name $inst]
    set clock_pin [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
    puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] \
        [dict get $annotated $name] $clock_pin] \t]
}
close $table
puts "clock pins: [llength $flops] flops"
