#!/usr/bin/env python3
# Hand-off views of one level, two releases

import argparse
import collections
import json
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
TABLE_KINDS = {"cell_rise": "delay", "cell_fall": "delay", "rise_transition": "transition",
               "fall_transition": "transition", "rise_constraint": "constraint", "fall_constraint": "constraint"}
POWER_GROUPS = ("leakage_power", "internal_power")
# Liberty times are in ns and LEF coordinates in um, both written to 0.001 at most
TOLERANCE = 0.0005


def say(text):
    print("handoff_compare: " + text)
    sys.stdout.flush()


def fail(text):
    say("FAIL, " + text)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    with open(path) as stream:
        return stream.read()


# LEF of one macro: size, pins with their shapes and antenna values, obstructions

def read_lef(path, level):
    say("reading %s" % path)
    lines = read_text(path).splitlines()
    macro = None
    pins = collections.OrderedDict()
    obstructions = collections.Counter()
    pin = None
    in_port = in_obs = False
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]

        def bad(reason):
            fail("%s line %d: %s: %s" % (path, number, reason, line.strip()))

        if macro is None:
            if keyword == "MACRO":
                if len(words) < 2:
                    bad("macro without a name")
                if words[1] == level:
                    macro = {"size": None}
            continue
        if keyword not in ("MACRO", "PIN", "PORT", "OBS", "END") and words[-1] != ";":
            bad("statement without its closing ;")
        if keyword in ("DIRECTION", "USE", "LAYER") and len(words) != 3:
            bad("%s takes exactly one value" % keyword)
        if in_port or in_obs:
            if keyword == "END":
                in_port = in_obs = False
                layer = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    bad("shape before its layer")
                values = words[1:-1]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                try:
                    points = tuple(round(float(word), 3) for word in values)
                except ValueError:
                    bad("shape with a coordinate that is not a number")
                if keyword == "RECT" and len(points) != 4 or len(points) % 2:
                    bad("shape with %d coordinates" % len(points))
                if in_port:
                    pin["shapes"].append((layer, keyword) + points)
                else:
                    obstructions[layer] += 1
            elif keyword not in ("CLASS", "WIDTH", "VIA", "DESIGNRULEWIDTH"):
                bad("unknown statement in a %s" % ("port" if in_port else "obstruction"))
            continue
        if pin is not None:
            if keyword == "END":
                if len(words) < 2 or words[1] != pin["name"]:
                    bad("pin %s ends here under another name" % pin["name"])
                pins[pin["name"]] = pin
                pin = None
            elif keyword == "PORT":
                in_port = True
                layer = None
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword.startswith("ANTENNA"):
                if keyword == "ANTENNAMODEL":
                    pin["antennas"][(keyword, "")] = words[1]
                else:
                    on_layer = words[words.index("LAYER") + 1] if "LAYER" in words else ""
                    pin["antennas"][(keyword, on_layer)] = words[1]
            elif keyword not in ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                                 "MUSTJOIN"):
                bad("unknown statement in pin %s" % pin["name"])
            continue
        if keyword == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                bad("SIZE without its two sides")
            try:
                macro["size"] = (float(words[1]), float(words[3]))
            except ValueError:
                bad("SIZE that is not a number")
        elif keyword == "PIN":
            if len(words) < 2:
                bad("pin without a name")
            pin = {"name": words[1], "direction": None, "use": None, "shapes": [],
                   "antennas": collections.OrderedDict()}
        elif keyword == "OBS":
            in_obs = True
            layer = None
        elif keyword == "END" and len(words) > 1 and words[1] == level:
            break
        elif keyword not in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "DENSITY"):
            bad("unknown statement in macro %s" % level)
    else:
        if macro is None:
            fail("%s holds no macro %s" % (path, level))
        fail("%s ends inside macro %s" % (path, level))
    if macro["size"] is None:
        fail("%s gives macro %s no SIZE" % (path, level))
    if not pins:
        fail("%s gives macro %s no pins" % (path, level))
    for item in pins.values():
        if not item["shapes"]:
            fail("%s gives pin %s no shape" % (path, item["name"]))
        item["shapes"].sort()
    macro["pins"] = pins
    macro["obstructions"] = obstructions
    say("%s: %g x %g um, %d pins, %d obstruction shapes" % (
        level, macro["size"][0], macro["size"][1], len(pins), sum(obstructions.values())))
    return macro


def compare_lef(old, new, show):
    failures = []

    say("footprint")
    if any(abs(a - b) > TOLERANCE for a, b in zip(old["size"], new["size"])):
        failures.append("SIZE %g BY %g became %g BY %g" % (old["size"] + new["size"]))
    else:
        say("  SIZE %g BY %g in both" % old["size"])
    missing = [name for name in old["pins"] if name not in new["pins"]]
    added = [name for name in new["pins"] if name not in old["pins"]]
    if missing:
        failures.append("pins gone (%d): %s" % (len(missing), " ".join(missing[:show])))
    if added:
        failures.append("pins added (%d): %s" % (len(added), " ".join(added[:show])))
    common = [name for name in old["pins"] if name in new["pins"]]
    moved = [name for name in common if old["pins"][name]["shapes"] != new["pins"][name]["shapes"]]
    for name in moved[:show]:
        before = old["pins"][name]["shapes"]
        after = new["pins"][name]["shapes"]
        say("  pin %s: %s became %s" % (name, "; ".join(" ".join(map(str, shape)) for shape in before[:2]),
                                          "; ".join(" ".join(map(str, shape)) for shape in after[:2])))
    if moved:
        failures.append("pins with other shapes (%d): %s" % (len(moved), " ".join(moved[:show])))
    turned = [name for name in common
              if (old["pins"][name]["direction"], old["pins"][name]["use"])
              != (new["pins"][name]["direction"], new["pins"][name]["use"])]
    if turned:
        failures.append("pins with another direction or use (%d): %s" % (len(turned), " ".join(turned[:show])))
    if not failures:
        say("  %d pins, same names and shapes in both" % len(common))

    say("obstructions")
    if old["obstructions"] == new["obstructions"]:
        say("  same shape count on every layer")
    for layer in sorted(set(old["obstructions"]) | set(new["obstructions"])):
        if old["obstructions"][layer] != new["obstructions"][layer]:
            say("  %s: %d shapes, now %d" % (layer, old["obstructions"][layer], new["obstructions"][layer]))

    say("antennas")
    changed = [name for name in common if old["pins"][name]["antennas"] != new["pins"][name]["antennas"]]
    for name in changed[:show]:
        before = old["pins"][name]["antennas"]
        after = new["pins"][name]["antennas"]
        for key in sorted(set(before) | set(after)):
            if before.get(key) != after.get(key):
                say("  %s %s %s: %s, now %s" % (name, key[0], key[1], before.get(key, "none"), after.get(key, "none")))
    if len(changed) > show:
        say("  and %d pins more" % (len(changed) - show))
    say("  %d of %d pins with other antenna values" % (len(changed), len(common)))
    return failures


# Liberty of one cell: area, pin capacitances, timing and power tables

TOKEN = re.compile(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]|\n')


def tokenize(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == "\n":
            line += 1
            if tokens and tokens[-1][0] != "\n":
                tokens.append(("\n", line - 1))
            continue
        tokens.append((token, line))
    return tokens


def parse_liberty(path):
    say("reading %s" % path)
    tokens = tokenize(path)
    position = 0

    def peek(skip_lines=True):
        index = position
        while skip_lines and index < len(tokens) and tokens[index][0] == "\n":
            index += 1
        return (tokens[index] if index < len(tokens) else (None, tokens[-1][1] if tokens else 0)), index

    def bad(line, reason):
        fail("%s line %d: %s" % (path, line, reason))

    def body(closing):
        nonlocal position
        items = []
        while True:
            (token, line), position = peek()
            if token is None:
                if closing:
                    bad(line, "the file ends inside a group")
                return items
            if token == "}":
                if not closing:
                    bad(line, "a } closes no group")
                position += 1
                return items
            if token == ";":
                position += 1
                continue
            if token in "(){}:,":
                bad(line, "cannot parse '%s' here" % token)
            name = token
            position += 1
            (token, line), position = peek()
            if token == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position][0] not in (";", "\n", "}"):
                    value.append(tokens[position][0])
                    position += 1
                if not value:
                    bad(line, "attribute %s has no value" % name)
                items.append(("attribute", name, " ".join(value).strip('"')))
            elif token == "(":
                position += 1
                arguments = []
                while True:
                    if position >= len(tokens):
                        bad(line, "the file ends inside the arguments of %s" % name)
                    token = tokens[position][0]
                    position += 1
                    if token == ")":
                        break
                    if token in ("(", "{", "}", ";"):
                        bad(tokens[position - 1][1], "cannot parse '%s' in the arguments of %s" % (token, name))
                    if token not in (",", "\n"):
                        arguments.append(token.strip('"'))
                (token, line), index = peek()
                if token == "{":
                    position = index + 1
                    items.append(("group", name, arguments, body(True)))
                else:
                    items.append(("complex", name, arguments))
            else:
                bad(line, "cannot parse statement %s" % name)

    items = body(False)
    libraries = [item for item in items if item[0] == "group" and item[1] == "library"]
    if len(libraries) != 1:
        fail("%s holds %d library groups, not one" % (path, len(libraries)))
    return libraries[0]


def attributes(group):
    return {item[1]: item[2] for item in group[3] if item[0] == "attribute"}


def numbers(path, arguments):
    try:
        return [float(value) for argument in arguments for value in argument.replace(",", " ").split()]
    except ValueError:
        fail("%s: a table value is not a number: %s" % (path, " ".join(arguments)[:80]))


def flatten_liberty(path, library, level):
    cells = [item for item in library[3] if item[0] == "group" and item[1] == "cell" and item[2][:1] == [level]]
    if len(cells) != 1:
        fail("%s holds %d cells named %s, not one" % (path, len(cells), level))
    cell = cells[0]
    area = attributes(cell).get("area")
    if area is None:
        fail("%s gives cell %s no area" % (path, level))
    capacitance = {}
    tables = collections.OrderedDict()
    power = collections.OrderedDict()

    def visit_pin(pin):
        name = pin[2][0] if pin[2] else "?"
        settings = attributes(pin)
        if "capacitance" in settings:
            capacitance[name] = float(settings["capacitance"])
        for item in pin[3]:
            if item[0] != "group":
                continue
            if item[1] == "pin":
                visit_pin(item)
            elif item[1] == "timing" or item[1] in POWER_GROUPS:
                arc = attributes(item)
                key = (name, arc.get("related_pin", "-"), arc.get("timing_type", item[1]), arc.get("when", ""))
                target = tables if item[1] == "timing" else power
                if item[1] == "leakage_power" and "value" in arc:
                    target[key + ("value",)] = [float(arc["value"])]
                for table in item[3]:
                    if table[0] != "group":
                        continue
                    values = [entry for entry in table[3] if entry[0] == "complex" and entry[1] == "values"]
                    if len(values) != 1:
                        fail("%s: table %s of %s from %s has %d value lists" % (path, table[1], name, key[1], len(values)))
                    full = key + (table[1],)
                    while full in target:
                        full = full[:-1] + (full[-1] + "'",)
                    target[full] = numbers(path, values[0][2])

    for item in cell[3]:
        if item[0] == "group" and item[1] in ("pin", "bus"):
            visit_pin(item)
        elif item[0] == "group" and item[1] in POWER_GROUPS:
            settings = attributes(item)
            power[(level, "-", item[1], settings.get("when", ""), "value")] = [float(settings.get("value", "nan"))]
    if not tables:
        fail("%s gives cell %s no timing table" % (path, level))
    say("  area %s, %d pin capacitances, %d timing tables, %d power tables" % (
        area, len(capacitance), len(tables), len(power)))
    return {"area": float(area), "capacitance": capacitance, "tables": tables, "power": power}


def describe(key):
    pin, related, kind, when, table = key
    return "%s from %s, %s%s %s" % (pin, related, kind, " when " + when if when else "", table)


def compare_tables(label, old, new, show):
    gone = [key for key in old if key not in new]
    added = [key for key in new if key not in old]
    for key in gone[:show]:
        say("  %s table gone: %s" % (label, describe(key)))
    for key in added[:show]:
        say("  %s table added: %s" % (label, describe(key)))
    by_kind = collections.defaultdict(list)
    for key in old:
        if key not in new:
            continue
        kind = TABLE_KINDS.get(key[4].rstrip("'"), key[4].rstrip("'"))
        if len(old[key]) != len(new[key]):
            by_kind[kind].append((float("inf"), key, old[key][0], new[key][0]))
            continue
        change = max(abs(a - b) for a, b in zip(old[key], new[key]))
        index = max(range(len(old[key])), key=lambda i: abs(old[key][i] - new[key][i]))
        by_kind[kind].append((change, key, old[key][index], new[key][index]))
    for kind in sorted(by_kind):
        entries = by_kind[kind]
        moved = sorted((entry for entry in entries if entry[0] > TOLERANCE), key=lambda entry: -entry[0])
        say("  %s %s: %d of %d tables differ by over %g" % (label, kind, len(moved), len(entries), TOLERANCE))
        for change, key, before, after in moved[:show]:
            say("    %s: %g, now %g" % (describe(key), before, after))
    return len(gone) + len(added) + sum(1 for entries in by_kind.values() for entry in entries if entry[0] > TOLERANCE)


def compare_liberty(old_path, new_path, level, show):
    old = flatten_liberty(old_path, parse_liberty(old_path), level)
    new = flatten_liberty(new_path, parse_liberty(new_path), level)
    differences = 0
    if abs(old["area"] - new["area"]) > TOLERANCE:
        say("  area %g, now %g" % (old["area"], new["area"]))
        differences += 1
    loads = [(abs(old["capacitance"][pin] - new["capacitance"].get(pin, float("nan"))), pin)
             for pin in old["capacitance"] if pin in new["capacitance"]]
    loads = sorted((entry for entry in loads if entry[0] > 0.00005), reverse=True)
    say("  %d of %d pin capacitances differ" % (len(loads), len(old["capacitance"])))
    for change, pin in loads[:show]:
        say("    %s: %g pF, now %g pF" % (pin, old["capacitance"][pin], new["capacitance"][pin]))
    differences += len(loads)
    differences += compare_tables("timing", old["tables"], new["tables"], show)
    if old["power"] or new["power"]:
        differences += compare_tables("power", old["power"], new["power"], show)
    else:
        say("  no power groups in either Liberty")
    return differences


# Power figures of both sign-off runs

def compare_power(old_path, new_path):
    figures = []
    for path in (old_path, new_path):
        try:
            report = json.loads(read_text(path))
        except ValueError as error:
            fail("%s is no JSON: %s" % (path, error))
        values = {key: value for key, value in report.get("figures", {}).items() if key.endswith("power_mw")}
        if "power_mw" not in values:
            fail("%s has no power_mw figure" % path)
        figures.append(values)
    say("power from sign-off, mW: %s against %s" % (old_path, new_path))
    for key in sorted(figures[0]):
        if key in figures[1]:
            before = figures[0][key]
            after = figures[1][key]
            say("  %-26s %9.3f %9.3f  %+.3f" % (key, before, after, after - before))


def main():
    parser = argparse.ArgumentParser(description="Compare one level's hand-off views of two releases")
    parser.add_argument("--level", required=True, help="macro and cell name")
    parser.add_argument("--old", required=True, help="the level's folder in the earlier hand-off")
    parser.add_argument("--new", required=True, help="the level's folder in the later hand-off")
    parser.add_argument("--old-report", help="report.json of the earlier sign-off")
    parser.add_argument("--new-report", help="report.json of the later sign-off")
    parser.add_argument("--show", type=int, default=8, help="differences listed of each kind")
    arguments = parser.parse_args()
    if bool(arguments.old_report) != bool(arguments.new_report):
        fail("give both reports or neither")
    level = arguments.level

    say("%s: %s against %s" % (level, arguments.new, arguments.old))
    old_lef = read_lef(os.path.join(arguments.old, level + ".lef"), level)
    new_lef = read_lef(os.path.join(arguments.new, level + ".lef"), level)
    failures = compare_lef(old_lef, new_lef, arguments.show)

    differences = 0
    for corner in CORNERS:
        say("Liberty, %s corner" % corner)
        name = "%s_%s.lib" % (level, corner)
        differences += compare_liberty(os.path.join(arguments.old, name), os.path.join(arguments.new, name),
                                       level, arguments.show)

    if arguments.old_report:
        compare_power(arguments.old_report, arguments.new_report)

    if failures:
        for failure in failures:
            say("footprint: " + failure)
        fail("the footprint of %s differs" % level)
    say("PASS, footprint of %s unchanged, %d Liberty differences listed above" % (level, differences))


if __name__ == "__main__":
    main()
