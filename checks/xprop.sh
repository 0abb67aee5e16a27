#!/usr/bin/env bash
# Four-state simulation through both resets, on the RTL and the synthesized netlist
# Usage: checks/xprop.sh RTL_FOLDER NETLIST.v WORK_FOLDER LOG
set -euo pipefail
source checks/sim_common.sh

rtl=$1
netlist=$2
work=$3
log=$4
mkdir -p "$work" "$(dirname "$log")"
exec > >(tee "$log") 2>&1
rams=$(sram_models "$work" zero)
simulation_netlist "$netlist" > "$work/netlist_sim.v"

failed=0
for view in rtl netlist; do
    if [[ $view == rtl ]]; then
        sources=("$rtl"/*.v)
    else
        sources=("$work/netlist_sim.v")
    fi
    echo "xprop on the $view"
    start=$SECONDS
    if ! compile "$work/xprop_$view.vvp" -s xprop_tb checks/xprop_tb.v "${sources[@]}" \
            "${cell_models[@]}" $rams; then
        echo "xprop: FAIL, the $view did not compile"
        failed=1
        continue
    fi
    vvp -n "$work/xprop_$view.vvp" > "$work/xprop_$view.out" || true
    cat "$work/xprop_$view.out"
    echo "$view: $((SECONDS - start)) s"
    grep -q '^xprop: PASS' "$work/xprop_$view.out" || failed=1
done
exit $failed
