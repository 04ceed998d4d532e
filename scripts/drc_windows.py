"""List which of the die's DRC windows each sign-off draw checked, and how many in all.

The sign-off's DRC deck runs on a sample of the die's windows and leaves one
clipped GDS for each (windowN.gds in its drc folder). This script finds the
grid cell of each clip and counts the distinct windows over the drc folders
that it is given, so that draws with other seeds can be added up.

Usage: $PYTHON_EXE scripts/drc_windows.py --windows 325 DRC_FOLDER...

The grid is the factorization of the window count whose cells are closest to
square on the die. A clip's shapes (the die boundary left out) are the
window's, its 0.6 um halo's, and the wires that run out of it. The cell that
holds the centres of most of them is the first guess. The clip of a sparse
window can hold more halo than window, so the clip is given the cell, among
that one and its neighbours, whose window widened by the halo touches the
most shapes, and this window must touch at least 90% of them (the clip also
holds the nearest tap, which can lie farther out). A tie, a lower share, a
folder without clips, or two clips of one folder in the same cell stop the
script with an error. The grid itself is inferred and not checked against the
command's own windows.

With --changed BASE_DEF ECO_DEF NETS_FILE it also lists the windows that hold
wiring of the named nets that differs between the two DEFs (new wires, vias
and patches, and the old wiring where a connection was cut), and says which
of them the folders checked. A shape differs when the same statement is not
in the other DEF's routing of that net. Its box is drawn with the technology
LEF's wire widths and vias. A net missing from ECO_DEF, a statement that
cannot be read or a via of unknown size stops the script.
"""

import argparse
import collections
import glob
import math
import os
import re
import sys

import klayout.db as db

HALO_UM = 0.6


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
    boxes = []
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            if box != die:
                centre = box.center()
                col = min(cols - 1, max(0, int(centre.x / width)))
                row = min(rows - 1, max(0, int(centre.y / height)))
                votes[(col, row)] += 1
                boxes.append(box)
            shapes.next()
    if not votes:
        fail(f"{path} has no shapes inside the die")
    (first, count), = votes.most_common(1)

    # count the shapes that touch each nearby window widened by the halo
    touching = collections.Counter()
    for box in boxes:
        for col in range(max(first[0] - 1, math.ceil((box.left - die.left - HALO_UM) / width) - 1),
                         min(first[0] + 1, math.floor((box.right - die.left + HALO_UM) / width)) + 1):
            for row in range(max(first[1] - 1, math.ceil((box.bottom - die.bottom - HALO_UM) / height) - 1),
                             min(first[1] + 1, math.floor((box.top - die.bottom + HALO_UM) / height)) + 1):
                if 0 <= col < cols and 0 <= row < rows:
                    touching[(col, row)] += 1
    ranked = touching.most_common(2) + [(None, 0)]
    cell, reach = ranked[0]
    if reach < 0.9 * len(boxes) or ranked[1][1] == reach:
        fail(f"{path}: no window touches nearly all of its shapes ({touching.most_common(3)} of {len(boxes)})")
    if cell != first:
        print(f"drc_windows: {path}: most centres lie in {first}, but {100 * reach / len(boxes):.1f}% "
              f"of the shapes touch {cell} with its halo, so the clip is taken as {cell}")
    return cell, count / sum(votes.values())


def read_lef(path):
    widths, vias, name, kind = {}, {}, None, None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if line.startswith(("LAYER ", "VIA ")) and name is None:
            name, kind = words[1], words[0]
        elif words[:2] == ["END", name]:
            name = None
        elif kind == "LAYER" and name and words[:1] == ["WIDTH"] and words[2:3] == [";"] and name not in widths:
            widths[name] = float(words[1])
        elif kind == "VIA" and name and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            vias[name] = vias.get(name, db.DBox()) + db.DBox(x1, y1, x2, y2)
    if not widths or not vias:
        fail(f"{path} has no layer widths or no vias")
    return widths, vias


def read_def(path, wanted):
    """Return the die, the units, the DEF's own vias and rules, and the text of each wanted net."""
    units, die, vias, rules, nets = None, None, {}, {}, {}
    section, rule, current = None, None, None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "NONDEFAULTRULES", "NETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = db.DBox(*(int(word) for word in words if word.lstrip("-").isdigit()))
            elif section == "VIAS" and words[0] == "-":
                boxes = re.findall(r"\+ RECT \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                vias[words[1]] = sum((db.DBox(*map(int, box)) for box in boxes), db.DBox()) if boxes else None
            elif section == "NONDEFAULTRULES" and words[0] == "-":
                rule = rules.setdefault(words[1], {})
            elif section == "NONDEFAULTRULES" and words[:2] == ["+", "LAYER"]:
                rule[words[2]] = int(words[4])
            elif section == "NETS":
                if current is None and words[0] != "-":
                    fail(f"{path}: cannot read '{line.strip()}' between nets")
                if current is None:
                    current = words[1]
                    if current in wanted:
                        nets[current] = []
                if current in nets:
                    nets[current] += words
                if words[-1] == ";":
                    current = None
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    return die, units, vias, rules, nets


def net_shapes(path, name, words, units, lef, def_vias, rules):
    """Each routing shape of a net as a key, with its box in um."""
    widths, lef_vias = lef
    shapes, rule, at = {}, {}, 0

    def bad(text):
        fail(f"{path}: net {name}: {text} near '{' '.join(words[max(0, at - 4):at + 6])}'")

    # skip the connections
    at = 2
    while at < len(words) and words[at] == "(":
        at = words.index(")", at) + 1
    layer, points, via_done, taper = None, [], False, False
    while at < len(words):
        word = words[at]
        if word == ";":
            break
        if word == "+" and words[at + 1] in ("USE", "SOURCE", "WEIGHT"):
            at += 3
        elif word == "+" and words[at + 1] == "NONDEFAULTRULE":
            if words[at + 2] not in rules:
                bad("unknown rule")
            rule = rules[words[at + 2]]
            at += 3
        elif word in ("NEW", "+") and (word == "NEW" or words[at + 1] in ("ROUTED", "FIXED", "COVER")):
            at += 1 if word == "NEW" else 2
            layer, points, via_done, taper = words[at], [], False, False
            if layer not in widths:
                bad("unknown layer")
            at += 1
            if words[at] == "TAPER":
                taper = True
                at += 1
            elif words[at] in ("TAPERRULE", "STYLE"):
                bad("TAPERRULE and STYLE are not read")
        elif layer is None:
            bad("unexpected word")
        elif word == "MASK":
            at += 2
        elif word == "(":
            if via_done:
                bad("a point after a via is not read")
            close = words.index(")", at)
            values = words[at + 1:close]
            if len(values) not in (2, 3):
                bad("bad point")
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            width = round(widths[layer] * units) if taper else rule.get(layer, round(widths[layer] * units))
            extension = int(values[2]) if len(values) == 3 else width / 2
            points.append((x, y, extension))
            at = close + 1
            if len(points) > 1:
                (x1, y1, e1), (x2, y2, e2) = points[-2], points[-1]
                if x1 != x2 and y1 != y2:
                    bad("a diagonal wire is not read")
                box = db.DBox(x1, y1, x2, y2).enlarged(max(e1, e2) if y1 == y2 else width / 2,
                                                       max(e1, e2) if x1 == x2 else width / 2)
                key = ("wire", layer, width, tuple(sorted(((x1, y1, e1), (x2, y2, e2)))))
                shapes[key] = box * (1 / units)
        elif word == "RECT":
            if not points or words[at + 1] != "(" or words[at + 6] != ")":
                bad("bad RECT")
            x, y, _ = points[-1]
            box = db.DBox(*(int(value) for value in words[at + 2:at + 6])).moved(x, y)
            shapes[("rect", layer, box.left, box.bottom, box.right, box.top)] = box * (1 / units)
            at += 7
        else:
            if not points:
                bad("a via without a point")
            if word in def_vias:
                if def_vias[word] is None:
                    bad(f"the size of via {word} is not read")
                extent = def_vias[word] * (1 / units)
            elif word in lef_vias:
                extent = lef_vias[word]
            else:
                bad(f"unknown via {word}")
            x, y, _ = points[-1]
            shapes[("via", word, x, y)] = extent.moved(x / units, y / units)
            via_done = True
            at += 1
    else:
        bad("no closing ;")
    return shapes


def changed_windows(args, cols, rows, die):
    base_path, eco_path, names_path = args.changed
    try:
        names = list(dict.fromkeys(line.strip() for line in open(names_path) if line.strip()))
    except OSError as error:
        fail(f"cannot read {names_path}: {error}")
    if not names:
        fail(f"{names_path} names no net")
    print(f"drc_windows: reading {args.lef}")
    lef = read_lef(args.lef)
    read = {}
    for path in (base_path, eco_path):
        print(f"drc_windows: reading {path} for {len(names)} nets")
        read[path] = read_def(path, set(names))
    if read[base_path][0] != read[eco_path][0]:
        fail(f"the die areas of {base_path} and {eco_path} differ")
    outline, units = read[eco_path][0], read[eco_path][1]
    outline = outline * (1 / units)
    if die is None:
        die = outline
        cols, rows = grid_for(args.windows, die.width(), die.height())
        print(f"drc_windows: die {die.width():.2f} x {die.height():.2f} um, "
              f"grid {cols} x {rows} of {die.width() / cols:.2f} x {die.height() / rows:.2f} um")
    elif abs(die.width() - outline.width()) > 0.001 or abs(die.height() - outline.height()) > 0.001:
        fail(f"the clips' die {die} is not the DEF's {outline}")

    # compare each net's shapes
    boxes = []
    for name in names:
        found = []
        for path in (base_path, eco_path):
            _, units, vias, rules, nets = read[path]
            try:
                found.append(net_shapes(path, name, nets[name], units, lef, vias, rules) if name in nets else None)
            except (ValueError, IndexError):
                fail(f"{path}: net {name}: a routing statement cannot be read")
        base, eco = found
        if eco is None:
            fail(f"net {name} is not in {eco_path}")
        base = base or {}
        added = [eco[key] for key in eco.keys() - base.keys()]
        removed = [base[key] for key in base.keys() - eco.keys()]
        state = "new net, " if name not in read[base_path][4] else ""
        print(f"drc_windows: {name}: {state}{len(added)} shapes added, {len(removed)} removed, "
              f"{len(eco.keys() & base.keys())} kept")
        boxes += added + removed

    # place the boxes on the grid
    width, height = die.width() / cols, die.height() / rows
    windows = collections.Counter()
    for box in boxes:
        first_col, last_col = int((box.left - die.left) // width), math.ceil((box.right - die.left) / width) - 1
        first_row, last_row = int((box.bottom - die.bottom) // height), math.ceil((box.top - die.bottom) / height) - 1
        for col in range(max(0, first_col), min(cols - 1, max(first_col, last_col)) + 1):
            for row in range(max(0, first_row), min(rows - 1, max(first_row, last_row)) + 1):
                windows[(col, row)] += 1
    return windows, width, height, die


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", type=int, required=True, help="the die's window count from the drc note")
    parser.add_argument("--changed", nargs=3, metavar=("BASE_DEF", "ECO_DEF", "NETS_FILE"),
                        help="list the windows that hold the named nets' changed wiring")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/asap7/lef/asap7_tech_1x_201209.lef"),
                        help="technology LEF for wire widths and vias")
    parser.add_argument("folders", nargs="*")
    args = parser.parse_args()
    if not args.folders and not args.changed:
        parser.error("give at least one drc folder")

    seen = {}
    die = cols = rows = None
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
    if seen:
        print(f"drc_windows: {len(union)} distinct windows of {args.windows} over {len(seen)} draws")
    if not args.changed:
        return

    # list the windows with changed wiring
    windows, width, height, die = changed_windows(args, cols, rows, die)
    if not windows:
        fail("no changed shape found in the named nets")
    for col, row in sorted(windows):
        checked = [folder for folder, cells in seen.items() if (col, row) in cells]
        x, y = die.left + col * width, die.bottom + row * height
        print(f"drc_windows: window ({col}, {row}) x {x:.2f}..{x + width:.2f} y {y:.2f}..{y + height:.2f} um: "
              f"{windows[(col, row)]} changed shapes, checked by {', '.join(checked) or 'no draw'}")
    left = sorted(set(windows) - union)
    print(f"drc_windows: {len(windows)} windows hold changed wiring, {len(windows) - len(left)} checked, "
          f"{len(left)} left{': ' if left else ''}{' '.join(f'({col}, {row})' for col, row in left)}")


if __name__ == "__main__":
    main()
