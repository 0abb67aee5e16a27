#!/usr/bin/env python3
"""Power on the workload by kind of cell, from sign-off's per-instance power table."""

import argparse
import csv
import json
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE_MW = 0.01

CLOCK_TREE = ["tree_builder", "tree_balance", "tree_sram", "tree_pin", "tree_wire", "tree_other"]
LEADING = ["hold_sram", "hold_scan", "hold_other"]
TRAILING = ["port_buffer", "tie", "synthesis_buffer", "synthesis_inverter"]
PHYSICAL = ["physical_tapcell", "physical_filler", "physical_decap"]


def fail(message):
    sys.exit(f"breakdown_power: {message}")


def signoff_group(kind):
    if kind == "sram":
        return "macro"
    if kind in CLOCK_TREE or kind == "clock_gate":
        return "clock"
    if kind == "flop":
        return "sequential"
    if (kind in LEADING or kind in TRAILING or kind in PHYSICAL
            or kind.startswith("repair_") or kind.startswith("logic/")):
        return "combinational"
    fail(f"kind {kind} has no sign-off group")


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def by_instance(rows, path):
    table = {}
    for row in rows:
        if row["instance"] in table:
            fail(f"{path} lists {row['instance']} twice")
        table[row["instance"]] = row
    return table


def unmatched(names, what):
    names = sorted(names)
    if names:
        shown = ", ".join(names[:10])
        fail(f"{len(names)} instances {what}: {shown}{' ...' if len(names) > 10 else ''}")


parser = argparse.ArgumentParser()
parser.add_argument("--kinds", required=True, type=Path)
parser.add_argument("--clock-pins", required=True, type=Path)
parser.add_argument("--signoff", required=True, type=Path, help="sign-off's output folder of the design")
parser.add_argument("--limits", required=True, type=Path)
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()

power_path = args.signoff / "power" / "instances.tsv"
kinds = by_instance(read_tsv(args.kinds), args.kinds)
power = by_instance(read_tsv(power_path), power_path)
clock_pins = by_instance(read_tsv(args.clock_pins), args.clock_pins)
figures = json.loads((args.signoff / "report.json").read_text())["figures"]
macro_mw = tomllib.loads(args.limits.read_text()).get("power", {}).get("macro_mw", {})

unmatched(power.keys() - kinds.keys(), f"of {power_path} have no kind")
unmatched(kinds.keys() - power.keys(), f"of {args.kinds} have no power")
flops = {name for name, row in kinds.items() if row["kind"] == "flop"}
unmatched(flops - clock_pins.keys(), f"are flops without a clock pin figure in {args.clock_pins}")
unmatched(clock_pins.keys() - flops, f"of {args.clock_pins} are not flops")

# Sums by kind, in mW
rows = defaultdict(lambda: {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0})
for name, entry in power.items():
    kind = kinds[name]["kind"]
    internal, switching, leakage, total = (float(entry[key]) * 1e3 for key in
                                           ("internal_w", "switching_w", "leakage_w", "total_w"))
    row = rows[kind]
    row["cells"] += 1
    if kind == "flop":
        clock_pin = float(clock_pins[name]["clock_pin_w"]) * 1e3
        pin_row = rows["flop_clock_pin"]
        pin_row["cells"] += 1
        pin_row["internal"] += clock_pin
        pin_row["total"] += clock_pin
        internal -= clock_pin
        total -= clock_pin
    row["internal"] += internal
    row["switching"] += switching
    row["leakage"] += leakage
    row["total"] += total
    if kind == "sram":
        estimate = rows["sram_estimate"]
        estimate["total"] += macro_mw.get(entry["cell"], 0.0)

# The clock pin figure must come from the same setup as sign-off's power.
ours = sum(float(row["internal_w"]) for row in clock_pins.values()) * 1e3
theirs = sum(float(power[name]["internal_w"]) for name in flops) * 1e3
print(f"flop internal power: {theirs:.3f} mW in sign-off's table, {ours:.3f} mW in {args.clock_pins.name}")
if abs(ours - theirs) > TOLERANCE_MW:
    fail(f"the flops' internal power differs from sign-off's by {ours - theirs:.3f} mW")
over = [name for name in flops if float(clock_pins[name]["clock_pin_w"]) > float(power[name]["internal_w"]) * 1.0001]
print(f"flops whose clock pin figure exceeds their internal power: {len(over)}")

# Order of the table
units = sorted((kind for kind in rows if kind.startswith("logic/")), key=lambda kind: -rows[kind]["total"])
repairs = sorted(kind for kind in rows if kind.startswith("repair_"))
sections = [
    ("clock network", CLOCK_TREE + ["clock_gate", "flop_clock_pin"]),
    ("sequential", ["flop"]),
    ("combinational", LEADING + repairs + TRAILING + units + PHYSICAL),
    ("sram", ["sram", "sram_estimate"]),
]
listed = [kind for _, kinds_of_section in sections for kind in kinds_of_section]
for kind in rows:
    if kind not in listed:
        fail(f"kind {kind} has no place in the table")

args.out.mkdir(parents=True, exist_ok=True)
columns = ("internal", "switching", "leakage", "total")
with open(args.out / "power.tsv", "w") as table:
    table.write("section\tkind\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
    for section, kinds_of_section in sections:
        for kind in kinds_of_section:
            if kind not in rows:
                continue
            row = rows[kind]
            values = "\t".join(f"{row[column]:.3f}" for column in columns)
            table.write(f"{section}\t{kind}\t{row['cells']}\t{values}\n")
            print(f"{section:14s} {kind:28s} {row['cells']:7d} " +
                  " ".join(f"{row[column]:8.3f}" for column in columns))

# Sign-off's groups
# Sign-off puts a macro in its macro group, any other cell with a clock on an output pin in
# the clock network, the registers in the sequential group and the rest in the
# combinational group. The flops' clock pin part is taken back into the sequential group.
groups = defaultdict(float)
for kind, row in rows.items():
    if kind == "flop_clock_pin":
        groups["sequential"] += row["total"]
    elif kind == "sram_estimate":
        groups["macro"] += row["total"]
    else:
        groups[signoff_group(kind)] += row["total"]
failed = False
print(f"{'group':14s} {'kinds mW':>10s} {'sign-off mW':>12s}")
for group in ("clock", "sequential", "combinational", "macro"):
    reference = figures[f"{group}_power_mw"]
    print(f"{group:14s} {groups[group]:10.3f} {reference:12.3f}")
    failed |= abs(groups[group] - reference) > TOLERANCE_MW

cells_sum = sum(row["total"] for kind, row in rows.items() if kind not in ("sram", "sram_estimate"))
cells_reference = sum(figures[f"{group}_power_mw"] for group in ("clock", "sequential", "combinational"))
sram_sum = rows["sram"]["total"] + rows["sram_estimate"]["total"]
print(f"standard cells: {cells_sum:.3f} mW by kind, {cells_reference:.3f} mW in sign-off's report")
print(f"SRAMs: {sram_sum:.3f} mW by kind, {figures['macro_power_mw']:.3f} mW in sign-off's report")
failed |= abs(cells_sum - cells_reference) > TOLERANCE_MW
failed |= abs(sram_sum - figures["macro_power_mw"]) > TOLERANCE_MW
if failed:
    fail(f"the sums by kind differ from sign-off's by more than {TOLERANCE_MW} mW")
