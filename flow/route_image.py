# Routed layout picture from the GDS

import os
import sys
import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture
from picture import margin, text_height

# Show M3 to M7 solid and hide the rest, because the M2 rails of every
# row would cover the picture
signal_layers = [(30, "M3", 0x20b040), (40, "M4", 0xff4040), (50, "M5", 0xe0a000),
                 (60, "M6", 0xa040c0), (70, "M7", 0x00a0a0)]
ink = 0x202020

view = picture.blank_view()
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["IMAGE_GDS"], False)
view.load_layer_props(os.environ["IMAGE_LAYERS"])
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell
die = top.dbbox()
print("die %.2f x %.2f um" % (die.width(), die.height()))


def text(shapes, string, x, y):
    return picture.text(shapes, string, x, y, layout.dbu)


# Outline the die and add the legend below, on layers of their own
# The picture is drawn from this copy in memory, and the GDS is not written.
legend_layer = layout.layer(1000, 0)
legend = top.shapes(legend_layer)
swatch_layers = {}
x = die.left
y = die.bottom - margin - 1.6 * text_height
picture.outline(legend, die, 0.5)
for number, name, colour in signal_layers:
    swatch_layers[number] = layout.layer(1000 + number, 0)
    top.shapes(swatch_layers[number]).insert(db.DBox(x, y, x + 1.6 * text_height, y + 1.2 * text_height))
    x += 2.4 * text_height + text(legend, name, x + 2.4 * text_height, y + 0.1 * text_height)
    x += 2.0 * text_height
text(legend, "M1, M2 and vias are not drawn.", x, y + 0.1 * text_height)
for layer in (legend_layer, *swatch_layers.values()):
    properties = lay.LayerProperties()
    properties.source = "%d/0@1" % layout.get_info(layer).layer
    view.insert_layer(view.end_layers(), properties)

colours = {number: colour for number, name, colour in signal_layers}
colours.update({1000 + number: colour for number, name, colour in signal_layers})
colours[1000] = ink
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    if properties.source_layer in colours and properties.source_datatype == 0:
        properties.visible = True
        properties.fill_color = colours[properties.source_layer]
        properties.frame_color = colours[properties.source_layer]
        properties.dither_pattern = 0
        properties.transparent = False
        properties.width = 0
    else:
        properties.visible = False
    view.set_layer_properties(iterator, properties)
    iterator.next()
picture.save(view, die, y, os.environ["IMAGE_FILE"])
