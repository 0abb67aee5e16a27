#!/usr/bin/env bash
# The flags' unit bench on faulty copies of an RTL folder's set term, each of which must fail
set -euo pipefail

if [[ $# -ne 2 ]]; then
    echo "usage: tb/set_term_faults.sh RTL_FOLDER LOG" >&2
    exit 2
fi
if [[ ! -f $1/heq_combiner.v ]]; then
    echo "set_term_faults: no heq_combiner.v in $1" >&2
    exit 1
fi
rtl=$(realpath "$1")
log=$(realpath -m "$2")
cd "$(dirname "$0")/.."

mkdir -p "$(dirname "$log")"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
exec > >(tee "$log") 2>&1

# The folder as given must pass, or the faults below prove nothing.
echo "set_term_faults on $rtl"
status=0
output=$(tb/flags_unit.sh "$rtl" "$work/given.log" 2>&1) || status=$?
if [[ $status -ne 0 ]]; then
    echo "$output"
    echo "set_term_faults: FAIL, the unit bench fails on the folder as given"
    exit 1
fi
echo "given: flags_unit passes"

# A copy whose combiner has exactly one line changed by the sed, on which the unit bench must
# run and report errors. Further arguments go to the bench.
missed=0

fault() {
    local name=$1
    local expression=$2
    shift 2
    local changed
    local status=0
    local output
    cp -r "$rtl" "$work/$name"
    sed -i -e "$expression" "$work/$name/heq_combiner.v"
    echo "$name:"
    diff "$rtl/heq_combiner.v" "$work/$name/heq_combiner.v" | grep '^[<>]' || true
    changed=$(diff "$rtl/heq_combiner.v" "$work/$name/heq_combiner.v" | grep -c '^>' || true)
    if [[ $changed -ne 1 ]]; then
        echo "set_term_faults: the sed of $name changed $changed lines instead of one"
        missed=$((missed + 1))
        return
    fi
    output=$(tb/flags_unit.sh "$work/$name" "$work/$name.log" "$@" 2>&1) || status=$?
    if [[ $status -eq 0 ]]; then
        echo "set_term_faults: flags_unit passes $name"
        missed=$((missed + 1))
    elif ! grep -q '^BENCH FAIL' <<< "$output"; then
        echo "$output" | tail -n 20
        echo "set_term_faults: flags_unit did not run on $name"
        missed=$((missed + 1))
    else
        grep -m 2 '^BENCH FAIL' <<< "$output"
        echo "$name: flags_unit fails, as it must"
    fi
}

# Constants of the rounded clamp, one step either way
fault high_bound_up "s/clamped = (value > 15'sd8191)/clamped = (value > 15'sd8192)/"
fault high_bound_down "s/clamped = (value > 15'sd8191)/clamped = (value > 15'sd8190)/"
fault low_bound_down "s/| (value < -15'sd8192);/| (value < -15'sd8193);/"
fault low_bound_up "s/| (value < -15'sd8192);/| (value < -15'sd8191);/"

# Terms of each band
# Without the valid, the whole bench first fails on the X of the difference register before the
# first frame, so the test that holds a clamped difference after its frame is run on its own too.
valid_sed="s/assign corrected_clamped = band_clamped & {4{output_valid}};/assign corrected_clamped = band_clamped;/"
fault valid_left_out "$valid_sed"
fault valid_left_out_held "$valid_sed" +test=not_presented
fault q_left_out "s/assign band_clamped\[b\] = clamped(biased_i\[18:4\]) | clamped(biased_q\[18:4\]);/assign band_clamped[b] = clamped(biased_i[18:4]);/"
fault unrounded "s/clamped(biased_i\[18:4\]) | clamped(biased_q\[18:4\])/clamped(difference_i[18:4]) | clamped(difference_q[18:4])/"
fault bands_reversed "s/assign band_clamped\[b\] = /assign band_clamped[3 - b] = /"

if [[ $missed -ne 0 ]]; then
    echo "set_term_faults: FAIL, $missed faults not caught or not made"
    exit 1
fi
echo "set_term_faults: PASS"
