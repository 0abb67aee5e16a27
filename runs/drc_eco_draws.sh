#!/bin/bash
# Further drc draws on ECO 1's GDS until every tile over a new cell has been drawn
# usage: runs/drc_eco_draws.sh REPOSITORY OUT [SIGNOFF_RUN]
set -u

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: $0 REPOSITORY OUT [SIGNOFF_RUN]" >&2
    exit 2
fi
repository=$(cd "$1" && pwd) || exit 1
mkdir -p "$2" || exit 1
out=$(cd "$2" && pwd)
main_run=""
if [ $# -eq 3 ]; then
    main_run=$(cd "$3" && pwd) || exit 1
fi
cores=${CORES:-12-14}
python=${PYTHON_EXE:-python3}
cd "$repository" || exit 1

for file in build/heq_eco1/final.gds build/heq_eco1/final.odb build/heq_eco1/design.json; do
    if [ ! -f "$file" ]; then
        echo "drc_eco_draws: no $file in $repository" >&2
        exit 1
    fi
done

# New cells
cells=build/heq_eco1/reports/eco1_cells_boxes.txt
if ! CELLS=$cells taskset -c "$cores" openroad -no_init -exit -log "$out/eco_cells_list.log" \
        runs/eco_cells_list.tcl > /dev/null; then
    echo "drc_eco_draws: runs/eco_cells_list.tcl failed, see $out/eco_cells_list.log" >&2
    exit 1
fi
tail -1 "$out/eco_cells_list.log"

# Draws, three at a time
# Each draw gets one core, so that three side by side stay on the three cores given.
max_seeds=40
seed=0
folders=()
[ -n "$main_run" ] && folders+=("$main_run")
while true; do
    pids=()
    while [ ${#pids[@]} -lt 3 ] && [ $seed -lt $max_seeds ]; do
        seed=$((seed + 1))
        taskset -c "$cores" signoff run signoff/heq_eco1.toml --only drc --seed $seed -j 1 --out "$out/seed$seed" \
            > "$out/seed$seed.log" 2>&1 &
        pids+=($!)
        folders+=("$out/seed$seed")
    done
    for pid in "${pids[@]}"; do
        wait "$pid"
    done
    for drawn in $(seq $((seed - ${#pids[@]} + 1)) $seed); do
        echo "seed $drawn: $(tail -1 "$out/seed$drawn.log")"
    done

    # Tiles drawn so far
    # drc_windows.py exits with 3 when tiles over new cells are all that is missing.
    taskset -c "$cores" "$python" runs/drc_windows.py --rst --cells "$cells" "${folders[@]}" > "$out/coverage.rst"
    status=$?
    head -1 "$out/coverage.rst"
    if [ $status -eq 0 ]; then
        echo "drc_eco_draws: every tile over a new cell drawn with no violation after $seed seeds"
        exit 0
    fi
    if [ $status -ne 3 ]; then
        echo "drc_eco_draws: stopped after $seed seeds, a draw failed or could not be read (exit $status)" >&2
        exit 1
    fi
    if [ $seed -ge $max_seeds ]; then
        echo "drc_eco_draws: tiles over new cells still not drawn after $max_seeds seeds" >&2
        exit 1
    fi
done
