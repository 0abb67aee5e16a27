#!/usr/bin/env python3
"""Compare the net lists of runs/wire_classes.tcl from two databases, by class and driver."""

import re
import sys
from collections import Counter


def read_nets(path):
    nets = {}
    for line in open(path):
        name, net_class, routed, hpwl, loads, driver, master = line.split()
        nets[name] = (net_class, float(routed), float(hpwl), int(loads), driver, master)
    return nets


def driver_group(net_class, driver, master):
    """Synthesis names its cells _N_; the flow's cells carry the prefix of the step that added them."""
    base = re.sub(r"_ASAP7_75t_(SL|L|R)$", "", master)
    if net_class == "data":
        if re.fullmatch(r"_\d+_", driver):
            return "buffers of synthesis" if base.startswith("BUF") else "logic and inverters of synthesis"
        if re.match(r"(place|wire|load_slew|rebuffer|split|clone)\d", driver):
            return "buffers of repair"
        if base.startswith("fakeram"):
            return "SRAM outputs"
        return "ports, port and hold buffers, other"
    if re.fullmatch(r"_\d+_", driver):
        return "cells of synthesis"
    if base.startswith("ICG"):
        return "clock gates"
    if base.startswith(("SDF", "DFF")):
        return "flops"
    match = re.match(r"(.+?)_?\d", driver)
    return match.group(1) if match else driver


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: wire_compare.py BEFORE_NETS AFTER_NETS")
    before = read_nets(sys.argv[1])
    after = read_nets(sys.argv[2])

    # Routed length and HPWL by class and driver
    sums = Counter()
    for label, nets in (("before", before), ("after", after)):
        for net_class, routed, hpwl, _, driver, master in nets.values():
            group = driver_group(net_class, driver, master)
            for key in ((net_class, "all"), (net_class, group)):
                sums[key + (label, "nets")] += 1
                sums[key + (label, "routed")] += routed
                sums[key + (label, "hpwl")] += hpwl
    print(f"{'class':6} {'driver':38} {'nets':>6} {'routed':>9} {'nets':>6} {'routed':>9} {'change':>8} {'hpwl':>8}")
    for net_class in ("clock", "scan", "hop", "data"):
        groups = {key[1] for key in sums if key[0] == net_class and key[1] != "all"}
        for group in ["all"] + sorted(groups):
            row = [sums[(net_class, group, label, field)]
                   for label in ("before", "after") for field in ("nets", "routed", "hpwl")]
            print(f"{net_class:6} {group:38} {row[0]:6.0f} {row[1]:9.0f} {row[3]:6.0f} {row[4]:9.0f} "
                  f"{row[4] - row[1]:+8.0f} {row[5] - row[2]:+8.0f}")

    # Data nets of the same name, driver and load count in both
    same = [name for name, net in before.items()
            if name in after and net[0] == after[name][0] == "data"
            and net[3] == after[name][3] and net[4] == after[name][4]]
    routed = [sum(nets[name][1] for name in same) for nets in (before, after)]
    hpwl = [sum(nets[name][2] for name in same) for nets in (before, after)]
    def change(pair):
        return f"{pair[0]:.0f} to {pair[1]:.0f} um" + (f" ({100 * (pair[1] / pair[0] - 1):+.1f}%)" if pair[0] else "")
    print(f"data nets with the same driver and loads: {len(same)}, routed {change(routed)}, HPWL {change(hpwl)}")


if __name__ == "__main__":
    main()
