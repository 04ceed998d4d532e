#!/usr/bin/env python3
"""Metal-only ECO: wiring hold, cut and merge"""

import argparse
import collections
import os
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
# Height of the M1 landing of VIA12, which a horizontal pin bar (18 nm)
# cannot hold
LANDING_HEIGHT = 22
LEF_FILES = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_128x64.lef"]
# Orientation as (a, b, c, d): x' = a x + b y, y' = c x + d y
ORIENTS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1),
           "W": (0, -1, 1, 0), "E": (0, 1, -1, 0), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0)}


def fail(message):
    sys.exit(f"metal_hold: {message}")


class Library:
    """Routing widths, via layers and pin shapes from the LEFs, in DEF units."""

    def __init__(self):
        self.widths = {}
        self.via_layers = {}
        self.pins = {}
        self.sizes = {}
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        for name in LEF_FILES:
            self.read(os.path.join(lef_dir, name))

    def read(self, path):
        words = []
        with open(path) as lef:
            for line in lef:
                words += line.split("#", 1)[0].replace(";", " ; ").split()
        number = lambda text: round(float(text) * 1000)
        kind = name = pin = layer = None
        routing = False
        closed = -1
        for i, word in enumerate(words):
            if i == closed:
                continue
            if word in ("PROPERTYDEFINITIONS", "UNITS") and kind is None:
                kind, name = word, word
            elif word in ("LAYER", "VIA", "MACRO") and kind is None and i + 1 < len(words):
                kind, name = word, words[i + 1]
                routing = False
                if word == "MACRO":
                    self.pins[name] = collections.defaultdict(list)
                elif word == "VIA":
                    self.via_layers[name] = []
            elif kind and word == "END" and i + 1 < len(words) and words[i + 1] == name:
                kind = name = pin = None
                closed = i + 1
            elif kind == "LAYER":
                if word == "TYPE":
                    routing = words[i + 1] == "ROUTING"
                elif word == "WIDTH" and routing and name not in self.widths:
                    self.widths[name] = number(words[i + 1])
            elif kind == "VIA" and word == "LAYER" and re.fullmatch(r"M\d", words[i + 1]):
                self.via_layers[name].append(words[i + 1])
            elif kind == "MACRO":
                if word == "SIZE":
                    self.sizes[name] = (number(words[i + 1]), number(words[i + 3]))
                elif word == "PIN":
                    pin = words[i + 1]
                elif word == "OBS":
                    pin = None
                elif word == "LAYER" and pin:
                    layer = words[i + 1]
                elif word == "RECT" and pin and re.fullmatch(r"M\d", layer or ""):
                    self.pins[name][pin].append((layer, tuple(number(v) for v in words[i + 1:i + 5])))


def turn(rect, orient):
    a, b, c, d = ORIENTS[orient]
    x1, y1, x2, y2 = rect
    xs = (a * x1 + b * y1, a * x2 + b * y2)
    ys = (c * x1 + d * y1, c * x2 + d * y2)
    return (min(xs), min(ys), max(xs), max(ys))


def sections(lines):
    marks = {}
    for index, line in enumerate(lines):
        for key in ("SPECIALNETS", "END SPECIALNETS", "NETS", "END NETS", "COMPONENTS", "END COMPONENTS"):
            if line.startswith(key + " ") or line.rstrip() == key:
                marks.setdefault(key, index)
    for key in ("SPECIALNETS", "END SPECIALNETS", "NETS", "END NETS", "COMPONENTS", "END COMPONENTS"):
        if key not in marks:
            fail(f"no {key} section in the DEF")
    return marks


def net_blocks(lines):
    """Split the body of a NETS section into [name, lines] blocks."""
    blocks = []
    for line in lines:
        if line.startswith("    - "):
            blocks.append([line.split()[1], [line]])
        elif blocks:
            blocks[-1][1].append(line)
        else:
            fail(f"unparsed line in NETS: {line.rstrip()}")
    for name, block in blocks:
        if not block[-1].rstrip().endswith(";"):
            fail(f"net {name} does not end with a semicolon")
    return blocks


def split_net(name, block):
    """Return the header text, the pins and the wiring statements of a net."""
    start = next((i for i, line in enumerate(block) if line.lstrip().startswith("+ ROUTED")), len(block))
    header = re.sub(r"\s*;\s*$", "", " ".join(line.strip() for line in block[:start]))
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header.split("+")[0])
    statements = []
    text = re.sub(r"\s*;\s*$", "", " ".join(line.strip() for line in block[start:]))
    for statement in re.split(r"\s*(?:\+ ROUTED|NEW)\s+", " " + text)[1:]:
        layer, rest = statement.split(None, 1)
        taper = rest.startswith("TAPER ")
        if taper:
            rest = rest[len("TAPER "):]
        points = []
        x = y = None
        position = 0
        for found in POINT.finditer(rest):
            x = x if found.group(1) == "*" else int(found.group(1))
            y = y if found.group(2) == "*" else int(found.group(2))
            points.append((x, y, None if found.group(3) is None else int(found.group(3))))
            position = found.end()
        tail = rest[position:].split()
        item = {"layer": layer, "points": points, "taper": taper, "via": None, "rect": None}
        if tail and tail[0] == "RECT":
            numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(tail[1:]))]
            if len(numbers) != 4:
                fail(f"unparsed RECT in net {name}: {statement}")
            item["rect"] = numbers
        elif len(tail) == 1:
            item["via"] = tail[0]
        elif tail or not points:
            fail(f"unparsed statement in net {name}: {statement}")
        statements.append(item)
    return header, pins, statements


# Special wiring with the same shapes
def special_lines(header, statements, widths, rule_widths):
    wires = []
    rectangles = []
    for item in statements:
        layer, points = item["layer"], item["points"]
        width = widths[layer] if item["taper"] or rule_widths is None else rule_widths.get(layer, widths[layer])
        for first, second in zip(points, points[1:]):
            ext1 = width // 2 if first[2] is None else first[2]
            ext2 = width // 2 if second[2] is None else second[2]
            if abs(second[0] - first[0]) + abs(second[1] - first[1]) + ext1 + ext2 == 0:
                continue
            wires.append(f"{layer} {width} + SHAPE COREWIRE ( {first[0]} {first[1]} {ext1} ) ( {second[0]} {second[1]} {ext2} )")
        if item["via"]:
            wires.append(f"{layer} 0 ( {points[-1][0]} {points[-1][1]} ) {item['via']}")
        if item["rect"]:
            x0, y0 = points[-1][0], points[-1][1]
            left, bottom, right, top = x0 + item["rect"][0], y0 + item["rect"][1], x0 + item["rect"][2], y0 + item["rect"][3]
            # Give a patch as a wire across its even side, whose box is
            # exact. One odd in both sides stays a rectangle, which the
            # router extends by half its width.
            if (top - bottom) % 2 == 0:
                middle = (bottom + top) // 2
                wires.append(f"{layer} {top - bottom} + SHAPE COREWIRE ( {left} {middle} 0 ) ( {right} {middle} 0 )")
            elif (right - left) % 2 == 0:
                middle = (left + right) // 2
                wires.append(f"{layer} {right - left} + SHAPE COREWIRE ( {middle} {bottom} 0 ) ( {middle} {top} 0 )")
            else:
                rectangles.append(f"+ RECT {layer} ( {left} {bottom} ) ( {right} {top} )")
    lines = [header + "\n"]
    if wires:
        lines.append(f"      + ROUTED {wires[0]}\n")
        lines.extend(f"      NEW {item}\n" for item in wires[1:])
    lines.extend(f"      {item}\n" for item in rectangles)
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines


def wiring_lines(name, statements):
    out = [f"net {name}"]
    for item in statements:
        out.append(f"path {item['layer']}")
        for x, y, extension in item["points"]:
            out.append(f"point {x} {y}" + ("" if extension is None else f" {extension}"))
        if item["via"]:
            out.append(f"via {item['via']}")
        if item["rect"]:
            out.append("rect " + " ".join(str(value) for value in item["rect"]))
    out.append("end")
    return out


class Geometry:
    """Pin shapes of the placed cells and the layers of each via."""

    def __init__(self, library, lines, marks):
        self.library = library
        self.components = {}
        for line in lines[marks["COMPONENTS"] + 1:marks["END COMPONENTS"]]:
            words = line.split()
            if words[:1] == ["-"] and ("PLACED" in words or "FIXED" in words):
                at = words.index("(")
                self.components[words[1]] = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])

    def pin_rects(self, inst, pin):
        master, x, y, orient = self.components[inst]
        ox, oy, _, _ = turn((0, 0) + self.library.sizes[master], orient)
        return [(layer, tuple(value + offset for value, offset in zip(turn(rect, orient), (x - ox, y - oy, x - ox, y - oy))))
                for layer, rect in self.library.pins[master][pin]]

    def via_layers(self, name):
        order = sorted(self.library.via_layers[name], key=lambda layer: int(layer[1:]))
        return order[0], order[-1]


def inside(node, rects):
    layer, (x, y) = node
    return any(layer == rect_layer and r[0] <= x <= r[2] and r[1] <= y <= r[3] for rect_layer, r in rects)


def cut(name, statements, kept_pins, lost_pins, geometry):
    """Remove the wiring that served only the lost pins, on M2 to M4 and V1 to V3."""
    # Build the graph of wiring points
    edges = []
    for index, item in enumerate(statements):
        points = item["points"]
        layer = item["layer"]
        for first, second in zip(points, points[1:]):
            edges.append([(layer, first[:2]), (layer, second[:2]), index, "wire"])
        if item["via"]:
            bottom, top = geometry.via_layers(item["via"])
            edges.append([(bottom, points[-1][:2]), (top, points[-1][:2]), index, "via"])
    nodes = {node for edge in edges for node in edge[:2]}

    # Split wires at points that lie on them
    split = []
    for a, b, index, kind in edges:
        if kind != "wire":
            split.append([a, b, index, kind])
            continue
        layer = a[0]
        (x1, y1), (x2, y2) = a[1], b[1]
        between = [n for n in nodes if n[0] == layer and n not in (a, b)
                   and min(x1, x2) <= n[1][0] <= max(x1, x2) and min(y1, y2) <= n[1][1] <= max(y1, y2)
                   and (x1 == x2 == n[1][0] or y1 == y2 == n[1][1])]
        chain = [a] + sorted(between, key=lambda n: abs(n[1][0] - x1) + abs(n[1][1] - y1)) + [b]
        for first, second in zip(chain, chain[1:]):
            split.append([first, second, index, kind])
    neighbours = collections.defaultdict(list)
    for number, (a, b, index, kind) in enumerate(split):
        neighbours[a].append(number)
        neighbours[b].append(number)

    kept_rects = [rect for inst, pin in kept_pins for rect in geometry.pin_rects(inst, pin)]
    lost_rects = [rect for inst, pin in lost_pins for rect in geometry.pin_rects(inst, pin)]

    # Walk in from each dead end on a lost pin
    removed = set()
    stack = [n for n in neighbours if len(neighbours[n]) == 1 and inside(n, lost_rects)]
    while stack:
        node = stack.pop()
        live = [e for e in neighbours[node] if e not in removed]
        if len(live) != 1 or (inside(node, kept_rects) and not inside(node, lost_rects)):
            continue
        a, b = split[live[0]][:2]
        other = b if a == node else a
        if inside(other, kept_rects) and not inside(other, lost_rects):
            continue
        removed.add(live[0])
        if len([e for e in neighbours[other] if e not in removed]) == 1:
            stack.append(other)

    # Keep a wire on each landing that is left, to hold the metal's least area
    for number, (a, b, index, kind) in enumerate(split):
        if kind != "via" or number in removed:
            continue
        for node in (a, b):
            wires = [e for e in neighbours[node] if split[e][3] == "wire"]
            if wires and all(e in removed for e in wires):
                removed.discard(wires[0])
    for number in removed:
        a, b, index, kind = split[number]
        if kind == "via" and (a[0] not in ("M1", "M2", "M3") or b[0] not in ("M2", "M3", "M4")):
            fail(f"net {name}: the cut would remove a via above V3 at {a[1]}")
        if kind == "wire" and a[0] not in ("M2", "M3", "M4"):
            fail(f"net {name}: the cut would remove a {a[0]} wire at {a[1]}")

    # Stop if wiring is left over a lost pin
    for number, (a, b, index, kind) in enumerate(split):
        if number not in removed and (inside(a, lost_rects) or inside(b, lost_rects)):
            fail(f"net {name}: wiring through {a[1]} still lands on a lost pin")

    # Rebuild the statements from the edges left
    # A statement that lost nothing is kept as it was, so wiring above M4
    # is written exactly as in C.
    alive = {node for number, (a, b, _, _) in enumerate(split) if number not in removed for node in (a, b)}
    out = []
    for index, item in enumerate(statements):
        mine = [number for number, edge in enumerate(split) if edge[2] == index]
        if not any(number in removed for number in mine):
            if not item["rect"] or (item["layer"], item["points"][-1][:2]) in alive:
                out.append(item)
            continue
        extension = {point[:2]: point[2] for point in item["points"]}
        for number in mine:
            a, b, _, kind = split[number]
            if number in removed:
                continue
            if kind == "wire":
                out.append({"layer": item["layer"], "points": [a[1] + (extension.get(a[1]),), b[1] + (extension.get(b[1]),)],
                            "taper": item["taper"], "via": None, "rect": None})
            else:
                out.append({"layer": item["layer"], "points": [item["points"][-1]], "taper": False,
                            "via": item["via"], "rect": None})
    return out, len(removed)


def keepouts(rects):
    """V1 keep-outs over the parts of an M1 pin too low for a whole landing."""
    low = [r for layer, r in rects if layer == "M1" and r[3] - r[1] < LANDING_HEIGHT]
    tall = [r for layer, r in rects if layer == "M1" and r[3] - r[1] >= LANDING_HEIGHT]
    out = []
    for left, bottom, right, top in low:
        cuts = sorted((max(left, t[0]), min(right, t[2])) for t in tall
                      if t[0] < right and t[2] > left and t[1] <= top and t[3] >= bottom)
        x = left
        for start, end in cuts:
            if start > x:
                out.append((x, bottom, start, top))
            x = max(x, end)
        if x < right:
            out.append((x, bottom, right, top))
    return out


def read_plan(path):
    plan = {"new": [], "tap": [], "lose": []}
    for line in open(path):
        words = line.split()
        if words:
            plan[words[0]].append(words[1:])
    return plan


def hold(arguments):
    plan = read_plan(arguments.plan)
    library = Library()
    widths = library.widths
    lines = open(arguments.defin).readlines()
    marks = sections(lines)
    geometry = Geometry(library, lines, marks)
    rules = {}
    rule = None
    for line in lines[:marks["SPECIALNETS"]]:
        words = line.split()
        if len(words) == 2 and words[0] == "-":
            rule = words[1]
            rules[rule] = {}
        elif rule and len(words) >= 5 and words[:2] == ["+", "LAYER"] and words[3] == "WIDTH":
            rules[rule][words[2]] = int(words[4])

    new_nets = {words[0] for words in plan["new"]}
    taps = collections.defaultdict(list)
    for words in plan["tap"]:
        taps[words[0]].append(((words[1], words[2]), (words[3], words[4])))
    lost = collections.defaultdict(list)
    for words in plan["lose"]:
        lost[words[0]].append((words[1], words[2]))
    base_changed = set(taps) | set(lost)

    special = lines[marks["SPECIALNETS"] + 1:marks["END SPECIALNETS"]]
    routed_pins = []
    kept = []
    held = []
    trimmed = []
    seen = set()
    for name, block in net_blocks(lines[marks["NETS"] + 1:marks["END NETS"]]):
        header, pins, statements = split_net(name, block)
        if name in new_nets:
            if statements:
                fail(f"new net {name} already has wiring")
            routed_pins.extend(tuple(pin) for pin in pins)
            kept.append(block)
            seen.add(name)
            continue
        if not statements:
            kept.append(block)
            continue
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        rule_widths = rules[match.group(1)] if match else None
        header = re.sub(r"\+ NONDEFAULTRULE \S+", "", header)
        if name in base_changed:
            seen.add(name)
            gained = [tap[0] for tap in taps[name]]
            kept_pins = [tuple(pin) for pin in pins if tuple(pin) not in gained]
            statements, cut_count = cut(name, statements, kept_pins, lost[name], geometry)
            print(f"metal_hold: {name}: {cut_count} wiring pieces cut for {len(lost[name])} lost pins, {len(gained)} branches to route")
            trimmed.extend(wiring_lines(name, statements))
            # The branch's two pins move to a net of their own for the route.
            for number, (new_pin, anchor) in enumerate(taps[name]):
                for pin in (new_pin, anchor):
                    header = header.replace(f" ( {pin[0]} {pin[1]} )", "", 1)
                    routed_pins.append(pin)
                kept.append([f"    - {name}__branch{number} ( {new_pin[0]} {new_pin[1]} ) ( {anchor[0]} {anchor[1]} ) + USE SIGNAL ;\n"])
        held.append(special_lines(header, statements, widths, rule_widths))
    missing = (new_nets | base_changed) - seen
    if missing:
        fail(f"changed nets not in the DEF or without wiring: {sorted(missing)}")

    # Keep new V1 landings off the low parts of the pins to be reached,
    # because a landing there would reach beyond the pin and change M1.
    blocks_out = [f"    - LAYER V1 RECT ( {r[0]} {r[1]} ) ( {r[2]} {r[3]} ) ;\n"
                  for pin in routed_pins for r in keepouts(geometry.pin_rects(*pin))]
    head = lines[:marks["SPECIALNETS"]]
    start = next((i for i, line in enumerate(head) if line.startswith("BLOCKAGES ")), None)
    if start is None:
        fail("no BLOCKAGES section in the DEF")
    count = int(head[start].split()[1])
    head = head[:start] + [f"BLOCKAGES {count + len(blocks_out)} ;\n"] + head[start + 1:start + 1 + count] + blocks_out + head[start + 1 + count:]
    print(f"metal_hold: {len(blocks_out)} V1 keep-outs on {len(set(routed_pins))} pins")
    with open(arguments.out, "w") as out:
        out.writelines(head)
        out.write(f"SPECIALNETS {int(lines[marks['SPECIALNETS']].split()[1]) + len(held)} ;\n")
        out.writelines(special)
        for block in held:
            out.writelines(block)
        out.write("END SPECIALNETS\n")
        out.writelines(lines[marks["END SPECIALNETS"] + 1:marks["NETS"]])
        out.write(f"NETS {len(kept)} ;\n")
        for block in kept:
            out.writelines(block)
        out.writelines(lines[marks["END NETS"]:])
    with open(arguments.trimmed, "w") as out:
        out.write("\n".join(trimmed) + "\n")
    routed = len(new_nets) + sum(len(value) for value in taps.values())
    print(f"metal_hold: {len(held)} nets held as special wiring, {routed} nets to route")


def merge(arguments):
    """Write the final wiring: new nets as routed, base nets cut plus their branches."""
    plan = read_plan(arguments.plan)
    lines = open(arguments.routed).readlines()
    marks = sections(lines)
    routed = {name: split_net(name, block)[2] for name, block in net_blocks(lines[marks["NETS"] + 1:marks["END NETS"]])}
    out = []
    for (name,) in plan["new"]:
        if not routed.get(name):
            fail(f"new net {name} has no wiring in {arguments.routed}")
        out.extend(wiring_lines(name, routed[name]))
    branches = collections.defaultdict(list)
    for name, statements in routed.items():
        if "__branch" in name:
            if not statements:
                fail(f"branch {name} has no wiring in {arguments.routed}")
            branches[name.split("__branch")[0]].extend(statements)
    trimmed = open(arguments.trimmed).read().split("\n")
    current = None
    for line in trimmed:
        if line.startswith("net "):
            current = line.split()[1]
        if line == "end" and current in branches:
            out.extend(wiring_lines(current, branches.pop(current))[1:-1])
        if line:
            out.append(line)
    if branches:
        fail(f"branches of nets that were not cut: {sorted(branches)}")
    with open(arguments.out, "w") as out_file:
        out_file.write("\n".join(out) + "\n")
    print(f"metal_hold: wiring of {len(plan['new'])} new and {len(set(w[0] for w in plan['tap'] + plan['lose']))} base nets written")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["hold", "merge"])
    parser.add_argument("--def", dest="defin")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--trimmed", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--routed")
    arguments = parser.parse_args()
    if arguments.mode == "hold":
        hold(arguments)
    else:
        merge(arguments)


if __name__ == "__main__":
    main()
