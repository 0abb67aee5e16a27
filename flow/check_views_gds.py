#!/usr/bin/env python3
"""Read-back of the hand-off GDS in KLayout against the abstract's outline."""

import os
import re
import sys

import klayout.db as db

# One LEF database unit. The outline is written from the same die area as the LEF, so
# any larger difference is a different die.
TOLERANCE_UM = 0.001

view_dir, report_file = sys.argv[1:3]
design = "heq"
gds_file = os.path.join(view_dir, design + ".gds")
lef_file = os.path.join(view_dir, design + ".lef")


def finish(passed, figure):
    line = "%-20s %s  %s" % (design + ".gds", "PASS" if passed else "FAIL", figure)
    print(line)
    os.makedirs(os.path.dirname(report_file) or ".", exist_ok=True)
    with open(report_file, "a") as report:
        report.write(line + "\n")
    sys.exit(0 if passed else 1)


# Outline layer
# The GDS is streamed with the platform's technology file, which draws the die area as
# the outline of the top cell on its DIEAREA layer.
technology_file = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")
with open(technology_file) as technology:
    text = technology.read()
outline_name = re.search(r"<cell-outline-layer>(\w+)</cell-outline-layer>", text).group(1)
outline_layer, outline_datatype = map(int, re.search(
    r"'%s : (\d+)/(\d+)'" % outline_name, text).groups())

# Abstract's size and the GDS cell that it names
if not os.path.isfile(gds_file):
    finish(False, "missing")
if not os.path.isfile(lef_file):
    finish(False, "no LEF to compare with")
with open(lef_file) as lef:
    text = lef.read()
macro = re.search(r"^MACRO %s\b(.*?)^END %s\b" % (design, design), text, re.M | re.S)
size = macro and re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
if not size:
    finish(False, "no SIZE for macro %s in the LEF to compare with" % design)
width, height = map(float, size.groups())
foreign = re.search(r"^\s*FOREIGN\s+(\S+)(?:\s+([-\d.]+)\s+([-\d.]+))?\s*;", macro.group(1), re.M)
cell_name = foreign.group(1) if foreign else design
offset_x, offset_y = (float(foreign.group(2)), float(foreign.group(3))) \
    if foreign and foreign.group(2) else (0.0, 0.0)

# Layout
layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    finish(False, "not read: %s" % str(error).splitlines()[0])
tops = [cell.name for cell in layout.top_cells()]
if tops != [cell_name]:
    finish(False, "top cells %s, expected exactly %s as the LEF's FOREIGN names it"
           % (" ".join(tops) or "none", cell_name))
top = layout.top_cell()

# The outline is compared with the LEF's box moved by the FOREIGN offset.
layer = layout.find_layer(outline_layer, outline_datatype)
boxes = [] if layer is None else [shape.dbbox() for shape in top.shapes(layer).each()]
if len(boxes) != 1:
    finish(False, "%d shapes on the outline layer %s (%d/%d), expected one"
           % (len(boxes), outline_name, outline_layer, outline_datatype))
outline = boxes[0]
expected = db.DBox(-offset_x, -offset_y, width - offset_x, height - offset_y)
error = max(abs(outline.left - expected.left), abs(outline.bottom - expected.bottom),
            abs(outline.right - expected.right), abs(outline.top - expected.top))
figure = "top cell %s, outline %.3f x %.3f um at (%.3f, %.3f), LEF %.3f x %.3f um, " \
    "largest difference %.4f um (tolerance %.3f)" % (
        cell_name, outline.width(), outline.height(), outline.left, outline.bottom,
        width, height, error, TOLERANCE_UM)
if error > TOLERANCE_UM:
    finish(False, figure)

# Nothing drawn outside the outline
drawn = top.dbbox()
if not drawn.inside(outline.enlarged(TOLERANCE_UM, TOLERANCE_UM)):
    finish(False, figure + ", but shapes reach %s" % drawn)
finish(True, figure)
