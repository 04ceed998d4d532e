# Routing demand picture, one shade for each band of demand

import os
import sys
import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture
from picture import margin, text_height

bands = [
    (0, 0xffffcc), (20, 0xffeda0), (40, 0xfed976), (60, 0xfeb24c),
    (70, 0xfd8d3c), (80, 0xfc4e2a), (90, 0xe31a1c), (100, 0x800026),
]
blocked_colour = 0x909090
ink = 0x202020
sram_ink = 0x1f4e9a


# Read the gcells
gcells = [[] for band in bands]
blocked = []
srams = []
gcell = None
with open(os.environ["IMAGE_BOXES"]) as boxes:
    for line in boxes:
        fields = line.split()
        if fields[0] == "dbu":
            dbu = 1.0 / int(fields[1])
            continue
        if fields[0] == "layers":
            layers = fields[1:]
            continue
        box = db.DBox(*(int(value) * dbu for value in fields[1:5]))
        if fields[0] == "die":
            die = box
        elif fields[0] == "sram":
            srams.append(box)
        elif int(fields[0]) < 0:
            blocked.append(box)
        else:
            band = max(index for index, (floor, colour) in enumerate(bands) if int(fields[0]) >= floor)
            gcells[band].append(box)
            if gcell is None:
                gcell = box
print("%d gcells, %d with no usable track, %d SRAMs"
      % (sum(len(boxes) for boxes in gcells) + len(blocked), len(blocked), len(srams)))

drawing = picture.Picture("demand")
layer = drawing.layer
text = drawing.text
outline = picture.outline


# Draw the gcells, then the SRAM outlines and the die
band_shapes = []
for index, (floor, colour) in enumerate(bands):
    band_shapes.append(layer("band %d" % index, colour))
    for box in gcells[index]:
        band_shapes[index].insert(box)
blocked_shapes = layer("blocked", blocked_colour)
for box in blocked:
    blocked_shapes.insert(box)
sram_shapes = layer("sram", sram_ink)
for box in srams:
    outline(sram_shapes, box, 0.5)
die_shapes = layer("die", ink)
outline(die_shapes, die, 0.5)

# Lay out the legend below the die, five entries a row
legend_text = layer("legend", ink)
entries = []
for index, (floor, colour) in enumerate(bands):
    if index == 0:
        label = "below %d%%" % bands[1][0]
    elif index == len(bands) - 1:
        label = "%d%% or more" % floor
    else:
        label = "%d to %d%%" % (floor, bands[index + 1][0])
    entries.append((band_shapes[index], label))
if blocked:
    entries.append((blocked_shapes, "no usable track"))
entries.append((None, "SRAM"))
swatch_width = 1.6 * text_height
label_widths = [drawing.text_width(label) for shapes, label in entries]
column_widths = [max(label_widths[column::5]) + swatch_width + 0.8 * text_height for column in range(5)]
gap = (die.width() - sum(column_widths)) / 4
row_height = 2.0 * text_height
top_of_legend = die.bottom - margin
for index, (shapes, label) in enumerate(entries):
    x = die.left + sum(column_widths[:index % 5]) + (index % 5) * gap
    y = top_of_legend - (index // 5 + 1) * row_height
    swatch = db.DBox(x, y, x + swatch_width, y + 1.2 * text_height)
    if shapes is None:
        outline(sram_shapes, swatch, 0.5)
    else:
        shapes.insert(swatch)
        outline(legend_text, swatch, 0.15)
    text(legend_text, label, swatch.right + 0.8 * text_height, y + 0.1 * text_height)

# Say what the shades measure
lines = [
    "Wires over usable tracks in each %.2f um gcell of the global route, %s to %s,"
    % (gcell.width(), layers[0], layers[-1]),
    "in the busier direction. Usable tracks are those left after blockages and the",
    "layer derating, so at 100% the router has no free track in the gcell.",
]
y -= 0.6 * text_height
for line in lines:
    y -= 1.8 * text_height
    text(legend_text, line, die.left, y)

# Render
picture.save(drawing.render(), die, y, os.environ["IMAGE_FILE"])
