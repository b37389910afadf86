# Placement picture by unit
#
# Run in two steps, since odb and the klayout module live in different Pythons:
#   openroad -python -no_splash -exit scripts/placement_picture.py dump --odb FILE --out TSV
#   $PYTHON_EXE scripts/placement_picture.py draw --cells TSV --png FILE [--width 900]

import argparse
import collections
import os
import re
import sys

# Unit of a cell, from the RTL instance name that synthesis kept as a prefix
UNIT_NAME = re.compile(r"^(u_[A-Za-z0-9_]+?)\.")
SPARE_NAME = re.compile(r"^spare_")
HOLD_NAME = re.compile(r"^(hold\d+|engine_input_hold\d+|eco_hold_\d+)$")
SYNTHESIS_NAME = re.compile(r"^_\d+_")
TREE_NAME = re.compile(r"^(clkbuf_|clkload\d|delaybuf_|clock_)")

# Nets wider than this (resets, scan enables, constants) tie units together
# without saying where a cell belongs, so they cast no vote
MAX_VOTING_FANOUT = 40

GROUPS = ("clock tree", "hold cells", "buffers", "other logic", "spare cells")
GROUP_COLORS = {"clock tree": 0x202020, "hold cells": 0xff00ff, "buffers": 0xa8a8a8,
                "other logic": 0x6e5a3c, "spare cells": 0x80ff00}
UNIT_COLORS = (0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0xbcbd22,
               0x17becf, 0x393b79, 0xe7ba52, 0x637939, 0xad494a, 0x7b4173, 0x3182bd, 0x31a354)


def say(text):
    print("placement_picture: " + text)
    sys.stdout.flush()


def fail(text):
    say("FAIL, " + text)
    sys.exit(1)


# Dump from the database (openroad -python)

def unit_of(name):
    found = UNIT_NAME.match(name.replace("\\", ""))
    return found.group(1) if found else None


def unit_labels(names):
    """Legend label of each unit, numbered copies of one module joined (u_res_rep0-3)."""
    stems = collections.defaultdict(set)
    for name in names:
        stems[re.sub(r"\d+$", "", name)].add(name)
    joined = {}
    for stem, members in stems.items():
        if len(members) > 1:
            numbers = sorted(int(re.search(r"(\d+)$", member).group(1)) for member in members)
            if numbers == list(range(numbers[0], numbers[-1] + 1)):
                label = "%s%d-%d" % (stem, numbers[0], numbers[-1])
            else:
                label = stem + ",".join(str(number) for number in numbers)
            for member in members:
                joined[member] = label
        else:
            member = next(iter(members))
            joined[member] = member
    return joined


def signal_nets(instance):
    nets = []
    drives_clock = False
    for term in instance.getITerms():
        net = term.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getSigType() == "CLOCK":
            if term.getMTerm().getIoType() == "OUTPUT":
                drives_clock = True
            continue
        nets.append(net)
    return nets, drives_clock


def dump(arguments):
    import odb

    if not os.path.isfile(arguments.odb):
        fail("no database %s" % arguments.odb)
    say("reading %s" % arguments.odb)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    if database.getChip() is None or database.getChip().getBlock() is None:
        fail("%s holds no block" % arguments.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def microns(box):
        return "%.3f\t%.3f\t%.3f\t%.3f" % (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)

    # Sort the placed cells, physical-only cells aside
    macros = []
    group = {}
    unplaced = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        name = instance.getName()
        if master.isBlock():
            macros.append(instance)
            continue
        kind = master.getType()
        if (master.isFiller() or kind in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")
                or "decap" in master.getName() or master.getName().startswith("sg13g2_fill")):
            continue
        if not instance.isPlaced():
            unplaced += 1
            continue
        nets, drives_clock = signal_nets(instance)
        if SPARE_NAME.match(name):
            group[instance] = "spare cells"
        elif HOLD_NAME.match(name):
            group[instance] = "hold cells"
        elif drives_clock or TREE_NAME.match(name):
            group[instance] = "clock tree"
        elif unit_of(name):
            group[instance] = unit_of(name)
        elif SYNTHESIS_NAME.match(name):
            group[instance] = None
        elif len(nets) <= 2:
            group[instance] = "buffers"
        else:
            group[instance] = "other logic"
    if unplaced:
        fail("%d cells of %s are not placed" % (unplaced, arguments.odb))
    units = sorted(set(value for value in group.values() if value and value not in GROUPS))
    if not units:
        fail("no cell of %s carries a unit prefix (u_NAME.)" % arguments.odb)
    if not macros:
        fail("%s holds no macro" % arguments.odb)

    # Give each cell that synthesis named _N_ the unit that most of its
    # neighbours on narrow nets belong to, by name or by net name, spreading
    # out from the named cells one step a round
    pending = [instance for instance, value in group.items() if value is None]
    say("%d named cells in %d units, %d cells named by synthesis to place by their neighbours"
        % (len(group) - len(pending), len(units), len(pending)))
    neighbours = {}
    for instance in pending:
        votes = collections.Counter()
        others = []
        for net in signal_nets(instance)[0]:
            terms = net.getITerms()
            if len(terms) > MAX_VOTING_FANOUT:
                continue
            named = unit_of(net.getName())
            if named:
                votes[named] += 1
            others += [term.getInst() for term in terms if term.getInst() != instance]
        neighbours[instance] = (votes, others)
    for _ in range(50):
        assigned = {}
        for instance in pending:
            votes, others = neighbours[instance]
            tally = collections.Counter(votes)
            for other in others:
                value = group.get(other)
                if value and value not in GROUPS:
                    tally[value] += 1
            if tally:
                assigned[instance] = sorted(tally.items(), key=lambda item: (-item[1], item[0]))[0][0]
        if not assigned:
            break
        group.update(assigned)
        pending = [instance for instance in pending if instance not in assigned]
    for instance in pending:
        group[instance] = "other logic"
    say("%d cells named by synthesis are left without a unit" % len(pending))

    # Write the die, the macros, the ports and every cell
    labels = unit_labels(set(value for value in group.values() if value not in GROUPS))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as output:
        output.write("# Written by scripts/placement_picture.py dump\n")
        output.write("source\t%s\n" % arguments.odb)
        output.write("block\t%s\n" % block.getName())
        output.write("die\t%s\n" % microns(block.getDieArea()))
        for instance in sorted(macros, key=lambda item: item.getName()):
            name = re.sub(r"\.u_mem$", "", instance.getName().replace("\\", ""))
            output.write("macro\t%s\t%s\t%s\n" % (name, instance.getMaster().getName(), microns(instance.getBBox())))
        for port in arguments.port:
            term = block.findBTerm(port)
            if term is None or not term.getBPins():
                fail("%s has no port %s" % (block.getName(), port))
            output.write("port\t%s\t%s\n" % (port, microns(term.getBBox())))
        counts = collections.Counter()
        for instance, value in group.items():
            label = labels.get(value, value)
            counts[label] += 1
            output.write("cell\t%s\t%s\n" % (label, microns(instance.getBBox())))
    for label, count in sorted(counts.items()):
        say("%-22s %6d cells" % (label, count))
    say("%d cells and %d macros written to %s" % (len(group), len(macros), arguments.out))


# Draw the picture (klayout module)

def read_cells(path):
    if not os.path.isfile(path):
        fail("no cell list %s" % path)
    found = {"source": None, "block": None, "die": None, "macros": [], "ports": [],
             "cells": collections.defaultdict(list)}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "source" and len(fields) == 2:
                found["source"] = fields[1]
            elif fields[0] == "block" and len(fields) == 2:
                found["block"] = fields[1]
            elif fields[0] == "die" and len(fields) == 5:
                found["die"] = [float(value) for value in fields[1:]]
            elif fields[0] == "macro" and len(fields) == 7:
                found["macros"].append((fields[1], fields[2], [float(value) for value in fields[3:]]))
            elif fields[0] == "port" and len(fields) == 6:
                found["ports"].append((fields[1], [float(value) for value in fields[2:]]))
            elif fields[0] == "cell" and len(fields) == 6:
                found["cells"][fields[1]].append([float(value) for value in fields[2:]])
            else:
                raise ValueError("unknown record")
        except ValueError as error:
            fail("%s line %d: %s: %r" % (path, number, error, line.strip()))
    if None in (found["source"], found["block"], found["die"]) or not found["macros"] or not found["cells"]:
        fail("%s lacks its source, block, die, macros or cells" % path)
    return found


class Lettering:
    """Text as bitmaps from KLayout's own screen fonts, since the view draws
    text at a fixed pixel size and never turns it. Each string is drawn once
    and its dark pixels come back as runs, one list a row from the top."""

    # Resolutions that select the view's small and large font
    RESOLUTIONS = {"small": 1.0, "large": 0.5}

    def __init__(self, db, lay):
        self.db = db
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("LETTERING")
        self.layer = self.layout.layer(1, 0)
        self.cell.shapes(self.layout.layer(2, 0)).insert(db.DBox(0, 0, 2000, 60))
        self.view = lay.LayoutView()
        self.view.show_layout(self.layout, False)
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-color", "#000000")):
            self.view.set_config(key, value)
        self.view.max_hier()
        self.view.clear_layers()
        node = lay.LayerPropertiesNode()
        node.source = "1/0@1"
        node.fill_color = 0x000000
        node.frame_color = 0xffffff
        node.dither_pattern = 0
        self.view.insert_layer(self.view.end_layers(), node)
        self.cache = {}

    def bitmap(self, string, font):
        if (string, font) in self.cache:
            return self.cache[(string, font)]
        db = self.db
        self.cell.shapes(self.layer).clear()
        text = db.DText(string, db.DTrans(0, False, 10.0, 30.0), 10.0, 0)
        text.valign = db.VAlign.VAlignCenter
        self.cell.shapes(self.layer).insert(text)
        pixels = self.view.get_pixels_with_options(2000, 60, 0, 1, self.RESOLUTIONS[font], db.DBox(0, 0, 2000, 60))
        rows = []
        for row in range(pixels.height()):
            dark = [column for column in range(pixels.width()) if pixels.pixel(column, row) & 0xff < 128]
            rows.append(dark)
        used = [index for index, dark in enumerate(rows) if dark]
        if not used:
            fail("the view drew no pixel of %r" % string)
        rows = rows[used[0]:used[-1] + 1]
        left = min(min(dark) for dark in rows if dark)
        right = max(max(dark) for dark in rows if dark)
        if right >= pixels.width() - 2:
            fail("%r is too long to letter" % string)
        runs = []
        for dark in rows:
            row_runs = []
            for column in dark:
                if row_runs and row_runs[-1][1] == column - left:
                    row_runs[-1][1] += 1
                else:
                    row_runs.append([column - left, column - left + 1])
            runs.append(row_runs)
        found = (right - left + 1, len(rows), runs)
        self.cache[(string, font)] = found
        return found


def shown_path(path):
    """The database inside the checkout, or from its level's folder on."""
    relative = os.path.relpath(os.path.abspath(path))
    if not relative.startswith(".."):
        return relative
    parts = os.path.abspath(path).split(os.sep)
    if "results" in parts[1:]:
        return os.sep.join(parts[parts.index("results", 1) - 1:])
    return path


# Picture layout, in pixels
TITLE_BAND = 56
SWATCH = 11
LEGEND_LINE = 18


def letter(shapes, lettering, string, x, y, scale, align="left", turned=False, font="small"):
    """Write string centred on y (on x when turned), in microns."""
    db = lettering.db
    width, height, runs = lettering.bitmap(string, font)
    along = {"left": 0, "center": width / 2, "right": width}[align] * scale
    for row, row_runs in enumerate(runs):
        for start, end in row_runs:
            if turned:
                box = db.DBox(x - height * scale / 2 + row * scale, y - along + start * scale,
                              x - height * scale / 2 + (row + 1) * scale, y - along + end * scale)
            else:
                box = db.DBox(x - along + start * scale, y + height * scale / 2 - (row + 1) * scale,
                              x - along + end * scale, y + height * scale / 2 - row * scale)
            shapes.insert(box)


def legend_width(lettering, entries):
    return SWATCH + 8 + max(lettering.bitmap(entry, "small")[0] for entry in entries)


def draw_heading(shapes, lettering, title, subtitle, x, y, scale):
    """Title and subtitle in the band of TITLE_BAND pixels above y."""
    letter(shapes, lettering, title, x, y + TITLE_BAND * scale * 0.62, scale, font="large")
    letter(shapes, lettering, subtitle, x, y + TITLE_BAND * scale * 0.2, scale)


def draw_legend(cell, text_shapes, lettering, entries, x, y, scale):
    """A swatch on its layer and a line of text for each (layer, text), down from y."""
    db = lettering.db
    for index, (layer, entry) in enumerate(entries):
        middle = y - (index + 0.5) * LEGEND_LINE * scale
        cell.shapes(layer).insert(db.DBox(x, middle - SWATCH * scale / 2, x + SWATCH * scale,
                                          middle + SWATCH * scale / 2))
        letter(text_shapes, lettering, entry, x + (SWATCH + 8) * scale, middle, scale)


def save_picture(lay, layout, styles, png, pixels_x, pixels_y, target):
    """Render (layer, colour, dither) in list order, later layers on top."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer, color, dither in styles:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = "%d/%d@1" % (info.layer, info.datatype)
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    os.makedirs(os.path.dirname(os.path.abspath(png)), exist_ok=True)
    view.save_image_with_options(png, pixels_x, pixels_y, 1, 1, 1.0, target, False)
    if not os.path.isfile(png) or os.path.getsize(png) == 0:
        fail("no picture written to %s" % png)


def draw(arguments):
    import klayout.db as db
    import klayout.lay as lay

    found = read_cells(arguments.cells)
    source, block, die, macros, ports, cells = (
        found[key] for key in ("source", "block", "die", "macros", "ports", "cells"))
    lettering = Lettering(db, lay)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(block)
    text_layer = layout.layer(2, 0)
    outline_layer = layout.layer(1, 0)

    # Colour the units in name order, then the fixed groups
    units = sorted(label for label in cells if label not in GROUPS)
    colors = {}
    for index, label in enumerate(units):
        colors[label] = UNIT_COLORS[index % len(UNIT_COLORS)]
    for label in GROUPS:
        colors[label] = GROUP_COLORS[label]
    order = units + [label for label in GROUPS if label in cells]
    entries = ["%s  %d" % (label, len(cells[label])) for label in order]

    # Size the picture in pixels: left margin for port names, the die, then the legend
    margin = 20
    left_margin = 50
    bottom_margin = 40
    die_pixels = arguments.width - left_margin - 2 * margin - legend_width(lettering, entries)
    if die_pixels < 100:
        fail("a picture %d pixels wide leaves no room for the die beside the legend" % arguments.width)
    scale = (die[2] - die[0]) / die_pixels
    title = "%s placement" % block + (", run %s" % arguments.run if arguments.run else "")
    subtitle = "cells by unit, from %s" % shown_path(source)
    pixels_x = max(arguments.width, left_margin + margin + max(lettering.bitmap(title, "large")[0],
                                                               lettering.bitmap(subtitle, "small")[0]))
    die_height = (die[3] - die[1]) / scale
    pixels_y = int(round(TITLE_BAND + max(die_height, len(entries) * LEGEND_LINE) + bottom_margin))
    origin_x = die[0] - left_margin * scale
    top_y = die[3] + TITLE_BAND * scale

    def write(string, x, y, align="left", turned=False):
        letter(top.shapes(text_layer), lettering, string, x, y, scale, align, turned)

    # Cells, one layer a group
    layers = {}
    for index, label in enumerate(order):
        layers[label] = layout.layer(100 + index, 0)
        shapes = top.shapes(layers[label])
        for values in cells[label]:
            shapes.insert(db.DBox(*values))

    # Outline the die and the macros and name each macro along its long side,
    # SRAMs by their wrapper's instance
    top.shapes(outline_layer).insert(db.DBox(*die))
    for name, master, values in macros:
        x0, y0, x1, y1 = values
        top.shapes(outline_layer).insert(db.DBox(x0, y0, x1, y1))
        label = name.split(".")[-1] if master.startswith("RM_") else "%s (%s)" % (name, master)
        turned = y1 - y0 > x1 - x0
        write(label, (x0 + x1) / 2, (y0 + y1) / 2, "center", turned)

    # Mark each port and name it outside the die
    for name, values in ports:
        x = (values[0] + values[2]) / 2
        y = (values[1] + values[3]) / 2
        mark = 5 * scale
        top.shapes(text_layer).insert(db.DBox(x - mark, y - mark, x + mark, y + mark))
        edges = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(edges, key=edges.get)
        if side == "west":
            write(name, x - 3 * mark, y, "right")
        elif side == "east":
            write(name, x + 3 * mark, y, "left")
        elif side == "south":
            write(name, x, y - 4 * mark, "center")
        else:
            write(name, x, y + 4 * mark, "center")

    # Title and source above the die, legend east of it
    draw_heading(top.shapes(text_layer), lettering, title, subtitle, die[0], die[3], scale)
    legend = [(layers[label], entry) for label, entry in zip(order, entries)]
    draw_legend(top, top.shapes(text_layer), lettering, legend, die[2] + margin * scale, die[3], scale)

    # Render cells and lettering solid, outlines hollow
    styles = [(layers[label], colors[label], 0) for label in order]
    styles += [(outline_layer, 0x000000, 1), (text_layer, 0x000000, 0)]
    target = db.DBox(origin_x, top_y - pixels_y * scale, origin_x + pixels_x * scale, top_y)
    save_picture(lay, layout, styles, arguments.png, pixels_x, pixels_y, target)
    say("%s, %d cells in %d groups, %d macros, wrote %s (%d x %d)" % (
        block, sum(len(values) for values in cells.values()), len(order), len(macros), arguments.png,
        pixels_x, pixels_y))


def main():
    parser = argparse.ArgumentParser(description="placement picture by unit")
    commands = parser.add_subparsers(dest="command", required=True)
    dumping = commands.add_parser("dump", help="write the cell list from a database (openroad -python)")
    dumping.add_argument("--odb", required=True)
    dumping.add_argument("--out", required=True)
    dumping.add_argument("--port", action="append", default=[], help="port to mark, by name")
    drawing = commands.add_parser("draw", help="draw the cell list (klayout module)")
    drawing.add_argument("--cells", required=True)
    drawing.add_argument("--png", required=True)
    drawing.add_argument("--run", help="run that made the database, for the title")
    drawing.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()
    try:
        if arguments.command == "dump":
            dump(arguments)
        else:
            draw(arguments)
    except SystemExit:
        raise
    except Exception as error:
        fail("%s: %s" % (type(error).__name__, error))
    return 0


if __name__ == "__main__":
    sys.exit(main())
