# Synthesis of ECO 1's new logic (yosys -c), with the base's cell settings
# Each module of eco/ is mapped on its own, as the base is in flow/synth.tcl: flops to
# DFFHQNx1, logic by ABC for 700 ps over all three flavours with the same cells barred.
# The ECO stage (flow/eco1_cells.tcl) reads the JSON netlists and creates their cells in
# the base's final database.

yosys -import
source flow/common.tcl
set report_dir $build_dir/reports
file mkdir $report_dir

set dont_use_args {}
foreach pattern $synth_dont_use { lappend dont_use_args -dont_use $pattern }
set liberty_args {}
foreach lib [liberty_files SS] { lappend liberty_args -liberty $lib }
set constraint_file $build_dir/eco1_abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell [lindex $buffer_cell 0]"
puts $channel "set_load 3.898"
close $channel

foreach module {heq_eco1_band heq_eco1_flags} {
    design -reset
    foreach lib [liberty_files SS] { read_liberty -lib $lib }
    read_verilog -sv eco/$module.v
    hierarchy -check -top $module
    synth -top $module -flatten -noabc
    opt_clean -purge
    splitnets
    yosys rename -wire -suffix _reg {t:$_*DFF*}
    dfflibmap -liberty [lindex [liberty_files SS LVT] end] {*}$dont_use_args
    opt -purge
    abc -D 700 -constr $constraint_file {*}$liberty_args {*}$dont_use_args
    opt_clean -purge
    check -assert -mapped
    tee -o $report_dir/eco1_synth_$module.txt stat -top $module {*}$liberty_args
    write_json $build_dir/eco1_$module.json
    write_verilog -noattr -noexpr -nohex -nodec $build_dir/eco1_$module.v
}
