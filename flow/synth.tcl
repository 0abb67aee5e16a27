# Synthesis of heq (yosys -c)

yosys -import
source flow/common.tcl
set report_dir $build_dir/reports
file mkdir $report_dir

# Cell and macro views
foreach lib [concat [liberty_files SS] [macro_liberty_files]] {
    read_liberty -lib $lib
}

# Design
foreach file [lsort [glob $rtl_dir/*.v]] {
    read_verilog -sv $file
}
hierarchy -check -top $design

# Generic synthesis
# Without the platform's adder map and with a Kogge-Stone carry chain, the adders and
# Booth multipliers come out fast enough for one stage at 889 ps.
synth -top $design -flatten -booth -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Register names
# Every flop is named after the register bit that it holds, for example
# slice[0].u_branch_fir.sum_i[3]_reg, so that equivalence and the scan and slice
# scripts can match registers by name.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops
set dont_use_args {}
foreach pattern $synth_dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty [lindex [liberty_files SS LVT] end] {*}$dont_use_args
opt -purge
setundef -zero

# Logic, mapped for delay
# ABC chooses among all three flavours for the delay target. It takes SLVT only on the
# critical paths, about a tenth of the cells, well under the 28% that is allowed.
set liberty_args {}
foreach lib [liberty_files SS] { lappend liberty_args -liberty $lib }
set constraint_file $build_dir/synth_abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell [lindex $buffer_cell 0]"
puts $channel "set_load 3.898"
close $channel
abc -D $synth_delay -constr $constraint_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Ties and feed-throughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
splitnets
opt_clean -purge
check -assert -mapped

# Netlist and reports
set stat_args {}
foreach lib [concat [liberty_files SS] [macro_liberty_files]] { lappend stat_args -liberty $lib }
tee -o $report_dir/synth_stat.txt stat -top $design {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
