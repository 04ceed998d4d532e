"""List which of the die's DRC windows each sign-off draw checked, and how many in all.

The sign-off's DRC deck runs on a sample of the die's windows and leaves one
clipped GDS for each (windowN.gds in its drc folder). This script finds the
grid cell of each clip and counts the distinct windows over the drc folders
that it is given, so that draws with other seeds can be added up.

Usage: $PYTHON_EXE scripts/drc_windows.py --windows 325 DRC_FOLDER...

The grid is the factorization of the window count whose cells are closest to
square on the die. A clip's cell is the cell that holds the centres of most of
its shapes (the die boundary left out); the halo round the window and wires
that run out of it hold the rest. A clip without such a majority, a folder
without clips, or two clips of one folder in the same cell stop the script
with an error. The grid itself is inferred and not checked against the
command's own windows.
"""

import argparse
import collections
import glob
import math
import os
import sys

import klayout.db as db


def fail(text):
    print(f"drc_windows: error: {text}")
    sys.exit(1)


def grid_for(windows, width, height):
    best = None
    for cols in range(1, windows + 1):
        if windows % cols:
            continue
        rows = windows // cols
        ratio = abs(math.log((width / cols) / (height / rows)))
        if best is None or ratio < best[0]:
            best = (ratio, cols, rows)
    return best[1], best[2]


def clip_cell(path, cols, rows, die):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    width = die.width() / cols
    height = die.height() / rows
    votes = collections.Counter()
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            if box != die:
                centre = box.center()
                col = min(cols - 1, max(0, int(centre.x / width)))
                row = min(rows - 1, max(0, int(centre.y / height)))
                votes[(col, row)] += 1
            shapes.next()
    if not votes:
        fail(f"{path} has no shapes inside the die")
    (cell, count), = votes.most_common(1)
    if count * 2 <= sum(votes.values()):
        fail(f"{path}: no cell holds the centres of most of its shapes ({votes.most_common(3)})")
    return cell, count / sum(votes.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", type=int, required=True, help="the die's window count from the drc note")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    seen = {}
    die = None
    for folder in args.folders:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not clips:
            fail(f"no window*.gds in {folder}")
        if die is None:
            layout = db.Layout()
            layout.read(clips[0])
            die = layout.top_cell().dbbox()
            cols, rows = grid_for(args.windows, die.width(), die.height())
            print(f"drc_windows: die {die.width():.2f} x {die.height():.2f} um, "
                  f"grid {cols} x {rows} of {die.width() / cols:.2f} x {die.height() / rows:.2f} um")
        cells = set()
        lowest = 1.0
        for clip in clips:
            cell, share = clip_cell(clip, cols, rows, die)
            lowest = min(lowest, share)
            if cell in cells:
                fail(f"{clip} falls in a cell that another clip of {folder} has: {cell}")
            cells.add(cell)
        new = cells - set().union(*seen.values()) if seen else cells
        seen[folder] = cells
        print(f"drc_windows: {folder}: {len(cells)} windows, {len(new)} not in an earlier folder, "
              f"lowest majority {100 * lowest:.0f}% of a clip's shapes")
    union = set().union(*seen.values())
    print(f"drc_windows: {len(union)} distinct windows of {args.windows} over {len(seen)} draws")


if __name__ == "__main__":
    main()
