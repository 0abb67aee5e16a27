# Speed grade 2 settings over common.tcl

# ABC's delay target at the 800 ps period, the base's share of it
set synth_delay 630

# Outline, fixed at the grade's RTL freeze: 490 rows (132.30 um) by 198.45 um of core, the
# rule's 1.5:1 at 48% from the frozen netlist
set fixed_core_rows 490
