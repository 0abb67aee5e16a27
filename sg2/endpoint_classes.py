#!/usr/bin/env python3
"""Group the list of sg2/endpoint_slacks.tcl by unit and path class, with worst slack and count."""

import re
import sys
from collections import defaultdict


def register(pin):
    name = pin.replace("\\", "")
    if "/" not in name:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    cell = name.rsplit("/", 1)[0]
    cell = re.sub(r"_reg$", "", cell)
    cell = re.sub(r"\[\d+\]", "[*]", cell)
    cell = re.sub(r"_copy\d+$", "", cell)
    return cell


def unit(name):
    if name.startswith("port "):
        return name
    parts = name.split(".")
    return ".".join(parts[:-1]) or "heq"


def main():
    path, bound = sys.argv[1], float(sys.argv[2])
    classes = defaultdict(list)
    for line in open(path):
        slack, start, end = line.rstrip("\n").split("\t")
        if float(slack) >= bound:
            continue
        classes[(register(start), register(end))].append(float(slack))
    rows = sorted(classes.items(), key=lambda item: min(item[1]))
    print(f"{'worst ps':>9} {'count':>6}  end unit / start register -> end register")
    for (start, end), slacks in rows:
        print(f"{min(slacks):9.1f} {len(slacks):6d}  {unit(end)} / {start} -> {end}")


if __name__ == "__main__":
    main()
