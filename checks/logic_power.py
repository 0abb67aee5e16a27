#!/usr/bin/env python3
"""Logic power on the workload, from sign-off's power report, against a level's limit.

Sign-off's power check simulates the workload on the final netlist at the level's period and
writes the power of each instance to power/instances.tsv in its run folder (internal,
switching and leakage, in watts). Its own figure is the total with the SRAMs. The logic power
is the sum over every instance that is not an SRAM. The check fails when the report is missing,
was not run at SS in the func mode, has a line it cannot read or no standard cell, and when the
logic power is over the limit. The corner is read from the report's script: its standard-cell
Liberty and its parasitics must both be the SS corner's. Sign-off's power check runs the func
mode's constraints, which the script does not name, so the mode is not checked here.
"""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
# The sum of the three parts may differ from the total by rounding only.
PART_TOLERANCE_W = 1e-12


def fail(message):
    print(f"logic_power: FAIL: {message}")
    sys.exit(1)


def script_corners(script):
    """The corners of the standard-cell Liberty files and of the parasitics that the script reads."""
    libraries = re.search(r'^set ::so::libs \[list (.*)\]$', script, re.MULTILINE)
    parasitics = re.search(r'^set ::so::spef "([^"]*)"$', script, re.MULTILINE)
    if not libraries or not parasitics:
        return None, None
    cells = [Path(path).name for path in re.findall(r'"([^"]*)"', libraries.group(1))
             if "asap7sc7p5t" in path]
    corners = [re.search(r"_(SS|TT|FF)_nldm", name) for name in cells]
    library_corners = {match.group(1) for match in corners if match}
    if not cells or None in corners or len(library_corners) != 1:
        return None, Path(parasitics.group(1)).name
    return library_corners.pop(), Path(parasitics.group(1)).name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_dir", type=Path, help="the power folder of a sign-off run")
    parser.add_argument("--limit-mw", type=float, required=True)
    parser.add_argument("--macro", action="append", required=True,
                        help="an SRAM's master name; its instances are not logic")
    args = parser.parse_args()

    table = args.power_dir / "instances.tsv"
    script = args.power_dir / "power.tcl"
    for path in (table, script):
        if not path.is_file():
            fail(f"{path} is missing; run signoff run signoff/LEVEL.toml first")

    corner, parasitics = script_corners(script.read_text())
    if corner != "SS" or parasitics != "SS.spef":
        fail(f"{script} read the cells at corner {corner} with parasitics {parasitics}, not SS")

    sums = {"internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0, "total_w": 0.0}
    cells = 0
    macros = 0
    with open(table, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{table} has the columns {header}, not {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{table} line {number} has {len(row)} fields: {row}")
            try:
                values = {name: float(row[COLUMNS.index(name)]) for name in sums}
            except ValueError:
                fail(f"{table} line {number} has a field that is not a number: {row}")
            if not all(math.isfinite(value) and value >= 0.0 for value in values.values()):
                fail(f"{table} line {number} has a negative or unknown power: {row}")
            parts = values["internal_w"] + values["switching_w"] + values["leakage_w"]
            if abs(parts - values["total_w"]) > PART_TOLERANCE_W + 1e-6 * values["total_w"]:
                fail(f"{table} line {number}: the parts add up to {parts}, not {values['total_w']}")
            if row[1] in args.macro:
                macros += 1
                continue
            cells += 1
            for name in sums:
                sums[name] += values[name]
    if not cells:
        fail(f"{table} has no standard cell")
    if macros == 0:
        fail(f"{table} has none of the SRAMs {args.macro}")

    milliwatts = {name: value * 1e3 for name, value in sums.items()}
    print(f"logic power on the workload at SS: {milliwatts['total_w']:.2f} mW "
          f"({milliwatts['internal_w']:.2f} internal, {milliwatts['switching_w']:.2f} switching, "
          f"{milliwatts['leakage_w']:.2f} leakage) over {cells} instances, {macros} SRAMs left out; "
          f"limit {args.limit_mw:.2f} mW")
    if milliwatts["total_w"] > args.limit_mw:
        fail(f"logic power {milliwatts['total_w']:.2f} mW is over the limit of {args.limit_mw:.2f} mW")
    print("logic_power: PASS")


if __name__ == "__main__":
    main()
