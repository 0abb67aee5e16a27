# heq speed grade 2 scan shift mode (ps, fF)
# The tester shifts at 200 MHz as for the base, with the same budgets.
source constraints/heq_shift.sdc
