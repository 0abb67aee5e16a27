#!/usr/bin/env python3
"""Compare the endpoint lists of runs/endpoints.tcl from two final databases."""

import re
import statistics
import sys
from collections import Counter, defaultdict


def mean_distance(sinks):
    centre_x = sum(x for _, x, _ in sinks) / len(sinks)
    centre_y = sum(y for _, _, y in sinks) / len(sinks)
    return sum(abs(x - centre_x) + abs(y - centre_y) for _, x, y in sinks) / len(sinks)


def original_gate(name):
    return re.sub(r"_copy\d+$", "", name)


def read_list(paths):
    endpoints = {}
    gated = defaultdict(set)
    heads = set()
    for path in paths:
        for line in open(path):
            line = line.replace("\\", "")
            if line.startswith("endpoint "):
                match = re.match(r"endpoint (\S+) \{(.*)\} (\S+) (\S+)$", line.strip())
                mode, kind, state, name = match.groups()
                endpoints[(mode, name)] = (kind, state)
            elif line.startswith("gated "):
                _, gate, sink, x, y = line.split()
                gated[original_gate(gate)].add((sink, float(x), float(y)))
            elif line.startswith("head "):
                heads.add(line.split()[2])
    return endpoints, gated, heads


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: endpoints_compare.py BEFORE_FUNC BEFORE_SHIFT AFTER_FUNC AFTER_SHIFT")
    before, gated_before, heads_before = read_list(sys.argv[1:3])
    after, gated_after, heads_after = read_list(sys.argv[3:5])

    # Timed endpoints by mode and kind
    rows = Counter()
    for label, endpoints in (("before", before), ("after", after)):
        for (mode, _), (kind, state) in endpoints.items():
            if state == "timed":
                rows[(mode, kind, label)] += 1
    print(f"{'mode':6} {'kind':22} {'before':>7} {'after':>7} {'change':>7}")
    for mode, kind in sorted({(mode, kind) for mode, kind, _ in rows}):
        first, second = rows[(mode, kind, "before")], rows[(mode, kind, "after")]
        print(f"{mode:6} {kind:22} {first:7d} {second:7d} {second - first:+7d}")
    total_before = sum(value for (_, _, label), value in rows.items() if label == "before")
    total_after = sum(value for (_, _, label), value in rows.items() if label == "after")
    print(f"{'both':6} {'all':22} {total_before:7d} {total_after:7d} {total_after - total_before:+7d}")

    # Endpoints other than clock gates, by name
    gone = Counter()
    new = Counter()
    untimed = []
    timed = []
    for key, (kind, state) in before.items():
        if kind.startswith("clock gate"):
            continue
        if key not in after:
            gone[kind] += 1
        elif state == "timed" and after[key][1] != "timed":
            untimed.append(key)
        elif state != "timed" and after[key][1] == "timed":
            timed.append(key)
    for key, (kind, _) in after.items():
        if not kind.startswith("clock gate") and key not in before:
            new[kind] += 1
    print(f"other endpoints gone: {dict(gone)}, new: {dict(new)}")
    for label, keys, heads in (("timed before, untimed after", untimed, heads_after),
                               ("untimed before, timed after", timed, heads_before)):
        chain_heads = sum(1 for _, name in keys if name in heads)
        print(f"{label}: {len(keys)}, of them chain heads of the run where they are untimed: {chain_heads}")
        for mode, name in keys:
            if name not in heads:
                print(f"  {mode} {name}")

    # Clock gates: copies of each synthesized gate, and the pins clocked behind them
    copies = {}
    for label, endpoints in (("before", before), ("after", after)):
        count = Counter()
        for (mode, name), (kind, state) in endpoints.items():
            if mode == "func" and kind == "clock gate ENA":
                count[original_gate(name.rsplit("/", 1)[0])] += 1
        copies[label] = count
    gates = sorted(set(copies["before"]) | set(copies["after"]))
    fewer = [gate for gate in gates if copies["after"][gate] < copies["before"][gate]]
    more = [gate for gate in gates if copies["after"][gate] > copies["before"][gate]]
    print(f"synthesized gates: {len(copies['before'])} before, {len(copies['after'])} after; "
          f"copies {sum(copies['before'].values())} before, {sum(copies['after'].values())} after")
    print(f"gates with fewer copies: {len(fewer)} "
          f"({sum(copies['before'][g] - copies['after'][g] for g in fewer)} copies), "
          f"with more: {len(more)} ({sum(copies['after'][g] - copies['before'][g] for g in more)} copies)")
    names_before = {gate: {sink for sink, _, _ in gated_before[gate]} for gate in gates}
    names_after = {gate: {sink for sink, _, _ in gated_after[gate]} for gate in gates}
    changed = [gate for gate in gates if names_before[gate] != names_after[gate]]
    print(f"gates whose clocked pins differ: {len(changed)} of {len(gates)}; "
          f"pins behind gates {sum(len(s) for s in gated_before.values())} before, "
          f"{sum(len(s) for s in gated_after.values())} after")
    for gate in changed[:20]:
        print(f"  {gate}: {len(names_before[gate] - names_after[gate])} gone, "
              f"{len(names_after[gate] - names_before[gate])} new")
    spread = {}
    for label, gated in (("before", gated_before), ("after", gated_after)):
        spread[label] = [mean_distance(gated[gate]) for gate in gates]
    tighter = sum(1 for first, second in zip(spread["before"], spread["after"]) if second < first)
    print(f"mean distance of a gate's clocked pins from their centre (um): median "
          f"{statistics.median(spread['before']):.1f} before, {statistics.median(spread['after']):.1f} after; "
          f"closer after for {tighter} of {len(gates)} gates")
    by_sinks = defaultdict(lambda: [0, 0, 0])
    for gate in gates:
        sinks = len(gated_before[gate])
        band = "1-16" if sinks <= 16 else "17-64" if sinks <= 64 else "65-256" if sinks <= 256 else ">256"
        by_sinks[band][0] += 1
        by_sinks[band][1] += copies["before"][gate]
        by_sinks[band][2] += copies["after"][gate]
    print("copies by the gate's clocked pins:")
    for band in ("1-16", "17-64", "65-256", ">256"):
        if band in by_sinks:
            gates_in_band, first, second = by_sinks[band]
            print(f"  {band:7} {gates_in_band:4d} gates {first:5d} {second:5d} copies")


if __name__ == "__main__":
    main()
