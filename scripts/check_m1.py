#!/usr/bin/env python3
# M1 mask comparison

import collections
import os
import sys
import time

LEF_FILES = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram7_128x64.lef"]

# x' = a x + b y, y' = c x + d y
ORIENTS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
           "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}

# DEF sections read for their contents, and those passed over
READ_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "SPECIALNETS", "NETS", "FILLS"}
SKIP_SECTIONS = {"PINS", "BLOCKAGES", "REGIONS", "GROUPS", "SCANCHAINS", "STYLES", "SLOTS",
                 "PINPROPERTIES", "COMPONENTMASKSHIFT", "PROPERTYDEFINITIONS"}
HEADER = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
          "UNITS", "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
BIN = 2000


class Unreadable(Exception):
    pass


def turn(rect, orient):
    a, b, c, d = ORIENTS[orient]
    x1, y1, x2, y2 = rect
    xs = (a * x1 + b * y1, a * x2 + b * y2)
    ys = (c * x1 + d * y1, c * x2 + d * y2)
    return (min(xs), min(ys), max(xs), max(ys))


def shift(rect, dx, dy):
    return (rect[0] + dx, rect[1] + dy, rect[2] + dx, rect[3] + dy)


def half(value):
    return value // 2 if value % 2 == 0 else value / 2


def show(box):
    return "( %s %s ) ( %s %s )" % box


# Check that a box lies wholly inside the union of some rectangles
def covered(box, rects):
    x1, y1, x2, y2 = box
    parts = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2))
             for a, b, c, d in rects if a < x2 and c > x1 and b < y2 and d > y1]
    xs = sorted({x1, x2} | {p[0] for p in parts} | {p[2] for p in parts})
    ys = sorted({y1, y2} | {p[1] for p in parts} | {p[3] for p in parts})
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            x, y = (xa + xb) / 2, (ya + yb) / 2
            if not any(p[0] <= x <= p[2] and p[1] <= y <= p[3] for p in parts):
                return False
    return True


# Technology and cell views
class Library:
    def __init__(self):
        self.layer_types = {}
        self.widths = {}
        self.vias = {}
        self.masters = {}

    def read(self, path, units):
        words = []
        with open(path) as file:
            for line in file:
                words += line.split("#", 1)[0].replace(";", " ; ").split()
        number = lambda text: round(float(text) * units)
        i = 0
        while i < len(words):
            key = words[i]
            if key in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                name = words[i + 1]
                end = i + 2
                while not (words[end] == "END" and words[end + 1] == name):
                    end += 1
                body = words[i + 2:end]
                if key == "LAYER":
                    self.read_layer(name, body, number)
                elif key == "VIA":
                    self.read_via(name, body, number)
                elif key == "MACRO":
                    self.read_macro(name, body, number)
                i = end + 2
            elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "ARRAY", "BEGINEXT"):
                i += 1
                while words[i] != "END":
                    i += 1
                i += 2
            elif key == "END":
                i += 2
            else:
                i = words.index(";", i) + 1

    def read_layer(self, name, body, number):
        for statement in " ".join(body).split(" ; "):
            words = statement.split()
            if words[:1] == ["TYPE"]:
                self.layer_types[name] = words[1]
            elif words[:1] == ["WIDTH"] and name not in self.widths:
                self.widths[name] = number(words[1])

    def read_via(self, name, body, number):
        shapes = collections.defaultdict(list)
        layer = None
        for statement in " ".join(body).split(";"):
            words = statement.split()
            if words and words[0].upper() in ("DEFAULT", "GENERATED"):
                words = words[1:]
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[3:] if words[1] == "MASK" else words[1:]
                shapes[layer].append(tuple(number(v) for v in values[:4]))
            elif words[0] in ("POLYGON", "VIARULE"):
                shapes[layer].append(None)
        self.vias[name] = dict(shapes)

    def read_macro(self, name, body, number):
        pins = collections.defaultdict(list)
        size = origin = (0, 0)
        pin = layer = None
        j = 0
        while j < len(body):
            word = body[j]
            if word == "PIN":
                pin, layer = body[j + 1], None
                j += 2
            elif word == "OBS":
                pin = layer = None
                j += 1
            elif word == "PORT":
                layer = None
                j += 1
            elif word == "END":
                if pin is not None and body[j + 1] == pin:
                    pin = None
                    j += 2
                else:
                    j += 1
            else:
                end = body.index(";", j)
                if word == "SIZE":
                    size = (number(body[j + 1]), number(body[j + 3]))
                elif word == "ORIGIN":
                    origin = (number(body[j + 1]), number(body[j + 2]))
                elif word == "LAYER":
                    layer = body[j + 1]
                elif pin is not None and layer == "M1" and word == "RECT":
                    values = body[j + 3:end] if body[j + 1] == "MASK" else body[j + 1:end]
                    pins[pin].append(tuple(number(v) for v in values))
                elif pin is not None and layer == "M1" and word in ("POLYGON", "PATH", "VIA"):
                    raise Unreadable(f"macro {name} pin {pin} has an M1 {word}, which is not read")
                j = end + 1
        pins = {pin: [shift(r, *origin) for r in rects] for pin, rects in pins.items()}
        self.masters[name] = (size, pins)

    def routing(self, shapes):
        return [layer for layer in shapes if self.layer_types.get(layer) == "ROUTING"]


# Statements of a DEF file
def statements(path):
    pending = []
    with open(path) as file:
        for line in file:
            if "#" in line:
                line = line.split("#", 1)[0]
            words = line.replace(";", " ; ").split() if ";" in line else line.split()
            if not pending and (words == ["PROPERTYDEFINITIONS"] or len(words) == 2 and words[0] == "END"):
                yield words
                continue
            while ";" in words:
                end = words.index(";")
                pending += words[:end]
                yield pending
                pending = []
                words = words[end + 1:]
            pending += words
    if pending:
        raise Unreadable(f"the file ends inside a statement ({' '.join(pending[:6])} ...)")


# M1 shapes, placements and vias of one DEF
class Layout:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.vias = dict(library.vias)
        self.units = None
        self.rules = {}
        self.components = {}
        self.shapes = {}
        self.count = 0
        self.landings = 0
        self.index = None
        self.read()

    def read(self):
        section = None
        expected = found = 0
        for words in statements(self.path):
            if words[0] == "END":
                if words[1] == "DESIGN":
                    return
                if words[1] != section:
                    raise Unreadable(f"END {words[1]} inside {section}")
                if expected is not None and found != expected:
                    raise Unreadable(f"{section} holds {found} items, its header {expected}")
                section = None
            elif section == "PROPERTYDEFINITIONS":
                continue
            elif section is not None:
                if words[0] != "-":
                    raise Unreadable(f"{section}: unparsed statement {' '.join(words[:6])}")
                found += 1
                if section in READ_SECTIONS:
                    getattr(self, "read_" + section.lower())(words)
            elif words[0] in READ_SECTIONS or words[0] in SKIP_SECTIONS:
                section, found = words[0], 0
                expected = int(words[1]) if len(words) > 1 else None
            elif words[0] == "UNITS":
                self.units = int(words[3])
            elif words[0] not in HEADER:
                raise Unreadable(f"unparsed statement {' '.join(words[:6])}")
        raise Unreadable("no END DESIGN, so the file is cut short")

    def add(self, box, net, what, landing=False):
        self.count += 1
        self.landings += landing
        self.shapes.setdefault(box, (net, what, landing))

    def options(self, words):
        groups = []
        for word in words[2:]:
            if word == "+":
                groups.append([])
            elif groups:
                groups[-1].append(word)
        return groups

    def read_vias(self, words):
        name = words[1]
        shapes = collections.defaultdict(list)
        params = {}
        for group in self.options(words):
            if group[0] == "RECT":
                points = [w for w in group[2:] if w not in "()"]
                if group[2] == "+":
                    points = points[3:]
                shapes[group[1]].append(tuple(int(v) for v in points[:4]))
            elif group[0] == "POLYGON":
                shapes[group[1]].append(None)
            else:
                params[group[0]] = group[1:]
        if "VIARULE" in params:
            cut_x, cut_y = map(int, params["CUTSIZE"])
            space_x, space_y = map(int, params["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = map(int, params["ENCLOSURE"])
            rows, cols = map(int, params.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = map(int, params.get("ORIGIN", ["0", "0"]))
            offsets = list(map(int, params.get("OFFSET", ["0"] * 4)))
            width = cols * cut_x + (cols - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            bottom, cut, top = params["LAYERS"]
            for layer, ex, ey, dx, dy in ((bottom, bottom_x, bottom_y, *offsets[:2]),
                                          (top, top_x, top_y, *offsets[2:])):
                box = (-half(width) - ex, -half(height) - ey, half(width) + ex, half(height) + ey)
                shapes[layer].append(shift(box, origin_x + dx, origin_y + dy))
            shapes[cut].append(shift((-half(width), -half(height), half(width), half(height)),
                                     origin_x, origin_y))
        self.vias[name] = dict(shapes)

    def read_nondefaultrules(self, words):
        widths = {}
        for group in self.options(words):
            if group[0] == "LAYER" and "WIDTH" in group:
                widths[group[1]] = int(group[group.index("WIDTH") + 1])
        self.rules[words[1]] = widths

    def read_components(self, words):
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                self.components[words[1]] = (words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
                return

    def read_fills(self, words):
        if words[1] == "VIA":
            for at in (k for k, word in enumerate(words) if word == "("):
                self.place_via(words[2], "N", int(words[at + 1]), int(words[at + 2]), "FILLS")
            return
        if words[2] != "M1":
            return
        if "POLYGON" in words:
            raise Unreadable("an M1 fill polygon is not read")
        for at in (k for k, word in enumerate(words) if word == "RECT"):
            values = [int(words[at + k]) for k in (2, 3, 6, 7)]
            self.add(tuple(values), "FILLS", "M1 fill")

    def read_specialnets(self, words):
        self.read_net(words, special=True)

    def read_nets(self, words):
        self.read_net(words, special=False)

    def read_net(self, words, special):
        net = words[1]
        rule = None
        if "NONDEFAULTRULE" in words:
            rule = self.rules.get(words[words.index("NONDEFAULTRULE") + 1])
            if rule is None:
                raise Unreadable(f"net {net} names an unknown rule")
        i = 2
        while i < len(words) and words[i] == "(":
            i = words.index(")", i) + 1
        while i < len(words):
            if words[i] != "+":
                raise Unreadable(f"net {net}: unparsed {' '.join(words[i:i + 6])}")
            key = words[i + 1]
            i += 2
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                if key == "SHIELD":
                    i += 1
                i = self.read_wiring(words, i, net, rule, special)
            elif key in ("SUBNET", "VPIN"):
                raise Unreadable(f"net {net}: {key} is not read")
            elif special and key == "RECT":
                layer = words[i]
                i += 4 if words[i + 1] == "+" else 1
                if layer == "M1":
                    values = [int(words[i + k]) for k in (1, 2, 5, 6)]
                    self.add(tuple(values), net, "M1 rectangle")
                i += 8
            elif special and key == "POLYGON" and words[i] == "M1":
                raise Unreadable(f"net {net}: an M1 polygon is not read")
            elif special and key == "VIA":
                name = words[i]
                orient = words[i + 1] if words[i + 1] in ORIENTS else "N"
                i += 1
                while i < len(words) and words[i] != "+":
                    if words[i] == "(":
                        self.place_via(name, orient, int(words[i + 1]), int(words[i + 2]), net)
                        i += 3
                    i += 1
            else:
                while i < len(words) and words[i] != "+":
                    i += 1

    def place_via(self, name, orient, x, y, net):
        via = self.vias.get(name)
        if via is None:
            raise Unreadable(f"net {net}: unknown via {name}")
        if "M1" in via:
            if None in via["M1"]:
                raise Unreadable(f"via {name} has an M1 polygon, which is not read")
            for rect in via["M1"]:
                self.add(shift(turn(rect, orient), x, y), net, f"M1 of via {name}", landing="V1" in via)
        return via

    def read_wiring(self, words, i, net, rule, special):
        layer = words[i]
        i += 1
        while True:
            width = None
            if special:
                width = int(words[i])
                i += 1
                while words[i] == "+" and words[i + 1] in ("SHAPE", "STYLE", "MASK"):
                    if words[i + 1] == "STYLE" and layer == "M1":
                        raise Unreadable(f"net {net}: an M1 wire of a STYLE is not read")
                    i += 3
            while words[i] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                if words[i] == "STYLE" and layer == "M1":
                    raise Unreadable(f"net {net}: an M1 wire of a STYLE is not read")
                if words[i] == "TAPER":
                    rule = None
                    i += 1
                else:
                    if words[i] == "TAPERRULE":
                        rule = self.rules.get(words[i + 1])
                    i += 2
            if width is None:
                width = (rule or {}).get(layer, self.library.widths.get(layer))

            # Take the points of one path
            # A regular wire runs half its width past a point that gives no
            # extension, and a special wire stops at it.
            point = None
            while i < len(words):
                word = words[i]
                if word == "(":
                    x = point[0] if words[i + 1] == "*" else int(words[i + 1])
                    y = point[1] if words[i + 2] == "*" else int(words[i + 2])
                    extension = None
                    i += 3
                    if words[i] != ")":
                        extension = int(words[i])
                        i += 1
                    i += 1
                    if extension is None:
                        extension = 0 if special else half(width or 0)
                    here = (x, y, extension)
                    if point is not None and layer == "M1":
                        self.add_wire(point, here, width, net)
                    point = here
                elif word == "MASK":
                    i += 2
                elif word == "RECT":
                    if layer == "M1":
                        dx1, dy1, dx2, dy2 = (int(w) for w in words[i + 2:i + 6])
                        self.add((point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2),
                                 net, "M1 rectangle")
                    i += 7
                elif word == "VIRTUAL":
                    point = (int(words[i + 2]), int(words[i + 3]), 0)
                    i += 5
                elif word == "NEW":
                    layer = words[i + 1]
                    i += 2
                    break
                elif word == "+":
                    return i
                else:
                    orient = "N"
                    i += 1
                    if i < len(words) and words[i] in ORIENTS:
                        orient = words[i]
                        i += 1
                    spots = [(point[0], point[1])]
                    if i < len(words) and words[i] == "DO":
                        columns, rows, step_x, step_y = (int(words[i + k]) for k in (1, 3, 5, 6))
                        spots = [(point[0] + c * step_x, point[1] + r * step_y)
                                 for c in range(columns) for r in range(rows)]
                        i += 7
                    for x, y in spots:
                        via = self.place_via(word, orient, x, y, net)
                    layers = self.library.routing(via)
                    if layer in layers and len(layers) == 2:
                        layer = layers[1 - layers.index(layer)]
                    elif not special:
                        raise Unreadable(f"net {net}: via {word} does not touch {layer}")
            else:
                return i

    def add_wire(self, start, end, width, net):
        if width is None:
            raise Unreadable(f"net {net}: no width for an M1 wire")
        (x1, y1, e1), (x2, y2, e2) = sorted([start, end])
        if y1 == y2 and x1 != x2:
            box = (x1 - e1, y1 - half(width), x2 + e2, y1 + half(width))
        elif x1 == x2 and y1 != y2:
            box = (x1 - half(width), y1 - e1, x1 + half(width), y2 + e2)
        else:
            raise Unreadable(f"net {net}: an M1 wire from {start[:2]} to {end[:2]} is not read")
        self.add(box, net, "M1 wire")

    # Find the instance pin whose M1 shapes hold a box
    def pin_under(self, box):
        if self.index is None:
            self.index = collections.defaultdict(list)
            for name, (master, x, y, orient) in self.components.items():
                if master not in self.library.masters:
                    raise Unreadable(f"component {name}: master {master} is in no LEF")
                (width, height), pins = self.library.masters[master]
                if pins:
                    x1, y1, x2, y2 = turn((0, 0, width, height), orient)
                    for bx in range((x - 100) // BIN, (x + x2 - x1 + 100) // BIN + 1):
                        for by in range((y - 100) // BIN, (y + y2 - y1 + 100) // BIN + 1):
                            self.index[bx, by].append(name)
        names = set()
        for bx in range(int(box[0]) // BIN, int(box[2]) // BIN + 1):
            for by in range(int(box[1]) // BIN, int(box[3]) // BIN + 1):
                names.update(self.index.get((bx, by), ()))
        for name in sorted(names):
            master, x, y, orient = self.components[name]
            (width, height), pins = self.library.masters[master]
            ox, oy, ex, ey = turn((0, 0, width, height), orient)
            if box[2] < x - 100 or box[0] > x + ex - ox + 100 or box[3] < y - 100 or box[1] > y + ey - oy + 100:
                continue
            for pin, rects in pins.items():
                if covered(box, [shift(turn(r, orient), x - ox, y - oy) for r in rects]):
                    return f"{name}/{pin}"
        return None


def unreadable(error):
    kind = "unreadable" if isinstance(error, Unreadable) else type(error).__name__
    print(f"CHECK inputs: {kind}: {error} (two readable DEFs) MISS")
    print("check_m1: FAIL, the inputs could not be read")
    return 1


def main():
    paths = sys.argv[1:3] if len(sys.argv) == 3 else [os.environ.get("M1_BASE", ""), os.environ.get("M1_ECO", "")]
    started = time.time()
    layouts = []

    # Read the views and both layouts
    try:
        for side, path in zip(("base", "eco"), paths):
            if not path or not os.path.isfile(path):
                raise Unreadable(f"the {side} DEF '{path}' does not exist (set M1_BASE and M1_ECO)")
        if "FLOW_HOME" not in os.environ:
            raise Unreadable("FLOW_HOME is not set, so the LEFs cannot be found")
        library = Library()
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        for name in LEF_FILES:
            library.read(os.path.join(lef_dir, name), 1000)
        if "V1" not in library.layer_types or "M1" not in library.widths:
            raise Unreadable("the technology LEF holds no M1 or V1")
        for side, path in zip(("base", "eco"), paths):
            print(f"check_m1: reading {side} {path}", flush=True)
            layout = Layout(path, library)
            if layout.units != 1000:
                raise Unreadable(f"{path} has {layout.units} units a micron, the LEFs are read at 1000")
            if not layout.shapes:
                raise Unreadable(f"{path} holds no M1 shape")
            print(f"check_m1: {side}: {layout.count} M1 shapes ({len(layout.shapes)} distinct, "
                  f"{layout.landings} V1 landings), {len(layout.components)} components", flush=True)
            layouts.append(layout)
    except Exception as error:
        return unreadable(error)

    # Compare the shapes
    base, eco = layouts
    equal = base.shapes.keys() & eco.shapes.keys()
    print(f"check_m1: {len(base.shapes.keys() | eco.shapes.keys())} distinct M1 shapes compared, "
          f"{len(equal)} equal", flush=True)
    allowed = []
    breaks = []
    try:
        for side, layout, other in (("base", base, eco), ("eco", eco, base)):
            for box in sorted(layout.shapes.keys() - other.shapes.keys()):
                net, what, landing = layout.shapes[box]
                pin = layout.pin_under(box) if landing else None
                entry = f"only in {side}: {what}, net {net}, box {show(box)}"
                if pin:
                    allowed.append(f"{entry}, inside {pin}")
                elif landing:
                    breaks.append(f"{entry}, not wholly inside a pin")
                else:
                    breaks.append(entry)
    except Exception as error:
        return unreadable(error)

    # Report and conclude
    for entry in allowed:
        print(f"check_m1: allowed V1 landing, {entry}")
    for entry in breaks[:100]:
        print(f"check_m1: break, {entry}")
    if len(breaks) > 100:
        print(f"check_m1: and {len(breaks) - 100} more breaks")

    seconds = time.time() - started
    figure = f"equal {len(equal)}, allowed landings {len(allowed)}, breaks {len(breaks)}"
    rule = "every M1 shape in both, V1 landings inside a pin aside"
    if breaks:
        print(f"CHECK m1_mask: {figure} ({rule}) MISS")
        print(f"check_m1: FAIL, the M1 mask differs ({seconds:.0f} s)")
        return 1
    print(f"CHECK m1_mask: {figure} ({rule}) PASS")
    print(f"check_m1: PASS, the M1 mask is unchanged ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
