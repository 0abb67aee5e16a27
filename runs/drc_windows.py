"""Places the die windows that sign-off's drc check drew over several runs and lists those never drawn."""
import argparse
import hashlib
import json
import math
import os
import sys
from pathlib import Path

import klayout.db as db
import numpy as np

# A run folder gives no window position, so we place each window by its shapes. The drc check
# splits the die into 21 x 14 square tiles (9.759 um on our 204.93 x 136.62 um die), and a window
# holds every shape that touches its tile grown by 0.6 um, uncut and flattened, with the die
# outline. Neighbouring windows therefore overlap by 1.2 um. Most windows also carry one tap cell
# from outside that box, so a window fits a tile when the shapes outside the grown tile fit in one
# tap cell, and it must fit exactly one tile.
COLUMNS = 21
ROWS = 14
DIE_WINDOWS = COLUMNS * ROWS
WINDOW_MARGIN = 0.6
TAP_CELL = (0.108, 0.314)

MACROS = ("fakeram_256x128", "fakeram_256x64")

# With --cells, a run whose drc check did not pass fails as any error does (1), and tiles over new
# cells that no run drew fail with their own status, so that a loop of draws knows to draw again.
UNDRAWN_STATUS = 3


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise SystemExit(f"{path}: cannot read as GDS: {error}")
    if len(layout.top_cells()) != 1:
        raise SystemExit(f"{path}: expected one top cell, found {len(layout.top_cells())}")
    return layout


def read_window(path):
    layout = read_layout(path)
    top = layout.top_cell()
    die = top.dbbox()
    boxes = []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box != die:
                boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        raise SystemExit(f"{path}: no shapes besides the die outline")
    return die, np.array(boxes), layout.dbu


def outside_bounds(boxes, low, high, axis):
    # Bounding box of the shapes that do not touch [low, high] along one axis
    outside = (boxes[:, axis + 2] < low) | (boxes[:, axis] > high)
    if not outside.any():
        return None
    stray = boxes[outside]
    return stray[:, 0].min(), stray[:, 1].min(), stray[:, 2].max(), stray[:, 3].max()


def merge(first, second):
    if first is None:
        return second
    if second is None:
        return first
    return min(first[0], second[0]), min(first[1], second[1]), max(first[2], second[2]), max(first[3], second[3])


def place_window(path, die, boxes, dbu):
    pitch_x = die.width() / COLUMNS
    pitch_y = die.height() / ROWS
    # The tile edges fall between database units, so one unit more is allowed.
    grow = WINDOW_MARGIN + dbu

    # Shapes off each column and each row
    off_column = [outside_bounds(boxes, die.left + c * pitch_x - grow, die.left + (c + 1) * pitch_x + grow, 0)
                  for c in range(COLUMNS)]
    off_row = [outside_bounds(boxes, die.bottom + r * pitch_y - grow, die.bottom + (r + 1) * pitch_y + grow, 1)
               for r in range(ROWS)]

    fits = []
    for c in range(COLUMNS):
        for r in range(ROWS):
            stray = merge(off_column[c], off_row[r])
            if stray is None:
                fits.append((c, r))
            elif stray[2] - stray[0] <= TAP_CELL[0] + dbu and stray[3] - stray[1] <= TAP_CELL[1] + dbu:
                fits.append((c, r))
    if len(fits) != 1:
        where = "no tile" if not fits else f"{len(fits)} tiles {fits}"
        raise SystemExit(f"{path}: fits {where} of the {COLUMNS} x {ROWS} grid grown by {WINDOW_MARGIN} um")
    return fits[0]


def judged_gds(out):
    report = Path(out, "report.json")
    try:
        inputs = json.loads(report.read_text())["inputs"]
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit(f"{report}: cannot read the inputs of the run: {error}")
    digests = [digest for name, digest in inputs.items() if name.endswith(".gds")]
    if len(digests) != 1:
        raise SystemExit(f"{report}: expected one GDS among the inputs, found {len(digests)}")
    return digests[0]


def drc_status(out):
    report = Path(out, "report.json")
    try:
        return json.loads(report.read_text())["checks"]["drc"]["status"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SystemExit(f"{report}: cannot read the status of the drc check: {error}")


def read_cells(path, die):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise SystemExit(f"{path}: cannot read the new cells: {error}")
    cells = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if len(words) != 5:
                raise ValueError(f"{len(words)} fields")
            left, bottom, right, top = (float(word) for word in words[1:])
        except ValueError as error:
            raise SystemExit(f"{path}:{number}: expected 'name x_min y_min x_max y_max' in um: {error}")
        if left >= right or bottom >= top:
            raise SystemExit(f"{path}:{number}: {words[0]} has an empty box")
        box = db.DBox(left, bottom, right, top)
        if not die.contains(box.p1) or not die.contains(box.p2):
            raise SystemExit(f"{path}:{number}: {words[0]} at {box} lies outside the die {die}")
        cells.append((words[0], box))
    if not cells:
        raise SystemExit(f"{path}: no cell listed")
    return cells


def cell_tiles(cells, die):
    # Tiles that overlap each cell by more than an edge
    pitch_x = die.width() / COLUMNS
    pitch_y = die.height() / ROWS
    tiles = {}
    for name, box in cells:
        first_column = int((box.left - die.left) // pitch_x)
        last_column = min(COLUMNS, math.ceil((box.right - die.left) / pitch_x)) - 1
        first_row = int((box.bottom - die.bottom) // pitch_y)
        last_row = min(ROWS, math.ceil((box.top - die.bottom) / pitch_y)) - 1
        for c in range(first_column, last_column + 1):
            for r in range(first_row, last_row + 1):
                tiles.setdefault((c, r), []).append(name)
    return tiles


def macro_size(name):
    lef = Path(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef", f"{name}.lef")
    try:
        lines = lef.read_text().splitlines()
    except OSError as error:
        raise SystemExit(f"{lef}: cannot read the size of {name}: {error}")
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    raise SystemExit(f"{lef}: no SIZE for {name}")


def placed_areas(path, die):
    layout = read_layout(path)
    top = layout.top_cell()
    if top.dbbox() != die:
        raise SystemExit(f"{path}: die {top.dbbox()} differs from the windows' {die}")

    # The SRAM cells are empty in our GDS, so their footprints come from the LEF.
    sizes = {name: macro_size(name) for name in MACROS}
    macros = db.Region()
    cells = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name in sizes:
            macros.insert((instance.dcplx_trans * db.DBox(0, 0, *sizes[name])).to_itype(layout.dbu))
        elif "_ASAP7_75t_" in name:
            cells.insert(instance.bbox())
    if macros.is_empty():
        raise SystemExit(f"{path}: no instance of {' or '.join(MACROS)} in the top cell")
    if cells.is_empty():
        raise SystemExit(f"{path}: no standard cell in the top cell")
    return macros.merged(), cells.merged(), layout.dbu


def cover(tile, areas):
    macros, cells, dbu = areas
    box = tile.to_itype(dbu)
    macro_area = macros.area(box)
    cell_area = cells.area(box)
    share = f"{100 * macro_area / box.area():.0f}"
    if macro_area and cell_area:
        return share, "both"
    if macro_area:
        return share, "SRAM"
    if cell_area:
        return share, "cells"
    return share, "neither"


def rst_table(title, header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[k]) for row in cells) for k in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule]
    for number, row in enumerate(cells):
        lines.append("   " + "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def print_columns(header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).rjust(width) for value, width in zip(row, widths)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("outs", nargs="+", metavar="OUT_DIR",
                        help="--out folder of a signoff run that ran drc, every one on the same GDS")
    parser.add_argument("--gds", help="the GDS that the runs judged, to tell windows over an SRAM from the rest")
    parser.add_argument("--cells", metavar="FILE",
                        help="new cells, one 'name x_min y_min x_max y_max' in um a line, whose tiles must all be"
                             f" drawn by runs whose drc check passed (exit {UNDRAWN_STATUS} if only tiles are missing)")
    parser.add_argument("--rst", action="store_true", help="print the tables for a run record")
    args = parser.parse_args()

    # Windows of each run
    die = None
    digest = None
    seen = set()
    drawn_by = {}
    run_tiles = []
    statuses = []
    draws = []
    for out in args.outs:
        status = None
        if args.cells:
            status = drc_status(out)
            statuses.append((Path(out).name, status))
        drc = Path(out, "drc")
        if not drc.is_dir():
            raise SystemExit(f"{out}: no drc folder, drc check {status}" if status else f"{out}: no drc folder")
        windows = sorted(drc.glob("window*.gds"))
        if not windows:
            raise SystemExit(f"{drc}: no window*.gds")

        # Same GDS in every run
        run_digest = judged_gds(out)
        if digest is not None and run_digest != digest:
            raise SystemExit(f"{out}: judged another GDS than {args.outs[0]}")
        digest = run_digest

        tiles = set()
        for path in windows:
            window_die, boxes, dbu = read_window(path)
            if die is None:
                die = window_die
            elif window_die != die:
                raise SystemExit(f"{path}: die {window_die} differs from {die}")
            tile = place_window(path, die, boxes, dbu)
            if tile in tiles:
                raise SystemExit(f"{path}: tile {tile} drawn twice in one run")
            tiles.add(tile)
            drawn_by.setdefault(tile, []).append(Path(out).name)

        new = tiles - seen
        seen |= tiles
        run_tiles.append(tiles)
        draws.append([Path(out).name, len(windows), len(new), len(seen)])
        if not args.rst:
            judged = f", drc check {status}" if status else ""
            print(f"{out}: {len(windows)} windows, {len(new)} not drawn before, {len(seen)} in all{judged}")

    # Windows never drawn
    areas = None
    if args.gds:
        try:
            gds_digest = hashlib.sha256(Path(args.gds).read_bytes()).hexdigest()
        except OSError as error:
            raise SystemExit(f"{args.gds}: cannot read: {error}")
        if gds_digest != digest:
            raise SystemExit(f"{args.gds}: not the GDS that the runs judged")
        areas = placed_areas(args.gds, die)

    pitch_x = die.width() / COLUMNS
    pitch_y = die.height() / ROWS

    def tile_box(c, r):
        return db.DBox(die.left + c * pitch_x, die.bottom + r * pitch_y,
                       die.left + (c + 1) * pitch_x, die.bottom + (r + 1) * pitch_y)

    undrawn = []
    for r in range(ROWS):
        for c in range(COLUMNS):
            if (c, r) in seen:
                continue
            tile = tile_box(c, r)
            row = [c, r, f"{tile.left:.2f}", f"{tile.right:.2f}", f"{tile.bottom:.2f}", f"{tile.top:.2f}"]
            if areas:
                row.extend(cover(tile, areas))
            undrawn.append(row)

    header = ["column", "row", "x from", "x to", "y from", "y to"]
    summary = f"{len(seen)} of the {DIE_WINDOWS} windows were drawn and {len(undrawn)} never were."
    if areas:
        header.extend(["SRAM %", "over"])
        counts = {kind: sum(1 for row in undrawn if row[-1] == kind) for kind in ("SRAM", "cells", "both", "neither")}
        summary += (f" Of these, {counts['SRAM']} lie over an SRAM and no standard cell, {counts['cells']} over"
                    f" standard cells only, {counts['both']} over both and {counts['neither']} over neither.")

    # Tiles over new cells
    held = {}
    held_rows = []
    missed = []
    failed = [f"{name} ({status})" for name, status in statuses if status != "pass"]
    if args.cells:
        cells = read_cells(args.cells, die)
        held = cell_tiles(cells, die)
        for c, r in sorted(held, key=lambda tile: (tile[1], tile[0])):
            tile = tile_box(c, r)
            runs = drawn_by.get((c, r), [])
            if not runs:
                missed.append((c, r))
            held_rows.append([c, r, f"{tile.left:.2f}", f"{tile.right:.2f}", f"{tile.bottom:.2f}", f"{tile.top:.2f}",
                              len(held[(c, r)]), " ".join(runs) or "never"])
        covered = set()
        for draw, tiles, (_, status) in zip(draws, run_tiles, statuses):
            covered |= tiles & held.keys()
            draw.extend([status, len(covered)])
        summary += (f" {len(cells)} new cells lie in {len(held)} of the tiles, and the runs drew"
                    f" {len(held) - len(missed)} of these and missed {len(missed)}.")
        if failed:
            summary += f" The drc check did not pass in {', '.join(failed)}."
        else:
            summary += " The drc check passed in every run."

    # Map, north up
    if areas:
        legend = "# drawn, M over an SRAM, . over standard cells, m over both, - over neither"
    else:
        legend = "# drawn, . never drawn"
    if held:
        legend += ", * drawn over new cells, ! never drawn over new cells"
    kinds = {(row[0], row[1]): row[-1] if areas else "cells" for row in undrawn}
    marks = {"SRAM": "M", "both": "m", "cells": ".", "neither": "-"}

    def mark(c, r):
        if (c, r) in held:
            return "*" if (c, r) in seen else "!"
        return "#" if (c, r) in seen else marks[kinds[(c, r)]]

    die_map = ["".join(mark(c, r) for c in range(COLUMNS)) for r in reversed(range(ROWS))]

    draw_header = ["draw", "windows", "not before", "in all"]
    if args.cells:
        draw_header.extend(["drc", "new-cell tiles"])
    held_header = header[:6] + ["cells", "drawn by"]

    if args.rst:
        print(summary)
        print()
        print(rst_table("DRC draws", draw_header, draws))
        print()
        print(rst_table("Windows never drawn (um from the south-west corner of the die)", header, undrawn))
        print()
        if held:
            print(rst_table("Tiles over new cells (um from the south-west corner of the die)", held_header, held_rows))
            print()
        print(f"Map of the windows, north up ({legend}):")
        print()
        print("::")
        print()
        for line in die_map:
            print(f"   {line}")
    else:
        print(f"distinct windows drawn: {len(seen)} of {DIE_WINDOWS}")
        print(summary)
        print(f"tiles of {pitch_x:.3f} x {pitch_y:.3f} um, column 0 at the west edge, row 0 at the south edge")
        print_columns(header, undrawn)
        if held:
            print("tiles over new cells")
            print_columns(held_header, held_rows)
        print(f"map, north up: {legend}")
        for line in die_map:
            print(line)

    if failed:
        print(f"drc check not passed in {', '.join(failed)}", file=sys.stderr)
        return 1
    if missed:
        print(f"{len(missed)} tiles over new cells never drawn: {missed}", file=sys.stderr)
        return UNDRAWN_STATUS
    return 0


if __name__ == "__main__":
    sys.exit(main())
