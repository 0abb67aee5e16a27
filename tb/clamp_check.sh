#!/usr/bin/env bash
# Clamp comparison of an RTL folder's combiner, its flag term against its rounded clamp over
# every 19-bit difference, and the same on faulty copies of it, which must fail
set -euo pipefail

if [[ $# -ne 2 ]]; then
    echo "usage: tb/clamp_check.sh LOG RTL_FOLDER" >&2
    exit 2
fi
log=$(realpath -m "$1")
if [[ ! -d $2 ]]; then
    echo "clamp_check: no RTL folder $2" >&2
    exit 1
fi
rtl=$(realpath "$2")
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

source checks/sim_common.sh

# Status 0 when the bench passes, 1 when it reports a mismatch, 2 when it cannot run
combiner_bench() {
    local name=$1
    local folder=$2
    if ! compile "$work/$name.vvp" -s combiner_clamp_check tb/combiner_clamp_check.sv \
            "$folder/heq_combiner.v" "$folder/heq_frame_delay.v" "$folder/heq_clock_gate.v" "${cell_models[@]}"; then
        echo "clamp_check: the bench did not compile on $folder"
        return 2
    fi
    vvp -n "$work/$name.vvp" > "$work/$name.out" 2>&1 || true
    if grep -q '^mismatch' "$work/$name.out"; then
        return 1
    fi
    if grep -q '^combiner_clamp_check: PASS' "$work/$name.out"; then
        return 0
    fi
    return 2
}

echo "clamp_check on $rtl"
status=0
combiner_bench right "$rtl" || status=$?
cat "$work/right.out"
if [[ $status -ne 0 ]]; then
    echo "clamp_check: FAIL"
    exit 1
fi

# A copy of the folder whose combiner has exactly one line changed by the sed, on which the
# bench must report a mismatch that matches the pattern
faulty_copy() {
    local name=$1
    local expression=$2
    local pattern=$3
    local changed
    local status=0
    cp -r "$rtl" "$work/$name"
    sed -i -e "$expression" "$work/$name/heq_combiner.v"
    changed=$(diff "$rtl/heq_combiner.v" "$work/$name/heq_combiner.v" | grep -c '^>' || true)
    echo "fault $name:"
    diff "$rtl/heq_combiner.v" "$work/$name/heq_combiner.v" | grep '^[<>]' || true
    if [[ $changed -ne 1 ]]; then
        echo "clamp_check: FAIL, the $name fault changed $changed lines of heq_combiner.v instead of one"
        exit 1
    fi
    combiner_bench "$name" "$work/$name" || status=$?
    case $status in
        0)
            cat "$work/$name.out"
            echo "clamp_check: FAIL, the bench passed the $name fault"
            exit 1
            ;;
        1)
            if ! grep -m 3 "^mismatch: .*$pattern" "$work/$name.out"; then
                grep -m 3 '^mismatch' "$work/$name.out"
                echo "clamp_check: FAIL, the $name fault failed, but not on its own term"
                exit 1
            fi
            echo "clamp_check: the $name fault fails, as it must"
            ;;
        *)
            cat "$work/$name.out"
            echo "clamp_check: FAIL, the bench did not run on the $name fault"
            exit 1
            ;;
    esac
}

# Rounded 8,192 left unclamped, and the clamp of a held difference let through while the valid is
# low. The second also shows X until the first frame reaches the difference register, so its
# pattern asks for a set bit.
faulty_copy high_bound "s/clamped = (value > 15'sd8191)/clamped = (value > 15'sd8192)/" \
    "clamp 1, corrected_clamped 0"
faulty_copy valid_left_out "s/assign corrected_clamped = band_clamped & {4{output_valid}};/assign corrected_clamped = band_clamped;/" \
    "corrected_clamped [01x]*1[01x]* with corrected_valid low"
echo "clamp_check: PASS"
