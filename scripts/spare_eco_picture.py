# Spare cell ECO picture

import argparse
import collections
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import placement_picture as picture

RELEASE = "1.2"
SPARE_NAME = re.compile(r"^spare_c(\d+)_")
TIE_MASTER = re.compile(r"tie")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
TURNED = ("E", "W", "FE", "FW")

LAYER_COLORS = collections.OrderedDict((
    ("Metal1", 0x707070), ("Metal2", 0x1f5fd0), ("Metal3", 0x00a070), ("Metal4", 0xe69000),
    ("Metal5", 0xc0009a), ("TopMetal1", 0x8b4513), ("TopMetal2", 0x40b0e0)))
ALWAYS_LISTED = ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
COLORS = {"cells": 0xdcdcdc, "macros": 0x9a9a9a, "unused": 0x9fe89f, "used": 0xe00000,
          "removed": 0xf5b090, "vias": 0x303030}

# Sizes in pixels. Spare cells are a pixel or two wide at this scale, so they
# are drawn no smaller than these squares to be seen at all.
WIRE_PIXELS = 2
VIA_PIXELS = 3
USED_PIXELS = 7
UNUSED_PIXELS = 4
MARGIN_PIXELS = 20
BOTTOM_PIXELS = 44
MAX_HEIGHT_RATIO = 1.6

# Used spares closer than this, in microns, share the detail view
GROUP_DISTANCE = 300.0


def say(text):
    print("spare_eco_picture: " + text)
    sys.stdout.flush()


def fail(text):
    say("FAIL, " + text)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def short_path(path):
    parts = os.path.abspath(path).split(os.sep)
    return os.sep.join(parts[-2:])


# LEF cell sizes

def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail("no LEF %s" % path)
        say("reading %s" % path)
        name = None
        found = 0
        for number, line in enumerate(open(path, errors="replace"), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                name = words[1]
                masters[name] = {"class": None, "size": None}
                found += 1
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE":
                try:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                    if words[2] != "BY":
                        raise ValueError
                except (IndexError, ValueError):
                    fail("%s line %d: SIZE not read: %r" % (path, number, line.strip()))
            elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
        if not found:
            fail("%s holds no MACRO" % path)
    unsized = sorted(name for name, master in masters.items() if master["size"] is None)
    if unsized:
        fail("LEF macros without SIZE: %s" % " ".join(unsized[:5]))
    return masters


# DEF sections

def section(text, keyword, path):
    found = re.search(r"^%s\s+(\d+)\s*;(.*?)^END %s\b" % (keyword, keyword), text, re.M | re.S)
    if not found:
        fail("%s has no %s section" % (path, keyword))
    return int(found.group(1)), found.group(2)


def statements(body):
    """Token lists of the statements of a section, each from '-' to ';'."""
    current = None
    for token in body.split():
        if token == "-" and current is None:
            current = []
        elif token == ";" and current is not None:
            yield current
            current = None
        elif current is not None:
            current.append(token)
        else:
            fail("token %r outside a statement" % token)
    if current is not None:
        fail("statement of %s not closed by ';'" % current[0])


def read_point(tokens, index, last, net):
    """Point at tokens[index] == '(', with '*' taken from the last point."""
    try:
        close = tokens.index(")", index)
    except ValueError:
        fail("net %s: point not closed" % net)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
        fail("net %s: point %r not read" % (net, " ".join(tokens[index:close + 1])))
    try:
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        point = (x, y, int(values[2])) if len(values) == 3 else (x, y)
    except ValueError:
        fail("net %s: point %r not read" % (net, " ".join(tokens[index:close + 1])))
    return point, close + 1


def read_wiring(tokens, index, net, elements):
    """Add the wires, vias and patches of one ROUTED, FIXED or COVER option."""
    layer = None
    last = None
    via = None
    drawn = False

    def close_path():
        if layer is not None and last is not None and not drawn:
            elements.add(("wire", layer, last, last))

    while index < len(tokens) and tokens[index] != "+":
        token = tokens[index]
        if token == "NEW":
            close_path()
            layer, last, via, drawn = None, None, None, False
            index += 1
        elif layer is None:
            layer = token
            index += 1
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            point, index = read_point(tokens, index, last, net)
            if via is not None:
                fail("net %s: wire after via %s on one path is not read, since the via's upper layer is unknown"
                     % (net, via))
            if last is not None:
                elements.add(("wire", layer) + tuple(sorted((last, point))))
                drawn = True
            last = point
        elif token == "VIRTUAL":
            last, index = read_point(tokens, index + 1, last, net)
        elif token == "RECT":
            if index + 6 >= len(tokens) or tokens[index + 1] != "(" or tokens[index + 6] != ")" or last is None:
                fail("net %s: RECT not read" % net)
            try:
                offsets = tuple(int(value) for value in tokens[index + 2:index + 6])
            except ValueError:
                fail("net %s: RECT not read" % net)
            elements.add(("rect", layer, last[:2], offsets))
            drawn = True
            index += 7
        else:
            if last is None or not re.match(r"^[A-Za-z_][\w\[\]\\.$-]*$", token):
                fail("net %s: token %r not read" % (net, token))
            elements.add(("via", layer, token, last[:2]))
            via = token
            drawn = True
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                index += 1
    close_path()
    return index


def read_def(path):
    if not os.path.isfile(path):
        fail("no DEF %s" % path)
    say("reading %s" % path)
    text = open(path, errors="replace").read()
    found = {"path": path}

    # Header
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not design or not die:
        fail("%s lacks its DESIGN, UNITS DISTANCE MICRONS or rectangular DIEAREA" % path)
    found["units"] = int(units.group(1))
    found["design"] = design.group(1)
    found["die"] = tuple(int(value) / found["units"] for value in die.groups())

    # Components
    count, body = section(text, "COMPONENTS", path)
    components = {}
    for tokens in statements(body):
        name, master = plain(tokens[0]), tokens[1]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                try:
                    place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                except (IndexError, ValueError):
                    fail("%s: placement of %s not read" % (path, name))
                if tokens[index + 5] not in ORIENTATIONS:
                    fail("%s: orientation of %s not read" % (path, name))
        components[name] = (master, place)
    if len(components) != count:
        fail("%s: %d components read, the header says %d" % (path, len(components), count))
    found["components"] = components

    # Nets, their connections and wiring
    count, body = section(text, "NETS", path)
    nets = {}
    for tokens in statements(body):
        name = plain(tokens[0])
        connections = set()
        elements = set()
        index = 1
        while index < len(tokens) and tokens[index] != "+":
            if tokens[index] == "MUSTJOIN":
                index += 1
            if tokens[index] != "(" or index + 3 >= len(tokens):
                fail("%s: connection of net %s not read at %r" % (path, name, tokens[index]))
            close = tokens.index(")", index)
            connections.add((plain(tokens[index + 1]), tokens[index + 2]))
            index = close + 1
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens):
                fail("%s: net %s: token %r not read" % (path, name, tokens[index]))
            option = tokens[index + 1]
            index += 2
            if option in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = read_wiring(tokens, index, name, elements)
            else:
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
        nets[name] = (frozenset(connections), elements)
    if len(nets) != count:
        fail("%s: %d nets read, the header says %d" % (path, len(nets), count))
    found["nets"] = nets
    wires = sum(len(elements) for _, elements in nets.values())
    say("%s: design %s, %d units a micron, %d components, %d nets, %d wires, vias and patches"
        % (short_path(path), found["design"], found["units"], len(components), len(nets), wires))
    return found


def pin_nets(nets):
    """Net on each pin of each instance."""
    pins = collections.defaultdict(dict)
    for net, (connections, _) in nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                pins[instance][pin] = net
    return pins


# Geometry in microns

def element_box(element, units):
    kind, layer = element[0], element[1]
    if kind == "wire":
        first, second = element[2], element[3]
        box = (min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1]))
    elif kind == "via":
        x, y = element[3]
        box = (x, y, x, y)
    else:
        (x, y), (left, bottom, right, top) = element[2], element[3]
        box = (x + left, y + bottom, x + right, y + top)
    return tuple(value / units for value in box)


def cell_box(master, place, masters, units):
    width, height = masters[master]["size"]
    if place[2] in TURNED:
        width, height = height, width
    x, y = place[0] / units, place[1] / units
    return (x, y, x + width, y + height)


def union(boxes):
    boxes = list(boxes)
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def largest_group(boxes, distance):
    """Boxes of the largest group in which each box is within distance of another."""
    groups = []
    for box in boxes:
        near = [group for group in groups
                if any(overlaps((box[0] - distance, box[1] - distance, box[2] + distance, box[3] + distance), other)
                       for other in group)]
        merged = [box] + [other for group in near for other in group]
        groups = [group for group in groups if group not in near] + [merged]
    return max(groups, key=len)


def nice_length(length):
    """Largest 1, 2 or 5 times a power of ten not above length."""
    power = 10 ** math.floor(math.log10(length))
    for step in (5, 2, 1):
        if step * power <= length:
            return step * power
    return power


# Main

def main():
    parser = argparse.ArgumentParser(description="picture of the wiring and spare cells that a metal-only ECO changed")
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--edits", required=True, help="edits file with the spares that the logic took")
    parser.add_argument("--lef", required=True, nargs="+", help="cell and macro LEFs")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--run", help="run that made the final DEF, for the title")
    parser.add_argument("--margin", type=float, default=20.0, help="microns around the changed wiring")
    arguments = parser.parse_args()
    try:
        draw(arguments)
    except SystemExit:
        raise
    except Exception as error:
        fail("%s: %s" % (type(error).__name__, error))
    return 0


def draw(arguments):
    # Read the edits, the LEFs and both DEFs
    if not os.path.isfile(arguments.edits):
        fail("no edits file %s" % arguments.edits)
    say("reading %s" % arguments.edits)
    try:
        edits = json.load(open(arguments.edits))
        listed = {entry["instance"]: entry for entry in edits["spares"]}
        for entry in listed.values():
            entry["cluster"], entry["x"], entry["y"] = int(entry["cluster"]), float(entry["x"]), float(entry["y"])
            entry["cell"] = str(entry["cell"])
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        fail("%s not read: %s: %s" % (arguments.edits, type(error).__name__, error))
    if not listed:
        fail("%s lists no spare" % arguments.edits)
    masters = read_lefs(arguments.lef)
    start = read_def(arguments.start)
    final = read_def(arguments.final)
    if start["design"] != final["design"] or start["units"] != final["units"] or start["die"] != final["die"]:
        fail("the two DEFs differ in design, units or die area")
    units = final["units"]
    missing = sorted(set(master for master, _ in final["components"].values()) - set(masters))
    if missing:
        fail("no LEF gives the size of %s" % " ".join(missing[:8]))

    # Compare the placement, which a metal-only change keeps
    moved = [name for name, value in final["components"].items() if start["components"].get(name) != value]
    dropped = [name for name in start["components"] if name not in final["components"]]
    say("%d components placed differently or added, %d removed" % (len(moved), len(dropped)))

    # Compare each net's wiring as a set
    added = {}
    removed = {}
    for net in set(start["nets"]) | set(final["nets"]):
        before = start["nets"].get(net, (frozenset(), set()))[1]
        after = final["nets"].get(net, (frozenset(), set()))[1]
        if before != after:
            added[net] = after - before
            removed[net] = before - after
    reconnected = [net for net in final["nets"]
                   if final["nets"][net][0] != start["nets"].get(net, (frozenset(), None))[0]]
    new_elements = [element for elements in added.values() for element in elements]
    old_elements = [element for elements in removed.values() for element in elements]
    if not new_elements and not old_elements:
        fail("no wire, via or patch differs between %s and %s" % (arguments.start, arguments.final))
    say("%d nets with changed wiring (%d added and %d removed wires, vias and patches), %d nets with changed pins"
        % (len(added), len(new_elements), len(old_elements), len(reconnected)))

    # Find the spares whose pins changed, and hold them to the edits
    before_pins = pin_nets(start["nets"])
    after_pins = pin_nets(final["nets"])
    spares = {}
    for name, (master, place) in final["components"].items():
        found = SPARE_NAME.match(name)
        if found and not TIE_MASTER.search(master) and place is not None:
            spares[name] = (int(found.group(1)), master, place, before_pins.get(name, {}) != after_pins.get(name, {}))
    used = sorted(name for name, value in spares.items() if value[3])
    for name, entry in sorted(listed.items()):
        if name not in spares:
            fail("the edits use %s, which is no placed spare of %s" % (name, arguments.final))
        cluster, master, place, changed = spares[name]
        if master != entry["cell"] or cluster != entry["cluster"]:
            fail("the edits give %s as %s in cluster %d, the final DEF as %s in cluster %d"
                 % (name, entry["cell"], entry["cluster"], master, cluster))
        if abs(place[0] / units - entry["x"]) > 0.001 or abs(place[1] / units - entry["y"]) > 0.001:
            fail("the edits place %s at (%g, %g) um, the final DEF at (%g, %g) um"
                 % (name, entry["x"], entry["y"], place[0] / units, place[1] / units))
        if not changed:
            fail("the edits use %s, but its pins are on the same nets in both DEFs" % name)
    unlisted = [name for name in used if name not in listed]
    say("%d spares used: %d from the edits, %d more (%s)"
        % (len(used), len(listed), len(unlisted), ", ".join(unlisted) or "none"))

    # Frame the changed wiring and the used spares
    boxes = [element_box(element, units) for element in new_elements + old_elements]
    boxes += [cell_box(spares[name][1], spares[name][2], masters, units) for name in used]
    die = final["die"]
    x0, y0, x1, y1 = union(boxes)
    window = (max(die[0], x0 - arguments.margin), max(die[1], y0 - arguments.margin),
              min(die[2], x1 + arguments.margin), min(die[3], y1 + arguments.margin))
    say("window x %.1f to %.1f um, y %.1f to %.1f um (%.0f x %.0f um)"
        % (window[0], window[2], window[1], window[3], window[2] - window[0], window[3] - window[1]))

    # Sort the cells in the window
    cells, macros, unused, shown_used = [], [], [], []
    for name, (master, place) in final["components"].items():
        if place is None or masters[master]["class"] in ("CORE SPACER",):
            continue
        box = cell_box(master, place, masters, units)
        if not overlaps(box, window):
            continue
        if masters[master]["class"] and masters[master]["class"].startswith(("BLOCK", "RING", "PAD")):
            macros.append((name, box))
        elif name in spares and spares[name][3]:
            shown_used.append((name, box))
        elif name in spares:
            unused.append((name, box))
        else:
            cells.append(box)
    segments = collections.Counter(element[1] for element in new_elements if element[0] == "wire")
    patches = sum(1 for element in new_elements if element[0] == "rect")
    vias = sum(1 for element in new_elements if element[0] == "via")
    unknown = sorted(set(element[1] for element in new_elements + old_elements) - set(LAYER_COLORS))
    if unknown:
        fail("wiring on layers without a colour: %s" % " ".join(unknown))
    say("in the window: %d cells, %d macros, %d unused spares, %d used spares"
        % (len(cells), len(macros), len(unused), len(shown_used)))
    say("new wiring: %s, %d vias, %d patches; %d old wires, vias and patches removed"
        % (", ".join("%s %d" % (layer, segments[layer]) for layer in LAYER_COLORS if segments[layer]),
           vias, patches, len(old_elements)))
    draw_picture(arguments, final, window, cells, macros, unused, shown_used, spares, new_elements,
                 old_elements, segments, vias, len(added))


def draw_picture(arguments, final, window, cells, macros, unused, used, spares, new_elements, old_elements,
                 segments, vias, changed_nets):
    import klayout.db as db
    import klayout.lay as lay

    units = final["units"]
    lettering = picture.Lettering(db, lay)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(final["design"])
    layers = {}
    order = ["cells", "macros", "unused", "removed"] + list(LAYER_COLORS) + ["vias", "used", "halo", "outline", "text"]
    for index, key in enumerate(order):
        layers[key] = layout.layer(100 + index, 0)
    text = top.shapes(layers["text"])

    # Legend entries, then the scale that leaves room for them
    layer_entries = [layer for layer in LAYER_COLORS if segments[layer] or layer in ALWAYS_LISTED]
    entries = [("used", "spare cells used  %d" % len(used)),
               ("unused", "spare cells unused  %d" % len(unused)),
               ("cells", "other cells  %d" % len(cells)),
               ("macros", "macros  %d" % len(macros))]
    entries += [(layer, "%s  %d" % (layer, segments[layer])) for layer in layer_entries]
    entries += [("vias", "vias  %d" % vias), ("removed", "removed wiring  %d" % len(old_elements))]
    legend_pixels = picture.legend_width(lettering, [entry for _, entry in entries])
    plot_pixels = arguments.width - 3 * MARGIN_PIXELS - legend_pixels
    if plot_pixels < 100:
        fail("a picture %d pixels wide leaves no room for the window beside the legend" % arguments.width)
    width, height = window[2] - window[0], window[3] - window[1]
    scale = max(width / plot_pixels, height / (MAX_HEIGHT_RATIO * arguments.width))
    pixels_x = arguments.width
    pixels_y = int(round(picture.TITLE_BAND + max(height / scale, len(entries) * picture.LEGEND_LINE)
                         + BOTTOM_PIXELS))
    origin_x = window[0] - MARGIN_PIXELS * scale
    top_y = window[3] + picture.TITLE_BAND * scale

    def draw_area(area, trans, pixel):
        """Draw what lies in area (microns) with pixel microns a pixel, moved by trans."""
        clip = db.DBox(*area)

        def insert(key, shape):
            if isinstance(shape, db.DBox):
                shape = shape & clip
                if not shape.empty() and shape.area() > 0:
                    top.shapes(layers[key]).insert(shape.transformed(trans))
            else:
                clipped = db.Region(shape.to_itype(layout.dbu)) & db.Region(clip.to_itype(layout.dbu))
                for polygon in clipped.each():
                    top.shapes(layers[key]).insert(polygon.to_dtype(layout.dbu).transformed(trans))

        def square(box, pixels):
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            half_x = max(box[2] - box[0], pixels * pixel) / 2
            half_y = max(box[3] - box[1], pixels * pixel) / 2
            return db.DBox(x - half_x, y - half_y, x + half_x, y + half_y)

        def wiring_shape(element):
            box = element_box(element, units)
            if element[0] == "via":
                return square(box, VIA_PIXELS)
            if element[0] == "rect":
                return square(box, WIRE_PIXELS)
            half = WIRE_PIXELS * pixel / 2
            if box[0] == box[2] or box[1] == box[3]:
                return db.DBox(box[0] - half, box[1] - half, box[2] + half, box[3] + half)
            ends = [db.DPoint(point[0] / units, point[1] / units) for point in element[2:4]]
            return db.DPath(ends, 2 * half, half, half)

        # Cells, macros and spares
        for box in cells:
            insert("cells", db.DBox(*box))
        for _, box in macros:
            insert("macros", db.DBox(*box))
            insert("outline", db.DBox(*box))
        for _, box in unused:
            insert("unused", square(box, UNUSED_PIXELS))
        for _, box in used:
            insert("used", square(box, USED_PIXELS))

        # Wiring, the removed part under the new
        for element in old_elements:
            insert("removed", wiring_shape(element))
        for element in new_elements:
            insert("vias" if element[0] == "via" else element[1], wiring_shape(element))
        top.shapes(layers["outline"]).insert(clip.transformed(trans))

        # Name the macros where their visible part holds the name
        for name, box in macros:
            visible = db.DBox(*box) & clip
            if visible.empty():
                continue
            visible = visible.transformed(trans)
            label = re.sub(r"\.u_mem$", "", name)
            label_pixels, label_height = lettering.bitmap(label, "small")[:2]
            along, across = sorted((visible.width(), visible.height()), reverse=True)
            if label_pixels * scale < 0.9 * along and (label_height + 4) * scale < across:
                picture.letter(text, lettering, label, visible.center().x, visible.center().y, scale, "center",
                               visible.height() > visible.width())

        # Label each cluster of used spares once, beside its cells, where the
        # label clears the markers and the labels already placed
        clusters = collections.defaultdict(list)
        for name, box in used:
            if overlaps(box, area):
                clusters[spares[name][0]].append(square(box, USED_PIXELS).transformed(trans))
        taken = [marker for markers in clusters.values() for marker in markers]
        inner = clip.transformed(trans)
        labelled = 0
        for cluster in sorted(clusters, key=lambda number: (-clusters[number][0].top, number)):
            bound = db.DBox()
            for marker in clusters[cluster]:
                bound += marker
            label = "c%d" % cluster
            label_width, label_height = (value * scale for value in lettering.bitmap(label, "small")[:2])
            gap = 3 * scale
            middle = bound.center()
            places = [(bound.right + gap, middle.y - label_height / 2),
                      (bound.left - gap - label_width, middle.y - label_height / 2),
                      (middle.x - label_width / 2, bound.top + gap),
                      (middle.x - label_width / 2, bound.bottom - gap - label_height)]
            for left, bottom in places:
                halo = db.DBox(left - scale, bottom - scale, left + label_width + scale, bottom + label_height + scale)
                if inner.contains(halo.p1) and inner.contains(halo.p2) and not any(
                        halo.overlaps(other) for other in taken):
                    top.shapes(layers["halo"]).insert(halo)
                    picture.letter(text, lettering, label, left, bottom + label_height / 2, scale)
                    taken.append(halo)
                    labelled += 1
                    break
        return labelled, len(clusters)

    def scale_bar(area, trans, pixel, y):
        """Bar of a round length under area, y pixels below it."""
        length = nice_length((area[2] - area[0]) / 4)
        left = trans.trans(db.DPoint(area[0], area[1]))
        right = left.x + length / pixel * scale
        middle = left.y - y * scale
        text.insert(db.DBox(left.x, middle - scale, right, middle + scale))
        text.insert(db.DBox(left.x, middle - 4 * scale, left.x + scale, middle + 4 * scale))
        text.insert(db.DBox(right - scale, middle - 4 * scale, right, middle + 4 * scale))
        picture.letter(text, lettering, "%g um" % length, right + 6 * scale, middle, scale)

    # Whole window on the left
    labelled, clusters = draw_area(window, db.DCplxTrans(), scale)
    say("overview at %.2f um a pixel, %d of %d clusters of used spares labelled" % (scale, labelled, clusters))
    die = final["die"]
    scale_bar(window, db.DCplxTrans(), scale, 16)
    place = "x %.0f to %.0f um, y %.0f to %.0f um of the %.0f x %.0f um die" % (
        window[0], window[2], window[1], window[3], die[2] - die[0], die[3] - die[1])
    picture.letter(text, lettering, place, window[0], window[1] - 32 * scale, scale)

    # Draw the largest group of used spares again, larger, in the room
    # below the legend, when the window is too tall for them to be read
    detail = union(largest_group([box for _, box in used], GROUP_DISTANCE))
    detail = (max(window[0], detail[0] - arguments.margin), max(window[1], detail[1] - arguments.margin),
              min(window[2], detail[2] + arguments.margin), min(window[3], detail[3] + arguments.margin))
    room_x = pixels_x - 3 * MARGIN_PIXELS - width / scale
    room_top = picture.TITLE_BAND + len(entries) * picture.LEGEND_LINE + 2 * MARGIN_PIXELS + 16
    room_y = pixels_y - room_top - BOTTOM_PIXELS
    detail_pixel = max((detail[2] - detail[0]) / max(room_x, 1), (detail[3] - detail[1]) / max(room_y, 1))
    if room_x >= 250 and room_y >= 250 and detail_pixel < 0.6 * scale:
        corner_x = origin_x + (2 * MARGIN_PIXELS + width / scale) * scale
        corner_y = top_y - room_top * scale
        magnification = scale / detail_pixel
        trans = db.DCplxTrans(magnification, 0, False, corner_x - magnification * detail[0],
                              corner_y - magnification * detail[3])
        top.shapes(layers["outline"]).insert(db.DBox(*detail))
        labelled, clusters = draw_area(detail, trans, detail_pixel)
        heading = "used spares at %.2f um a pixel, x %.0f to %.0f um, y %.0f to %.0f um" % (
            detail_pixel, detail[0], detail[2], detail[1], detail[3])
        picture.letter(text, lettering, heading, corner_x, corner_y + 10 * scale, scale)
        scale_bar(detail, trans, detail_pixel, 16)
        say("detail at %.2f um a pixel, %d of %d clusters of used spares labelled"
            % (detail_pixel, labelled, clusters))
    else:
        say("no detail of the used spares, for want of room or gain in scale")

    # Title, subtitle and legend
    title = "%s release %s ECO" % (final["design"], RELEASE) + (", run %s" % arguments.run if arguments.run else "")
    subtitle = "%s to %s, %d spare cells used, %d nets changed" % (
        short_path(arguments.start), short_path(arguments.final), len(used), changed_nets)
    picture.draw_heading(text, lettering, title, subtitle, window[0], window[3], scale)
    legend = [(layers[key], entry) for key, entry in entries]
    picture.draw_legend(top, text, lettering, legend, window[2] + MARGIN_PIXELS * scale, window[3], scale)

    # Render
    pixels_x = int(round(max(pixels_x, 2 * MARGIN_PIXELS + max(lettering.bitmap(title, "large")[0],
                                                              lettering.bitmap(subtitle, "small")[0]))))
    styles = [(layers["cells"], COLORS["cells"], 0), (layers["macros"], COLORS["macros"], 0),
              (layers["unused"], COLORS["unused"], 0), (layers["removed"], COLORS["removed"], 0)]
    styles += [(layers[layer], color, 0) for layer, color in LAYER_COLORS.items()]
    styles += [(layers["vias"], COLORS["vias"], 0), (layers["used"], COLORS["used"], 0),
               (layers["halo"], 0xffffff, 0), (layers["outline"], 0x000000, 1), (layers["text"], 0x000000, 0)]
    target = db.DBox(origin_x, top_y - pixels_y * scale, origin_x + pixels_x * scale, top_y)
    picture.save_picture(lay, layout, styles, arguments.png, pixels_x, pixels_y, target)
    say("wrote %s (%d x %d pixels)" % (arguments.png, pixels_x, pixels_y))

if __name__ == "__main__":
    sys.exit(main())
