# Netlist of one stage's database for the scan shift simulation

read_db $::env(SCAN_DATABASE)

# Taps, fillers and decaps have no logic and no simulation model.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
