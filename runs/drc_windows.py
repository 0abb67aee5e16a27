"""Lists the die windows that sign-off's drc check drew in one or more runs.

Usage: $PYTHON_EXE runs/drc_windows.py OUT_DIR [OUT_DIR ...]
where each OUT_DIR is the --out folder of a signoff run that ran drc.
"""
import statistics
import sys
from pathlib import Path

import klayout.db as db

# The die is cut into 21 x 14 windows (294). A window's clip keeps every shape that
# touches it whole, so its place is taken from layers whose extent stays small.
COLUMNS, ROWS = 21, 14
SMALL_UM = 15.0


def window_place(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = top.dbbox()
    xs, ys = [], []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > SMALL_UM or box.height() > SMALL_UM:
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        raise SystemExit(f"{path}: no small layer to place the window by")
    column = int(statistics.median(xs) / (die.width() / COLUMNS))
    row = int(statistics.median(ys) / (die.height() / ROWS))
    return column, row


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    seen = set()
    for out in sys.argv[1:]:
        windows = sorted(Path(out, "drc").glob("window*.gds"))
        if not windows:
            raise SystemExit(f"{out}: no drc windows")
        places = {window_place(path) for path in windows}
        if len(places) != len(windows):
            raise SystemExit(f"{out}: {len(windows)} windows but {len(places)} places")
        new = places - seen
        seen |= places
        print(f"{out}: {len(windows)} windows, {len(new)} not drawn before, {len(seen)} in all")
    print(f"distinct windows drawn: {len(seen)} of {COLUMNS * ROWS}")


if __name__ == "__main__":
    main()
