# Layout picture, one colour for each unit

import os
import sys
import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture
from picture import margin, text_height

units = [
    ("input", 0xf28e2b, "Input stage"),
    ("search", 0x6baed6, "Search slices and reduction"),
    ("lock", 0xd4b000, "Lock unit"),
    ("buffer", 0x4e9a3c, "Lane buffers, buffer control"),
    ("crossbar", 0xd62728, "Crossbar"),
    ("remap", 0x9b59b6, "Remap"),
    ("registers", 0x8c564b, "Registers, CDC, resets"),
    ("other", 0xb0b0b0, "Clock tree, repair buffers"),
]
marks = [("added", 0xe6007e, "Added by the ECO"), ("resized", 0x000000, "Resized by the ECO")]
sram_fill = 0xf0f0f0
ink = 0x202020

marker_size = 1.8

# Read the boxes
cells = {key: [] for key, colour, label in units + marks}
srams = []
eco = False
removed = 0
with open(os.environ["IMAGE_BOXES"]) as boxes:
    for line in boxes:
        fields = line.split()
        if fields[0] == "dbu":
            dbu = 1.0 / int(fields[1])
            continue
        if fields[0] == "eco":
            eco = True
            removed = int(fields[3])
            continue
        box = db.DBox(*(int(value) * dbu for value in fields[1:5]))
        if fields[0] == "die":
            die = box
        elif fields[0] == "sram":
            srams.append((box, fields[6]))
        else:
            cells[fields[0]].append(box)
            if fields[5] != "-":
                cells[fields[5]].append(box)
print("%d cells, %d SRAMs, %d added, %d resized" % (
    sum(len(cells[key]) for key, colour, label in units), len(srams),
    len(cells["added"]), len(cells["resized"])))

drawing = picture.Picture("picture")
layer = drawing.layer
text = drawing.text


def fade(colour):
    # Mix with white so that the marks stand out
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    faded = [round(255 - 0.3 * (255 - channel)) for channel in channels]
    return (faded[0] << 16) | (faded[1] << 8) | faded[2]


# Draw the cells, the SRAMs and the marks, bottom layer first
unit_shapes = {key: layer(key, fade(colour) if eco else colour) for key, colour, label in units}
for key, colour, label in units:
    for box in cells[key]:
        unit_shapes[key].insert(box)

sram_shapes = layer("sram", sram_fill)
sram_outline = layer("sram outline", ink)
sram_text = layer("sram text", ink)
for box, lane in srams:
    sram_shapes.insert(box)
    picture.outline(sram_outline, box, 0.4)
    for row, string in enumerate(("SRAM", lane)):
        text(sram_text, string, box.center().x, box.center().y + (0.4 - 1.6 * row) * text_height,
             centred=True)

mark_shapes = {}
for key, colour, label in marks:
    mark_shapes[key] = layer(key, colour)
    for box in cells[key]:
        half = max(marker_size, box.width(), box.height()) / 2
        mark_shapes[key].insert(db.DBox(box.center().x - half, box.center().y - half,
                                        box.center().x + half, box.center().y + half))

die_shapes = layer("die", ink)
picture.outline(die_shapes, die, 0.5)

# Lay out the legend below the die, three entries a row
legend_text = layer("legend", ink)
entries = [(key, label) for key, colour, label in units]
entries.append(("sram", "SRAM macro and its lane"))
if eco:
    entries += [(key, "%s (%d)" % (label, len(cells[key]))) for key, colour, label in marks]
swatch_width = 1.6 * text_height
label_widths = [drawing.text_width(label) for key, label in entries]
column_widths = [max(label_widths[column::3]) + swatch_width + 0.8 * text_height for column in range(3)]
gap = (die.width() - sum(column_widths)) / 2
row_height = 2.0 * text_height
top_of_legend = die.bottom - margin
for index, (key, label) in enumerate(entries):
    x = die.left + sum(column_widths[:index % 3]) + (index % 3) * gap
    y = top_of_legend - (index // 3 + 1) * row_height
    swatch = db.DBox(x, y, x + swatch_width, y + 1.2 * text_height)
    if key == "sram":
        sram_shapes.insert(swatch)
        picture.outline(sram_outline, swatch, 0.4)
    elif key in mark_shapes:
        mark_shapes[key].insert(swatch)
    else:
        unit_shapes[key].insert(swatch)
    text(legend_text, label, swatch.right + 0.8 * text_height, y + 0.1 * text_height)

# Note what is left out, with a scale bar
y = top_of_legend - (len(entries) // 3 + (1 if len(entries) % 3 else 0) + 1) * row_height
scale = 20.0
legend_text.insert(db.DBox(die.left, y + 0.4 * text_height, die.left + scale, y + 0.8 * text_height))
legend_text.insert(db.DBox(die.left, y, die.left + 0.4, y + 1.2 * text_height))
legend_text.insert(db.DBox(die.left + scale - 0.4, y, die.left + scale, y + 1.2 * text_height))
text(legend_text, "%g um. Fill and tap cells are not drawn." % scale,
     die.left + scale + 0.8 * text_height, y + 0.1 * text_height)
if eco:
    note = "ECO cells are drawn at least %g um wide." % marker_size
    if removed:
        note += " The %d cells that the ECO removed are not drawn." % removed
    y -= row_height
    text(legend_text, note, die.left, y + 0.1 * text_height)

# Render
picture.save(drawing.render(), die, y, os.environ["IMAGE_FILE"])
