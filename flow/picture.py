# Drawing steps shared by the layout pictures

import klayout.db as db
import klayout.lay as lay

width_px = 900
margin = 4.0
text_height = 3.0


def text_region(string, dbu, height=text_height):
    # The default font's capitals are 0.7 of its design height tall
    return db.TextGenerator.default_generator().text(string, dbu, height / 0.7)


def text(shapes, string, x, y, dbu, height=text_height, centred=False):
    region = text_region(string, dbu, height)
    width = region.bbox().width() * dbu
    if centred:
        x -= width / 2
    shapes.insert(region.moved(db.Point(round(x / dbu), round(y / dbu))))
    return width


def outline(shapes, box, width):
    shapes.insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2,
                            db.DPoint(box.right, box.bottom), box.p1], width))


def blank_view():
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    return view


def save(view, die, bottom, file_name):
    # Keep the die and everything drawn below it down to bottom
    area = db.DBox(die.left - margin, bottom - margin, die.right + margin, die.top + margin)
    height_px = round(width_px * area.height() / area.width())
    view.save_image_with_options(file_name, width_px, height_px, 0, 2, 0, area, False)
    print("wrote %s, %d x %d pixels" % (file_name, width_px, height_px))


class Picture:
    """A layout in memory, one named layer for each colour"""

    def __init__(self, name):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell(name)
        self.colours = {}

    def layer(self, name, colour):
        self.colours[name] = colour
        return self.top.shapes(self.layout.layer(len(self.colours), 0, name))

    def text(self, shapes, string, x, y, height=text_height, centred=False):
        return text(shapes, string, x, y, self.layout.dbu, height, centred)

    def text_width(self, string):
        return text_region(string, self.layout.dbu).bbox().width() * self.layout.dbu

    def render(self):
        # Fill each layer solid in its colour
        view = blank_view()
        view.show_layout(self.layout, False)
        view.max_hier()
        iterator = view.begin_layers()
        while not iterator.at_end():
            properties = iterator.current()
            colour = self.colours[properties.source_name]
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
            properties.width = 0
            view.set_layer_properties(iterator, properties)
            iterator.next()
        return view
