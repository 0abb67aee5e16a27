"""Counts the distinct die windows that sign-off's drc check drew over several runs.

Usage: $PYTHON_EXE runs/drc_windows.py OUT_DIR [OUT_DIR ...]
where each OUT_DIR is the --out folder of a signoff run that ran drc on the same GDS.
"""
import sys
from pathlib import Path

import klayout.db as db

# Every window of one GDS is cut the same way in every run, so a window drawn twice gives
# the same shapes. A window is told apart by the count and extent of its shapes on each
# layer, which the file's header dates do not touch.
DIE_WINDOWS = 294


def signature(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    layers = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.append((info.layer, info.datatype, top.shapes(index).size(), str(top.dbbox_per_layer(index))))
    return tuple(sorted(layers))


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    seen = set()
    for out in sys.argv[1:]:
        windows = sorted(Path(out, "drc").glob("window*.gds"))
        if not windows:
            raise SystemExit(f"{out}: no drc windows")
        drawn = {signature(path) for path in windows}
        if len(drawn) != len(windows):
            raise SystemExit(f"{out}: {len(windows)} windows but {len(drawn)} differ")
        new = drawn - seen
        seen |= drawn
        print(f"{out}: {len(windows)} windows, {len(new)} not drawn before, {len(seen)} in all")
    print(f"distinct windows drawn: {len(seen)} of {DIE_WINDOWS}")


if __name__ == "__main__":
    main()
