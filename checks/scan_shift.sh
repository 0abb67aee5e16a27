#!/usr/bin/env bash
# Scan shift simulation of a placed or routed heq through every chain
# Usage: checks/scan_shift.sh DATABASE.odb|NETLIST.v CHAIN_LIST WORK_FOLDER LOG
set -euo pipefail
source checks/sim_common.sh

design=$1
chain_list=$2
work=$3
log=$4
mkdir -p "$work" "$(dirname "$log")"
exec > >(tee "$log") 2>&1

# Netlist
if [[ $design == *.odb ]]; then
    netlist=$work/$(basename "$design" .odb).v
    SCAN_DATABASE=$design SCAN_NETLIST=$netlist openroad -no_init -exit -log "$work/write_verilog.log" \
        checks/scan_shift.tcl > /dev/null
else
    netlist=$design
fi
simulation_netlist "$netlist" > "$work/netlist_sim.v"

# Expected lengths from the chain list, in chain order
awk '$1 == "chain" { print $2, $4 }' "$chain_list" | sort -n | awk '{ print $2 }' > "$work/lengths.txt"
echo "scan shift: $(basename "$design"), chains from $chain_list: $(tr '\n' ' ' < "$work/lengths.txt")"

# Compile and run
start=$SECONDS
if ! compile "$work/scan_shift.vvp" -s scan_shift_tb checks/scan_shift_tb.v "$work/netlist_sim.v" \
        "${cell_models[@]}" $(sram_models "$work"); then
    echo "scan shift: FAIL, the netlist did not compile"
    exit 1
fi
echo "compiled in $((SECONDS - start)) s"

start=$SECONDS
vvp -n "$work/scan_shift.vvp" +lengths="$work/lengths.txt" | grep -v '^warning: ce_in=1' \
    > "$work/scan_shift.out" || true
cat "$work/scan_shift.out"
echo "simulated in $((SECONDS - start)) s"
grep -q '^scan shift: PASS' "$work/scan_shift.out"
