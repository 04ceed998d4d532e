# Metal-only ECO picture: the changed cells and wiring over the base

import os
import sys

import klayout.db as db

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)
sys.path.insert(0, os.path.join(here, "..", "flow"))
import metal_hold  # noqa: E402
import picture  # noqa: E402

# IMAGE_NAME and IMAGE_PREFIX are the ECO's result and intermediate names,
# IMAGE_BASE names the base layout in the legend and IMAGE_TITLE the picture.
build = os.environ["IMAGE_DIR"]
result = os.environ["IMAGE_NAME"]
prefix = os.environ["IMAGE_PREFIX"]
base_name = os.environ["IMAGE_BASE"]
library = metal_hold.Library()
lines = open(os.path.join(build, result + ".def")).readlines()
marks = metal_hold.sections(lines)
geometry = metal_hold.Geometry(library, lines, marks)
plan = metal_hold.read_plan(os.path.join(build, result + ".plan.txt"))
used = [line.split()[0] for line in open(os.path.join(build, result + ".spares.txt")) if line.strip()]
used += [words[1] for words in plan["tap"]]

# Read the new wiring and the cut wiring
# New wiring is every statement of a new net or a branch in the routed
# scratch layout. Cut wiring is what the base nets had and lost.
routed_lines = open(os.path.join(build, prefix + "_routed_scratch.def")).readlines()
routed_marks = metal_hold.sections(routed_lines)
new_wiring = []
for name, block in metal_hold.net_blocks(routed_lines[routed_marks["NETS"] + 1:routed_marks["END NETS"]]):
    statements = metal_hold.split_net(name, block)[2]
    if name.startswith("eco_" + prefix + "_") or "__branch" in name:
        new_wiring.extend(statements)
cut_nets = {words[0] for words in plan["lose"]}
base_lines = open(os.environ["IMAGE_BASE_DEF"]).readlines()
base_marks = metal_hold.sections(base_lines)
kept = set()
for line in open(os.path.join(build, result + ".cut.txt")):
    kept.add(line.strip())
cut_wiring = []
for name, block in metal_hold.net_blocks(base_lines[base_marks["NETS"] + 1:base_marks["END NETS"]]):
    if name in cut_nets:
        for statement in metal_hold.split_net(name, block)[2]:
            text = set(metal_hold.wiring_lines(name, [statement])[1:-1])
            if not text <= kept:
                cut_wiring.append(statement)


def boxes(statement):
    layer = statement["layer"]
    half = library.widths[layer] // 2
    points = statement["points"]
    for first, second in zip(points, points[1:]):
        yield layer, (min(first[0], second[0]) - half, min(first[1], second[1]) - half,
                      max(first[0], second[0]) + half, max(first[1], second[1]) + half)
    if statement["via"]:
        x, y = points[-1][:2]
        yield "via", (x - 9, y - 9, x + 9, y + 9)


# Frame the change
shapes = [box for statement in new_wiring + cut_wiring for box in boxes(statement)]
area = db.Box(*shapes[0][1])
for layer, box in shapes:
    area += db.Box(*box)
area = area.enlarged(6000, 6000)
if area.width() < area.height():
    area = area.enlarged((area.height() - area.width()) // 2, 0)
window = db.DBox(area.left / 1000, area.bottom / 1000, area.right / 1000, area.top / 1000)

canvas = picture.Picture(result)
cells = canvas.layer("cells", 0xe4e4e4)
spares = canvas.layer("spares", 0xf0b0d8)
used_layer = canvas.layer("used", 0xd0007a)
cut_layer = canvas.layer("cut", 0x303030)
metal = {"M2": canvas.layer("M2", 0x3070ff), "M3": canvas.layer("M3", 0x20b040), "M4": canvas.layer("M4", 0xff8000),
         "via": canvas.layer("via", 0x000000)}
legend = canvas.layer("legend", 0x202020)

# Draw the cells, the spares and the wiring
for name, (master, x, y, orient) in geometry.components.items():
    if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master not in library.sizes:
        continue
    ox, oy, ex, ey = metal_hold.turn((0, 0) + library.sizes[master], orient)
    box = db.Box(x, y, x + ex - ox, y + ey - oy)
    if not box.overlaps(area):
        continue
    target = used_layer if name in used else spares if name.startswith("spare_") else cells
    target.insert(box.enlarged(-20, -20))
for statement in cut_wiring:
    for layer, box in boxes(statement):
        cut_layer.insert(db.Box(*box).enlarged(20, 20))
for statement in new_wiring:
    for layer, box in boxes(statement):
        metal[layer].insert(db.Box(*box))

# Add the legend below the frame
height = picture.text_height * window.width() / 240
y = window.bottom - 2.2 * height
x = window.left
picture.outline(legend, window, window.width() / 400)
for name, label in (("used", "changed cell"), ("spares", "spare left"), ("M2", "new M2"), ("M3", "new M3"),
                    ("M4", "new M4"), ("cut", "wiring cut from " + base_name)):
    layer = dict(metal, used=used_layer, spares=spares, cut=cut_layer)[name]
    layer.insert(db.DBox(x, y, x + 1.2 * height, y + height))
    x += 1.6 * height + canvas.text(legend, label, x + 1.6 * height, y, height) + 1.5 * height
canvas.text(legend, "%s, %.0f x %.0f um at (%.0f, %.0f um); other cells grey, fill and taps not drawn"
            % (os.environ["IMAGE_TITLE"], window.width(), window.height(), window.left, window.bottom),
            window.left, y - 2 * height, height * 0.8)
view = canvas.render()
picture.save(view, window, y - 2 * height, os.environ["IMAGE_FILE"])
