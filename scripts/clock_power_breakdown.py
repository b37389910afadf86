#!/usr/bin/env python3
# Clock power breakdown of one level

import argparse
import collections
import glob
import json
import os
import re
import sys

CLOCK_PORTS = ("clk", "fclk")
STAGES = ("trunk to engines", "root levels", "clock gates", "gate-to-leaf levels", "leaf buffers",
          "balancing and padding", "delay to engine arrival")

# Names that the flow's balancing and padding steps give their cells
DELAY_NAME = re.compile(r"^(clock_pad_delay\d*|clock_top\d+_delay\d*)$")
PADDING_NAME = re.compile(r"^(clkload\d+|clock_early_pad\d*|delaybuf_\d+.*)$")
COPY_NAME = re.compile(r"^(.+)_(split|clone)\d+$")


class Failure(Exception):
    pass


def progress(text):
    print("clock_power_breakdown: " + text, flush=True)


def need(path, what):
    if not path or not os.path.isfile(path):
        raise Failure("%s %s is missing" % (what, path))
    return path


# Liberty reader

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){};:,]|[^\s(){};:,"]+', text)


def liberty_parse(path):
    """Nested groups as dicts: type, args, attrs, groups."""
    with open(path) as handle:
        tokens = liberty_tokens(handle.read())
    root = {"type": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise Failure("%s: unbalanced braces" % path)
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < count else ""
        if following == ":":
            value = []
            index += 2
            while index + 1 < count and tokens[index] not in (";", "}") and not (value and tokens[index + 1] in (":", "(")):
                value.append(tokens[index].strip('"'))
                index += 1
            stack[-1]["attrs"][name] = " ".join(value)
            continue
        if following == "(":
            if ")" not in tokens[index + 2:index + 2000]:
                raise Failure("%s: no closing parenthesis after %s" % (path, name))
            close = tokens.index(")", index + 2)
            args = [word.strip('"') for word in tokens[index + 2:close] if word != ","]
            index = close + 1
            if index < count and tokens[index] == "{":
                group = {"type": name, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1]["attrs"].setdefault(name, args)
            continue
        raise Failure("%s: cannot parse near %r %r" % (path, name, following))
    if len(stack) != 1:
        raise Failure("%s: unbalanced braces at the end" % path)
    return root


def groups_of(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def table_at(table, slew):
    """A one-dimensional power table read at an input slew."""
    values = [float(word) for word in " ".join(table["attrs"]["values"]).replace(",", " ").split()]
    if "index_1" not in table["attrs"] or len(values) == 1:
        return values[0]
    points = [float(word) for word in " ".join(table["attrs"]["index_1"]).replace(",", " ").split()]
    if len(points) != len(values):
        raise Failure("power table of %d points and %d values" % (len(points), len(values)))
    if slew <= points[0]:
        return values[0]
    for low, high, first, second in zip(points, points[1:], values, values[1:]):
        if slew <= high:
            return first + (second - first) * (slew - low) / (high - low)
    return values[-1]


def holds(condition, state):
    """A Liberty when condition under a state of 0 and 1."""
    expression = condition
    for name in sorted(set(re.findall(r"[A-Za-z_]\w*", condition)), key=len, reverse=True):
        if name not in state:
            raise Failure("when %r names %s, which the held-data state leaves open" % (condition, name))
        expression = re.sub(r"\b%s\b" % name, str(state[name]), expression)
    expression = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ")
    if not re.fullmatch(r"[01()\s]*(?:(?:and|or|not)[01()\s]*)*", expression):
        raise Failure("when %r is not a plain condition" % condition)
    return bool(eval(expression))


def held_clock_energy(cell, pin, slew):
    """Mean energy per clock transition of a register with its data held, functional mode."""
    names = [child["args"][0] for child in groups_of(cell, "pin")]
    names += [word for group in groups_of(cell, "ff") + groups_of(cell, "latch") for word in group["args"]]
    # Weigh alike both stored values and both scan data values, with scan off,
    # set and reset inactive and D equal to Q, so that only the clock toggles.
    states = []
    for stored in (0, 1):
        for scan_data in (0, 1):
            state = {name: 0 for name in names}
            state.update({name: 1 for name in names if name.endswith("_B") or name.endswith("_N")})
            state.update({name: stored for name in ("D", "Q", "IQ")})
            state.update({name: 1 - stored for name in ("QN", "Q_N", "IQN")})
            state.update({"SCD": scan_data, "SCE": 0})
            states.append(state)
    entries = groups_of(pin, "internal_power")
    if not entries:
        raise Failure("%s/%s has no internal power" % (cell["args"][0], pin["args"][0]))
    energies = []
    for state in states:
        chosen = [entry for entry in entries if "when" in entry["attrs"] and holds(entry["attrs"]["when"], state)]
        chosen = chosen or [entry for entry in entries if "when" not in entry["attrs"]]
        if not chosen:
            raise Failure("%s/%s has no internal power for a held-data state" % (cell["args"][0], pin["args"][0]))
        parts = {table["type"]: table_at(table, slew) for table in chosen[0]["groups"]}
        energies.append((parts.get("rise_power", 0.0) + parts.get("fall_power", 0.0)) / 2.0)
    return sum(energies) / len(energies)


def read_liberty(path, slew, masters):
    """Area, pins and class of every cell, with register clock energy."""
    library = liberty_parse(path)
    libraries = groups_of(library, "library")
    if not libraries:
        raise Failure("%s holds no library" % path)
    top = libraries[0]
    unit = "".join(top["attrs"].get("capacitive_load_unit", [])).lower()
    volts = top["attrs"].get("voltage_unit", "").lower()
    if unit != "1pf" or volts != "1v":
        raise Failure("%s: units %r and %r, expected 1 pF and 1 V" % (path, unit, volts))
    for cell in groups_of(top, "cell"):
        name = cell["args"][0]
        pins = {}
        for pin in groups_of(cell, "pin"):
            pins[pin["args"][0]] = {"direction": pin["attrs"].get("direction", ""),
                                    "clock": pin["attrs"].get("clock", "") == "true",
                                    "function": pin["attrs"].get("function", ""),
                                    "group": pin}
        for bus in groups_of(cell, "bus"):
            for pin in groups_of(bus, "pin"):
                pins.setdefault(pin["args"][0], {"direction": pin["attrs"].get("direction", bus["attrs"].get("direction", "")),
                                                 "clock": False, "function": "", "group": pin})
            pins.setdefault(bus["args"][0], {"direction": bus["attrs"].get("direction", ""), "clock": False,
                                             "function": "", "group": bus})
        outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]
        inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
        kind = "logic"
        if "clock_gating_integrated_cell" in cell["attrs"]:
            kind = "gate"
        elif groups_of(cell, "ff") or groups_of(cell, "latch"):
            kind = "register"
        elif cell["attrs"].get("is_macro_cell") == "true" or groups_of(cell, "memory") or "RM_" in name[:3]:
            kind = "macro"
        elif len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[()\s]", "", pins[outputs[0]]["function"])
            if function == inputs[0]:
                kind = "buffer"
            elif function in ("!" + inputs[0], inputs[0] + "'"):
                kind = "inverter"
        elif not outputs:
            kind = "load"
        energy = None
        if kind == "register":
            clocks = [data["group"] for data in pins.values() if data["clock"]]
            if len(clocks) == 1:
                energy = held_clock_energy(cell, clocks[0], slew)
        masters[name] = {"area": float(cell["attrs"].get("area", "0") or 0), "kind": kind, "pins": pins,
                         "outputs": outputs, "inputs": inputs, "energy_pj": energy, "library": path}


# Flat netlist reader

def strip_name(word):
    word = word.strip()
    return word[1:].strip() if word.startswith("\\") else word


def read_netlist(path, masters):
    """Instances with their pin nets, and the ports."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances, ports = {}, {}
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement == "endmodule":
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        match = re.match(r"^module\s+(\S+)\s*\((.*)\)$", statement)
        if match:
            continue
        match = re.match(r"^(input|output|inout|wire)\s+(\[\d+:\d+\]\s*)?(.+)$", statement)
        if match:
            if match.group(1) != "wire":
                for name in match.group(3).split(","):
                    ports[strip_name(name)] = match.group(1)
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not match or match.group(1) not in masters:
            raise Failure("%s: cannot parse the statement %r" % (path, statement[:120]))
        master, name, body = match.group(1), strip_name(match.group(2)), match.group(3).strip()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)\s*,?", body):
            if net.startswith("{"):
                nets = [strip_name(word) for word in net[1:-1].split(",")]
                for offset, bit in enumerate(nets):
                    connections["%s[%d]" % (pin, len(nets) - 1 - offset)] = bit
            elif net:
                connections[pin] = strip_name(net)
        left = re.sub(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)\s*,?", "", body).strip()
        if left:
            raise Failure("%s: cannot parse the pins of %s: %r" % (path, name, left[:80]))
        instances[name] = {"master": master, "pins": connections}
    return instances, ports


# Tree tracing from the clock ports

def pin_direction(masters, master, pin):
    data = masters[master]["pins"].get(pin) or masters[master]["pins"].get(pin.split("[")[0])
    if data is None:
        raise Failure("%s has no pin %s in its Liberty" % (master, pin))
    return data


def trace(instances, ports, masters):
    """Clock cells, sinks and loads reached from the clock ports."""
    loads = collections.defaultdict(list)
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            if pin_direction(masters, instance["master"], pin)["direction"] != "output":
                loads[net].append((name, pin))
    cells, sinks, others = {}, [], []
    roots = [port for port in CLOCK_PORTS if port in ports]
    if not roots:
        raise Failure("the netlist has none of the clock ports %s" % ", ".join(CLOCK_PORTS))
    pending = [(port, None, port, False) for port in roots]
    while pending:
        net, parent, port, gated = pending.pop()
        for name, pin in loads.get(net, []):
            master = instances[name]["master"]
            data = masters[master]
            kind = data["kind"]
            if name in cells:
                raise Failure("%s is reached twice from the clock ports" % name)
            if kind in ("buffer", "inverter") or (kind == "gate" and data["pins"][pin]["clock"]):
                output = instances[name]["pins"].get(data["outputs"][0])
                cells[name] = {"master": master, "kind": kind, "parent": parent, "port": port, "gated": gated,
                               "input": net, "output": output, "children": [], "sinks": [], "loads": 0}
                if parent:
                    cells[parent]["children"].append(name)
                if output:
                    cells[name]["loads"] = len(loads.get(output, []))
                    pending.append((output, name, port, gated or kind == "gate"))
            elif kind in ("register", "macro") and data["pins"][pin.split("[")[0]]["clock"]:
                sinks.append({"instance": name, "pin": pin, "master": master, "kind": kind, "parent": parent,
                              "port": port, "gated": gated, "net": net})
                if parent:
                    cells[parent]["sinks"].append(len(sinks) - 1)
            elif kind == "load":
                others.append((name, master, net))
            else:
                raise Failure("cannot trace the clock %s into %s/%s (%s, %s)" % (port, name, pin, master, kind))
    return cells, sinks, others


# Stage of every clock cell

def classify(cells, sinks, block_sinks):
    """Stage of every clock cell, first rule that holds."""
    reaches_block = set()
    for index in block_sinks:
        name = sinks[index]["parent"]
        while name:
            reaches_block.add(name)
            name = cells[name]["parent"]
    taps = {cells[name]["output"] for name in reaches_block}
    inputs = collections.defaultdict(list)
    for name, cell in cells.items():
        inputs[(cell["input"], cell["master"])].append(name)

    for name, cell in cells.items():
        kind_of = [cells[child]["kind"] for child in cell["children"]]
        drives_sink = any(sinks[index]["kind"] == "register" or sinks[index]["kind"] == "macro" and index not in block_sinks
                          for index in cell["sinks"])
        copy = COPY_NAME.match(name)
        # Gates, their clones and split copies
        if cell["kind"] == "gate":
            stage = "clock gates"
        # Dummy loads, whose output drives nothing
        elif not cell["output"] or cell["loads"] == 0:
            stage = "balancing and padding"
        # Top stages toward the engines' register arrival
        elif DELAY_NAME.match(name):
            stage = "delay to engine arrival"
        # Every cell above an engine clock pin, and the roots hung on its taps
        elif name in reaches_block or cell["input"] in taps:
            stage = "trunk to engines"
        # Padding cells of the tree builder and of the flow's own steps
        elif PADDING_NAME.match(name):
            stage = "balancing and padding"
        # Copies split off a buffer on the same input net
        elif copy and copy.group(1) in inputs[(cell["input"], cell["master"])]:
            stage = "balancing and padding"
        # Drivers of register and SRAM clock pins
        elif drives_sink:
            stage = "leaf buffers"
        # A stage that drives exactly one buffer only adds delay
        elif cell["loads"] == 1 and kind_of in (["buffer"], ["inverter"]):
            stage = "balancing and padding"
        # Levels below a gate, and the ungated levels above the leaves
        elif cell["gated"]:
            stage = "gate-to-leaf levels"
        else:
            stage = "root levels"
        cell["stage"] = stage


# Power, activity and report inputs

def read_power(path):
    columns = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
    rows = {}
    with open(need(path, "power table")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in columns if column not in header]
        if missing:
            raise Failure("%s has no column %s" % (path, ", ".join(missing)))
        place = {column: header.index(column) for column in columns}
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                raise Failure("%s line %d: %d fields, expected %d" % (path, number, len(words), len(header)))
            try:
                rows[words[place["instance"]]] = {
                    "cell": words[place["cell"]],
                    **{column: float(words[place[column]]) for column in columns[2:]}}
            except ValueError:
                raise Failure("%s line %d: not a number in %r" % (path, number, line.strip()[:100]))
    if not rows:
        raise Failure("%s holds no instance" % path)
    return rows


def read_components(path):
    """Instance names and masters of the layout's DEF."""
    components = {}
    expected = None
    with open(need(path, "DEF")) as handle:
        for line in handle:
            if expected is None:
                match = re.match(r"^COMPONENTS (\d+) ;", line)
                if match:
                    expected = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if words and words[0] == "-":
                components[words[1].replace("\\", "")] = words[2]
    if expected is None or len(components) != expected:
        raise Failure("%s: %s components read, %s declared" % (path, len(components), expected))
    return components


def read_activity(path):
    found = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(need(path, "activity")) as handle:
        lines = handle.read().splitlines()
    # The file ends with the loop that hands the table to the timer
    end = next((number for number, line in enumerate(lines) if line.startswith("foreach ")), len(lines))
    tail = lines[end:]
    if "sta::set_power_pin_activity" not in "\n".join(tail) or any(line.startswith("set ") for line in tail):
        raise Failure("%s does not end with the loop that applies its activity" % path)
    for number, line in enumerate(lines[:end], 1):
        line = line.strip()
        if not line:
            continue
        match = pattern.match(line)
        if not match:
            raise Failure("%s line %d: cannot parse %r" % (path, number, line[:100]))
        found[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not found:
        raise Failure("%s sets no activity" % path)
    return found


def read_groups(path):
    """The sign-off's power group of each instance."""
    groups = {}
    with open(need(path, "sign-off clock log")) as handle:
        text = handle.read()
    # A later GROUP line wins, as in sign-off, so a register with a clocked
    # output counts as clock
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        groups[name] = group
    if "SCRIPT FINISHED" not in text or not groups:
        raise Failure("%s did not finish or lists no group" % path)
    return groups


def activity_of(activity, name, cell, masters):
    for pin in masters[cell["master"]]["outputs"] + masters[cell["master"]]["inputs"]:
        if "%s.%s" % (name, pin) in activity:
            return activity["%s.%s" % (name, pin)][0]
    return None


# Table output

def milliwatts(watts):
    return "%.3f" % (watts * 1e3)


def list_table(title, header, rows):
    lines = [".. list-table:: " + title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(value))
    return "\n".join(lines) + "\n"


def summed(names, power):
    parts = [0.0, 0.0, 0.0, 0.0]
    for name in names:
        row = power[name]
        parts[0] += row["internal_w"]
        parts[1] += row["switching_w"]
        parts[2] += row["leakage_w"]
        parts[3] += row["total_w"]
    return parts


def main():
    parser = argparse.ArgumentParser(description="Clock power of one level by size, stage and gating")
    parser.add_argument("--level", required=True, help="design name, for the titles")
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--netlist", help="flat netlist (default: SIGNOFF/layout/final.v)")
    parser.add_argument("--def", dest="def_file", help="final DEF of the layout (default: SIGNOFF/layout/final.def)")
    parser.add_argument("--liberty", help="standard-cell Liberty of the power corner")
    parser.add_argument("--block-report", action="append", default=[], metavar="MASTER=REPORT",
                        help="report.json of a hardened block placed at this level")
    parser.add_argument("--clock-slew", type=float, default=0.1, help="register clock slew in ns for the held-data estimate")
    parser.add_argument("--out", required=True, help="reStructuredText tables to write")
    args = parser.parse_args()

    try:
        report(args)
    except Failure as error:
        print("clock_power_breakdown: FAIL: %s" % error, flush=True)
        sys.exit(1)


def report(args):
    signoff = args.signoff.rstrip("/")
    netlist = args.netlist or os.path.join(signoff, "layout", "final.v")
    layout = args.def_file or os.path.join(signoff, "layout", "final.def")
    liberty = args.liberty or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lib",
                                           "sg13g2_stdcell_typ_1p20V_25C.lib")
    macro_libs = sorted(glob.glob(os.path.join(signoff, "power", "macro*.lib")))
    for path, what in [(netlist, "netlist"), (layout, "DEF"), (liberty, "Liberty"), (os.path.join(signoff, "report.json"), "report")]:
        need(path, what)

    # Read the libraries
    masters = {}
    progress("reading %s" % liberty)
    read_liberty(liberty, args.clock_slew, masters)
    for path in macro_libs:
        progress("reading %s" % path)
        read_liberty(path, args.clock_slew, masters)

    # Read the netlist and trace the clocks
    progress("reading %s" % netlist)
    instances, ports = read_netlist(netlist, masters)
    progress("%d instances, %d ports" % (len(instances), len(ports)))
    cells, sinks, others = trace(instances, ports, masters)
    block_reports = {}
    for item in args.block_report:
        if "=" not in item:
            raise Failure("--block-report %s is not MASTER=REPORT" % item)
        master, path = item.split("=", 1)
        with open(need(path, "block report")) as handle:
            block_reports[master] = json.load(handle)["figures"]
    block_sinks = {index for index, sink in enumerate(sinks) if sink["master"] in block_reports}
    unknown = sorted({sink["master"] for sink in sinks if sink["kind"] == "macro"
                      and not sink["master"].startswith("RM_") and sink["master"] not in block_reports})
    if unknown:
        raise Failure("clock pins of the blocks %s, but no --block-report for them" % ", ".join(unknown))
    progress("traced %d clock cells, %d clock pins, %d diode loads from %s"
             % (len(cells), len(sinks), len(others), ", ".join(sorted({cell["port"] for cell in cells.values()}))))
    classify(cells, sinks, block_sinks)

    # Read power, activity and the sign-off figures
    progress("reading %s" % os.path.join(signoff, "power", "instances.tsv"))
    power = read_power(os.path.join(signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
    groups = read_groups(os.path.join(signoff, "power", "clocks.log"))
    with open(os.path.join(signoff, "report.json")) as handle:
        figures = json.load(handle).get("figures", {})
    for key in ("power_mw", "clock_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if key not in figures:
            raise Failure("report.json has no figure %s" % key)
    missing = sorted(set(instances) - set(power))
    if missing:
        raise Failure("%d instances of the netlist are not in instances.tsv, such as %s" % (len(missing), missing[0]))

    # Match every placed instance to its power row
    progress("reading %s" % layout)
    components = read_components(layout)
    if set(components) != set(power):
        lost = sorted(set(components) ^ set(power))
        raise Failure("instances.tsv holds %d rows, the DEF %d components, %d names differ, such as %s"
                      % (len(power), len(components), len(lost), lost[0]))
    mismatched = [name for name in instances if power[name]["cell"] != instances[name]["master"]]
    if mismatched:
        raise Failure("instances.tsv names another cell for %s" % mismatched[0])

    # Look up the activity of every clock cell and pin
    for name, cell in cells.items():
        cell["activity"] = activity_of(activity, name, cell, masters)
        if cell["activity"] is None:
            raise Failure("no activity for the clock cell %s" % name)
    for sink in sinks:
        key = "%s.%s" % (sink["instance"], sink["pin"])
        if key not in activity:
            raise Failure("no activity for the clock pin %s" % key)
        sink["activity"] = activity[key][0]

    tree = list(cells)
    total = summed(tree, power)
    blocks = sorted({sinks[index]["instance"] for index in block_sinks})
    out = []
    out.append(".. Generated by scripts/clock_power_breakdown.py from %s (power/instances.tsv, power/clocks.log, "
               "activity/activity.tcl, report.json), %s, %s and %s.\n" % (signoff, netlist, layout, liberty))

    # Sum by cell master
    by_master = collections.defaultdict(list)
    for name in tree:
        by_master[cells[name]["master"]].append(name)
    rows = []
    for master, names in sorted(by_master.items(), key=lambda item: -summed(item[1], power)[3]):
        parts = summed(names, power)
        rows.append([master, len(names), "%.1f" % (len(names) * masters[master]["area"]),
                     milliwatts(parts[0]), milliwatts(parts[1]), milliwatts(parts[3])])
    rows.append(["all", len(tree), "%.1f" % sum(masters[cells[name]["master"]]["area"] for name in tree),
                 milliwatts(total[0]), milliwatts(total[1]), milliwatts(total[3])])
    out.append(list_table("%s clock tree by cell (mW, total with leakage)" % args.level,
                          ["Cell", "Count", "Area (um2)", "Internal", "Switching", "Total"], rows))
    progress("by cell: " + ", ".join("%s %s" % (row[0], row[5]) for row in rows))

    # Sum by stage
    rows = []
    for stage in STAGES:
        names = [name for name in tree if cells[name]["stage"] == stage]
        if not names:
            continue
        parts = summed(names, power)
        sizes = collections.Counter(cells[name]["master"].replace("sg13g2_", "") for name in names)
        rows.append([stage, len(names), ", ".join("%d %s" % (count, master) for master, count in sizes.most_common()),
                     "%.1f" % (sum(cells[name]["loads"] for name in names) / len(names)),
                     "%.1f" % sum(masters[cells[name]["master"]]["area"] for name in names),
                     milliwatts(parts[0]), milliwatts(parts[1]), milliwatts(parts[3]),
                     "%.1f" % (100 * parts[3] / total[3])])
    if sum(row[1] for row in rows) != len(tree):
        raise Failure("the stages hold %d cells of %d" % (sum(row[1] for row in rows), len(tree)))
    out.append(list_table("%s clock tree by stage (mW, total with leakage)" % args.level,
                          ["Stage", "Count", "Cells", "Loads per cell", "Area (um2)", "Internal", "Switching", "Total",
                           "Share (%)"], rows))
    progress("by stage: " + ", ".join("%s %s" % (row[0], row[7]) for row in rows))

    # Split gated from free-running cells
    rows = []
    for label, test in (("free-running buffers", lambda cell: not cell["gated"] and cell["kind"] != "gate"),
                        ("clock gates", lambda cell: cell["kind"] == "gate"),
                        ("gated buffers", lambda cell: cell["gated"] and cell["kind"] != "gate")):
        for port in sorted({cell["port"] for cell in cells.values()}):
            names = [name for name in tree if test(cells[name]) and cells[name]["port"] == port]
            if not names:
                continue
            parts = summed(names, power)
            mean = sum(cells[name]["activity"] for name in names) / len(names)
            below = [sink for sink in sinks if sink["parent"] in names]
            rows.append([label, port, len(names), "%.3g" % mean, "%.1f" % (100 * mean / activity[port][0]),
                         len(below), milliwatts(parts[0]), milliwatts(parts[1]), milliwatts(parts[3])])
    out.append(list_table("%s clock cells, gated and free-running (mW, output transitions per second)" % args.level,
                          ["Cells", "Clock", "Count", "Mean activity", "Of the port's (%)", "Clock pins driven",
                           "Internal", "Switching", "Total"], rows))
    progress("gating: " + ", ".join("%s %s %s" % (row[0], row[1], row[8]) for row in rows))

    # Add up what no sizing removes
    leaf_drivers = sorted({sink["parent"] for index, sink in enumerate(sinks) if index not in block_sinks and sink["parent"]})
    direct = [sink for index, sink in enumerate(sinks) if index not in block_sinks and not sink["parent"]]
    leaf_switching = sum(power[name]["switching_w"] for name in leaf_drivers)
    registers = [sink for sink in sinks if sink["kind"] == "register"]
    register_clock = 0.0
    for sink in registers:
        energy = masters[sink["master"]]["energy_pj"]
        if energy is None:
            raise Failure("no held-data clock energy for %s" % sink["master"])
        register_clock += energy * 1e-12 * sink["activity"]
    register_internal = sum(power[name]["internal_w"] for name in {sink["instance"] for sink in registers})
    memories = sorted({sink["instance"] for index, sink in enumerate(sinks) if sink["kind"] == "macro" and index not in block_sinks})
    memory_internal = sum(power[name]["internal_w"] for name in memories)
    gated_registers = sum(1 for sink in registers if sink["gated"])
    rows = [["switching of the nets on register and SRAM clock pins (wire and pin load)", len(leaf_drivers), milliwatts(leaf_switching)],
            ["register clock pins, internal, data held (Liberty, %.2f ns slew)" % args.clock_slew, len(registers),
             milliwatts(register_clock)],
            ["sum", "", milliwatts(leaf_switching + register_clock)],
            ["for reference: registers' whole internal power, data switching included", len(registers),
             milliwatts(register_internal)],
            ["for reference: SRAMs' whole internal power, accesses included", len(memories), milliwatts(memory_internal)]]
    if direct:
        raise Failure("%d clock pins hang on a port with no buffer, such as %s" % (len(direct), direct[0]["instance"]))
    out.append(list_table("%s clock power that no sizing removes (mW)" % args.level, ["Part", "Count", "Power"], rows))
    progress("leaf nets %s mW on %d drivers, register clock pins %s mW (%d registers, %d gated)"
             % (milliwatts(leaf_switching), len(leaf_drivers), milliwatts(register_clock), len(registers), gated_registers))

    # Check the totals against sign-off
    signoff_group = [name for name, group in groups.items() if group == "clock"]
    macros = {name for name, instance in instances.items() if masters[instance["master"]]["kind"] == "macro"}
    signoff_group = [name for name in signoff_group if name not in macros]
    unknown = [name for name in signoff_group if name not in power]
    if unknown:
        raise Failure("the sign-off clock group names %s, which instances.tsv has not" % unknown[0])
    group_total = summed(signoff_group, power)[3]
    if abs(group_total * 1e3 - figures["clock_power_mw"]) > 0.01 * figures["clock_power_mw"]:
        raise Failure("the sign-off clock group sums to %.3f mW, report.json says %.3f mW"
                      % (group_total * 1e3, figures["clock_power_mw"]))
    only_tree = [name for name in tree if name not in set(signoff_group)]
    only_group = [name for name in signoff_group if name not in cells]
    block_power = sum(block_reports[instances[name]["master"]]["power_mw"] for name in blocks) / 1e3
    block_clock = sum(block_reports[instances[name]["master"]]["clock_power_mw"] for name in blocks) / 1e3
    own = summed(power, power)
    level_total = own[3] + block_power
    for key, value in (("power_mw", level_total), ("internal_power_mw", own[0]), ("switching_power_mw", own[1]),
                       ("leakage_power_mw", own[2])):
        if abs(value * 1e3 - figures[key]) > 0.01 * max(figures[key], 1e-6):
            raise Failure("instances.tsv and the blocks sum to %.3f mW, report.json's %s is %.3f mW"
                          % (value * 1e3, key, figures[key]))
    if abs(sum(summed([row for row in tree if cells[row]["stage"] == stage], power)[3] for stage in STAGES) - total[3]) \
            > 0.01 * total[3]:
        raise Failure("the stages do not add up to the tree")
    stage_of_extra = collections.Counter(cells[name]["stage"] for name in only_tree)
    rows = [["clock tree traced here", len(tree), milliwatts(total[3])],
            ["sign-off clock group (instances.tsv)", len(signoff_group), milliwatts(group_total)],
            ["report.json clock_power_mw", "", "%.3f" % figures["clock_power_mw"]],
            ["in the tree, not in the group" + "".join(" (%d %s)" % (count, stage) for stage, count in stage_of_extra.items()),
             len(only_tree), milliwatts(summed(only_tree, power)[3])],
            ["in the group, not in the tree", len(only_group), milliwatts(summed(only_group, power)[3])],
            ["level's own cells (instances.tsv)", len(power), milliwatts(own[3])]]
    if blocks:
        rows.append(["hardened blocks, each its own run's power_mw (clock_power_mw %.3f each)"
                     % (block_clock * 1e3 / len(blocks)), len(blocks), milliwatts(block_power)])
    rows.append(["level total", "", milliwatts(level_total)])
    rows.append(["report.json power_mw", "", "%.3f" % figures["power_mw"]])
    out.append(list_table("%s totals against the sign-off figures (mW)" % args.level, ["Figure", "Count", "Power"], rows))
    progress("tree %s mW, sign-off clock group %s mW, clock_power_mw %.3f, level %s mW, power_mw %.3f"
             % (milliwatts(total[3]), milliwatts(group_total), figures["clock_power_mw"], milliwatts(level_total),
                figures["power_mw"]))
    if only_group:
        progress("in the sign-off clock group but not traced: " + ", ".join(sorted(only_group)[:5]))

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    progress("wrote %s" % args.out)
    print("clock_power_breakdown: PASS", flush=True)


if __name__ == "__main__":
    main()
