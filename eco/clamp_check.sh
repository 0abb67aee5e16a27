#!/usr/bin/env bash
# Clamp comparison of eco/heq_eco1_band.v against the combiner's rounded clamp, over every
# 19-bit difference, and the same bench with a wrong constant, which must fail
set -euo pipefail

if [[ $# -ne 1 ]]; then
    echo "usage: eco/clamp_check.sh LOG" >&2
    exit 2
fi
log=$(realpath -m "$1")
cd "$(dirname "$0")/.."

for tool in iverilog vvp; do
    if ! command -v "$tool" > /dev/null; then
        echo "clamp_check: $tool not found" >&2
        exit 1
    fi
done

mkdir -p "$(dirname "$log")"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
exec > >(tee "$log") 2>&1

iverilog -g2012 -o "$work/right" eco/clamp_check.sv eco/heq_eco1_band.v
vvp -n "$work/right"

# One step off at the top: the bench must report the difference 131,063.
iverilog -g2012 -P clamp_check.HIGH=131063 -o "$work/wrong" eco/clamp_check.sv eco/heq_eco1_band.v
if vvp -n "$work/wrong" > "$work/wrong.log" 2>&1; then
    cat "$work/wrong.log"
    echo "clamp_check: FAIL, the bench passed a wrong constant"
    exit 1
fi
grep -m 1 "mismatch" "$work/wrong.log"
echo "clamp_check: a wrong constant fails, as it must"
