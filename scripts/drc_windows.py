#!/usr/bin/python3
"""Which DRC windows the sign-off command's runs covered, and how many distinct windows they cover together.

Sign-off's drc check runs the deck on a sample of the die's windows of about 10 um (the die split into
ceil(width / 10 um) by ceil(height / 10 um) equal tiles: 28 by 18, 504 windows, here) and keeps each window's clip,
flat and with a little context, as drc/window<N>.gds in its out folder. This script reads every clip of each out
folder given, takes the die from the clip's boundary layer (the one shape that spans it) and the window from the
median centre of the other layers' shapes, and prints the count of windows of each run and of distinct windows
over all of them. It fails if a folder holds no clip or a clip cannot be read.

usage: $PYTHON_EXE scripts/drc_windows.py OUT_FOLDER... (each a signoff --out folder that ran drc)
"""

import math
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0


def windows(folder):
    clips = sorted(Path(folder, "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
    if not clips:
        sys.exit(f"drc_windows: no window clips in {folder}/drc")
    found = set()
    for clip in clips:
        layout = db.Layout()
        try:
            layout.read(str(clip))
        except RuntimeError as error:
            sys.exit(f"drc_windows: cannot read {clip}: {error}")
        top = layout.top_cell()
        if top is None or top.dbbox().empty():
            sys.exit(f"drc_windows: {clip} is empty")
        die = top.dbbox()
        xs, ys = [], []
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            box = region.bbox().to_dtype(layout.dbu)
            if region.count() < 10 or box == die:
                continue
            xs.append(box.center().x)
            ys.append(box.center().y)
        if not xs:
            sys.exit(f"drc_windows: {clip} holds no layer of ten shapes or more")
        x, y = sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2]
        columns, rows = math.ceil(die.width() / WINDOW_UM - 1e-9), math.ceil(die.height() / WINDOW_UM - 1e-9)
        found.add((int((x - die.left) // (die.width() / columns)), int((y - die.bottom) // (die.height() / rows))))
    return len(clips), found


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__.strip().splitlines()[-1])
    union = set()
    for folder in sys.argv[1:]:
        clips, found = windows(folder)
        union |= found
        print(f"{folder}: {clips} clips in {len(found)} windows")
    print(f"distinct windows over {len(sys.argv) - 1} runs: {len(union)}")


if __name__ == "__main__":
    main()
