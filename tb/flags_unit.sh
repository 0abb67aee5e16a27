#!/usr/bin/env bash
# Unit testbench of the saturation flags (tb/flags_tb.sv) on an RTL folder, with Icarus
set -euo pipefail

if [[ $# -lt 2 ]]; then
    echo "usage: tb/flags_unit.sh RTL_FOLDER LOG [+test=NAME] [+seed=N]" >&2
    exit 2
fi
rtl=$(realpath "$1")
log=$(realpath -m "$2")
shift 2
cd "$(dirname "$0")/.."
source checks/sim_common.sh

for tool in iverilog vvp; do
    if ! command -v "$tool" > /dev/null; then
        echo "flags_unit: $tool not found" >&2
        exit 1
    fi
done

mkdir -p "$(dirname "$log")"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
exec > >(tee "$log") 2>&1

# heq_combiner and heq_regs with its reset delays, the modules they instantiate, and the clock gate cell
sources=()
for module in heq_combiner heq_regs heq_reset_delay heq_clock_gate heq_frame_delay; do
    sources+=("$rtl/$module.v")
done

echo "flags_unit on $rtl"
if ! compile "$work/flags.vvp" -s flags_tb tb/flags_tb.sv "${sources[@]}" "${cell_models[@]}"; then
    echo "flags_unit: FAIL, the bench did not compile"
    exit 1
fi

vvp -n "$work/flags.vvp" "$@" > "$work/flags.out" 2>&1 || true
cat "$work/flags.out"

# Icarus adds its own line after $finish, so the verdict is the last BENCH line.
verdict=$(grep '^BENCH ' "$work/flags.out" | tail -n 1 || true)
if [[ $verdict == "BENCH PASS" ]] && ! grep -q '^BENCH FAIL' "$work/flags.out"; then
    echo "flags_unit: PASS"
    exit 0
fi
echo "flags_unit: FAIL"
exit 1
