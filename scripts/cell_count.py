# Cell count per level and over all levels

import argparse
import collections
import os
import re
import sys

import odb

CATEGORIES = (
    ("logic", "logic"),
    ("clock", "clock tree"),
    ("hold", "hold buffers"),
    ("repair", "other repair buffers"),
    ("spare", "spare cells"),
    ("tap", "tap cells"),
    ("fill", "fill and decap"),
    ("antenna", "antenna cells"),
    ("tie", "tie cells"),
    ("sram", "SRAM macros"),
    ("engine", "hardened engines"),
    ("unknown", "no category"),
)
PHYSICAL = ("tap", "fill", "antenna")
MACROS = ("sram", "engine")

# Same rule as the hold buffer check: repair_timing names its hold buffers
# "hold<N>", the top's engine input step its delay cells
# "engine_input_hold<N>" and the engine's ECO "eco_hold_<N>", and no other
# step uses these names.
HOLD_NAME = re.compile(r"^(hold\d+|engine_input_hold\d+|eco_hold_\d+)$")

# Spare cells and the tie cells that hold their inputs are named
# "spare_c<cluster>_..." by the flow
SPARE_NAME = re.compile(r"^spare_")

# The tree builder's own names. Every one of them must land in the clock tree
# category, otherwise the net rule below has missed part of a tree.
TREE_NAME = re.compile(r"^(clkbuf_|clkload\d|delaybuf_)")
SRAM_MASTER = re.compile(r"^RM_IHPSG13_")
DECAP_MASTER = re.compile(r"decap")

# The LEF holds no cell function, so buffers of the synthesized netlist are
# told by the kit's master names
BUFFER_MASTER = re.compile(r"_(buf|dlygate\w*)_\d+$")

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "parameter", "localparam",
                "supply0", "supply1", "tri", "defparam", "genvar", "integer"}
TOKEN = re.compile(r"\\\S+|/\*.*?\*/|//[^\n]*|\(\*.*?\*\)|\"(?:[^\"\\]|\\.)*\"|[A-Za-z_][\w$]*|\S", re.S)
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)$")


class Failure(Exception):
    pass


def say(text):
    print("cell_count: " + text)
    sys.stdout.flush()


def plain(name):
    return name.lstrip("\\") if name.startswith("\\") else name.replace("\\", "")


def signal_terms(instance):
    inputs = []
    outputs = []
    for term in instance.getITerms():
        mterm = term.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        if mterm.getIoType() == "OUTPUT":
            outputs.append(term)
        else:
            inputs.append(term)
    return inputs, outputs


def on_clock(term):
    net = term.getNet()
    return net is not None and net.getSigType() == "CLOCK"


# Netlist parsing

def read_netlist(path):
    if not os.path.isfile(path):
        raise Failure("no netlist %s" % path)
    tokens = [token for token in TOKEN.findall(open(path, errors="replace").read())
              if not token.startswith(("/*", "//", "(*"))]
    modules = collections.OrderedDict()
    position = 0

    def skip_past(stop):
        nonlocal position
        depth = 0
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif token == stop and depth == 0:
                return
        raise Failure("%s ends inside a statement (file cut short?)" % path)

    try:
        while position < len(tokens):
            if tokens[position] != "module":
                raise Failure("%s: expected module, found %r at token %d" % (path, tokens[position], position))
            name = plain(tokens[position + 1])
            position += 2
            skip_past(";")
            cells = []
            while tokens[position] != "endmodule":
                token = tokens[position]
                if token in DECLARATIONS:
                    skip_past(";")
                    continue
                if not IDENTIFIER.match(token):
                    raise Failure("%s: module %s, unexpected %r at token %d" % (path, name, token, position))

                # Cell instance: type, optional parameters, name, connections
                kind = plain(token)
                position += 1
                if tokens[position] == "#":
                    position += 1
                    skip_past(")")
                if not IDENTIFIER.match(tokens[position]) or tokens[position + 1] != "(":
                    raise Failure("%s: module %s, cannot parse the instance of %s at token %d"
                                  % (path, name, kind, position))
                cells.append((kind, plain(tokens[position])))
                position += 1
                skip_past(";")
            position += 1
            modules[name] = cells
    except IndexError:
        raise Failure("%s ends inside a module (file cut short?)" % path)
    if not modules:
        raise Failure("%s holds no module" % path)
    return modules


def flatten(modules, top):
    leaves = collections.Counter()
    names = set()

    def walk(module, prefix, depth):
        if depth > 50:
            raise Failure("module %s instantiates itself" % module)
        for kind, name in modules[module]:
            if kind in modules:
                walk(kind, prefix + name + "/", depth + 1)
            else:
                leaves[kind] += 1
                names.add(prefix + name)

    walk(top, "", 0)
    return leaves, names


def synthesized(database, block, path):
    modules = read_netlist(path)
    top = block.getName()
    if top not in modules:
        raise Failure("%s has no module %s (modules: %s)" % (path, top, ", ".join(modules)))
    counts = {"cells": 0, "buffers": 0, "ties": 0, "macros": 0}
    leaves, names = flatten(modules, top)
    for kind, count in leaves.items():
        master = database.findMaster(kind)
        if master is None:
            raise Failure("%s: cell %s is in no library of the database" % (path, kind))
        if master.isBlock():
            counts["macros"] += count
            continue
        counts["cells"] += count
        terms = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
        if BUFFER_MASTER.search(kind):
            counts["buffers"] += count
        elif terms and all(mterm.getIoType() == "OUTPUT" for mterm in terms):
            counts["ties"] += count
    if counts["cells"] == 0:
        raise Failure("%s: module %s holds no standard cell" % (path, top))
    return counts, names


# Placed instances

def categorize(instance, level, engine_name, synthesized_names):
    master = instance.getMaster()
    kind = master.getType()
    if master.isBlock():
        if SRAM_MASTER.match(master.getName()):
            return "sram"
        if level == "top" and master.getName() == engine_name:
            return "engine"
        return "unknown"
    if kind == "CORE_WELLTAP":
        return "tap"
    if SPARE_NAME.match(instance.getName()):
        return "spare"
    if master.isFiller() or kind == "CORE_SPACER" or DECAP_MASTER.search(master.getName()):
        return "fill"
    if kind == "CORE_ANTENNACELL":
        return "antenna"
    if kind in ("CORE_TIEHIGH", "CORE_TIELOW"):
        return "tie"
    if kind != "CORE":
        return "unknown"
    inputs, outputs = signal_terms(instance)
    if outputs and not inputs:
        return "tie"
    if not outputs:
        return "unknown"
    if HOLD_NAME.match(instance.getName()):
        return "hold"

    # A cell driving a clock net, or a dummy load hanging on one
    if any(on_clock(term) for term in outputs):
        return "clock"
    if len(inputs) == 1 and on_clock(inputs[0]) and not any(term.getNet() for term in outputs):
        return "clock"

    # A one-input cell that synthesis did not make was added by a repair step
    if len(inputs) == 1 and len(outputs) == 1 and plain(instance.getName()) not in synthesized_names:
        return "repair"
    return "logic"


def count_level(level, path, netlist, engine_name):
    if not os.path.isfile(path):
        raise Failure("%s, no database %s" % (level, path))
    # Read the database, then its synthesized netlist
    say("%s, reading %s" % (level, path))
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Failure("%s, %s holds no block" % (level, path))
    block = chip.getBlock()

    say("%s, reading %s" % (level, netlist))
    synth, synthesized_names = synthesized(database, block, netlist)
    say("%s, synthesized %d cells (%d buffers, %d ties) and %d macros" %
        (level, synth["cells"], synth["buffers"], synth["ties"], synth["macros"]))

    # Sort every instance into its category
    counts = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    problems = []
    unplaced = 0
    stray_tree = 0
    other_tree = collections.Counter()
    new_logic = 0
    for instance in block.getInsts():
        category = categorize(instance, level, engine_name, synthesized_names)
        counts[category] += 1
        masters[category][instance.getMaster().getName()] += 1
        if not instance.isPlaced():
            unplaced += 1
        if TREE_NAME.match(instance.getName()) and category != "clock":
            stray_tree += 1
        if category == "clock" and not TREE_NAME.match(instance.getName()):
            other_tree[instance.getMaster().getName()] += 1
        if category == "logic" and plain(instance.getName()) not in synthesized_names:
            new_logic += 1

    # Report the masters of each category
    for category, title in CATEGORIES:
        if masters[category]:
            listed = ", ".join("%s %d" % item for item in sorted(masters[category].items()))
            if category == "fill" or len(listed) > 160:
                listed = "%d masters" % len(masters[category])
            say("%s, %-20s %7d  (%s)" % (level, title, counts[category], listed))
    say("%s, %d clock tree cells are not named by the tree builder (%s)" % (
        level, sum(other_tree.values()), ", ".join("%s %d" % item for item in sorted(other_tree.items())) or "none"))
    say("%s, %d logic cells are not in the synthesized netlist (cloned, resized under a new name or"
        " added by an ECO)" % (level, new_logic))

    # Collect what makes the count fail
    if counts["unknown"]:
        problems.append("%s, %d instances fit no category: %s" % (level, counts["unknown"], ", ".join(
            "%s %d" % item for item in sorted(masters["unknown"].items()))))
    if unplaced:
        problems.append("%s, %d instances are not placed" % (level, unplaced))
    if stray_tree:
        problems.append("%s, %d instances named by the tree builder are outside the clock tree" % (level, stray_tree))
    return block.getName(), counts, synth, problems


def table(levels, copies):
    def column(values):
        engine, top = values
        return "%8d %8d %17d" % (engine, top, top + copies * engine)

    def summed(counts, categories):
        return sum(counts[category] for category in categories)

    engine, top = levels["engine"], levels["top"]
    every = [category for category, _ in CATEGORIES]
    cells = [category for category in every if category not in MACROS + ("unknown",)]

    # List the categories, then the sums over them
    rows = ["%-50s %8s %8s %17s" % ("Placed instances", "engine", "top", "top + %d x engine" % copies)]
    for category, title in CATEGORIES:
        if category == "unknown" and not (engine[0]["unknown"] or top[0]["unknown"]):
            continue
        rows.append("%-50s %s" % (title, column([level[0][category] for level in (engine, top)])))
    for title, chosen in (
            ("total placed, macros included", every),
            ("standard cells", cells),
            ("without tap, fill and antenna", [c for c in cells if c not in PHYSICAL]),
            ("without tap, fill, antenna and spare cells", [c for c in cells if c not in PHYSICAL + ("spare",)]),
            ("without tap, fill, antenna, clock, hold and spares",
             [c for c in cells if c not in PHYSICAL + ("clock", "hold", "spare")])):
        rows.append("%-50s %s" % (title, column([summed(level[0], chosen) for level in (engine, top)])))

    # Add the synthesized counts
    rows.append("")
    rows.append("%-50s %8s %8s %17s" % ("Synthesized netlist", "engine", "top", "top + %d x engine" % copies))
    rows.append("%-50s %s" % ("cells, macros aside", column([level[1]["cells"] for level in (engine, top)])))
    rows.append("%-50s %s" % ("cells, buffers and ties aside",
                              column([level[1]["cells"] - level[1]["buffers"] - level[1]["ties"]
                                      for level in (engine, top)])))
    rows.append("%-50s %s" % ("macros", column([level[1]["macros"] for level in (engine, top)])))
    return rows


def main():
    parser = argparse.ArgumentParser(description="cell count per level and over all levels")
    parser.add_argument("--engine", required=True, help="engine's routed database")
    parser.add_argument("--engine-synth", required=True, help="engine's synthesized netlist")
    parser.add_argument("--top", required=True, help="top's routed database")
    parser.add_argument("--top-synth", required=True, help="top's synthesized netlist")
    parser.add_argument("--engine-run", help="run name of the engine database, for the heading")
    parser.add_argument("--top-run", help="run name of the top database, for the heading")
    parser.add_argument("--out", help="text file for the table")
    arguments = parser.parse_args()

    # Count the engine first, for the name of its instances in the top
    problems = []
    levels = {}
    engine_name = None
    try:
        engine_name, counts, synth, found = count_level("engine", arguments.engine, arguments.engine_synth, None)
        levels["engine"] = (counts, synth)
        problems += found
        _, counts, synth, found = count_level("top", arguments.top, arguments.top_synth, engine_name)
        levels["top"] = (counts, synth)
        problems += found
    except Failure as error:
        say("FAIL, %s" % error)
        return 1
    except Exception as error:
        say("FAIL, cannot count: %s" % error)
        return 1

    # Count the engine once per instance of it in the top
    copies = levels["top"][0]["engine"]
    if copies == 0:
        problems.append("top, no instance of %s" % engine_name)
    say("top, %d instances of %s" % (copies, engine_name))

    # Print the table and write it out
    heading = "Made by scripts/cell_count.py from engine %s(%s) and top %s(%s)" % (
        arguments.engine_run + " " if arguments.engine_run else "", arguments.engine,
        arguments.top_run + " " if arguments.top_run else "", arguments.top)
    rows = [heading, ""] + table(levels, copies)
    for problem in problems:
        say("FAIL, " + problem)
    verdict = "FAIL" if problems else "PASS"
    rows += ["", "cell_count: %s" % verdict]
    print("\n".join(rows))
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as output:
            output.write("\n".join(rows) + "\n")
        say("table written to %s" % arguments.out)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
