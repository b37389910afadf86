#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import fnmatch
import re
import sys

# Rules of each level. Utilization is standard-cell area over the rows, which
# are the core less the macros and their keep-outs. The tolerance covers the
# drift of an RTL that is not yet frozen: the outline is derived again at RTL
# freeze, and a miss beyond it means that the outline is stale.
LEVELS = {
    "cfar_engine": {
        "utilization_pct": 52.0,
        "utilization_tolerance_pct": 4.0,
        "max_routing_layer": "Metal5",
        "port_edges": {"*": "west"},
        "port_order": ["disp_wr_*", "disp_*", "clk|rst_n", "res_*", "scan_*|test_mode"],
        "macro_facing": {
            "RM_IHPSG13_2P_256x32_c2_bm_bist": "south",
            "RM_IHPSG13_1P_256x32_c2_bm_bist": "north",
        },
        "scan_chains": 4,
        "scan_in": "scan_in",
        "scan_out": "scan_out",
        "scan_data_pin": "SCD",
        "scan_enable_pin": "SCE",
        "scan_enable_port": "scan_en",
        "scan_output_pin": "Q",
    },
}


# Levels that keep their rules beside their flow settings
RULES_FILE = "flow/{level}/floorplan_rules.json"


def level_rules(level):
    if level in LEVELS:
        return LEVELS[level]
    import json
    import os
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    return json.load(open(os.path.join(root, RULES_FILE.format(level=level))))[level]


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, ok, detail):
        print("check_floorplan: %-12s %s  %s" % (name, "PASS" if ok else "FAIL", detail))
        if not ok:
            self.failed += 1


def read_config(path):
    """Plain NAME = value settings of a flow config."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def edge_of(block, box):
    die = block.getDieArea()
    sides = {
        "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
    }
    return min(sides, key=sides.get)


def is_signal(net_or_term):
    return net_or_term.getSigType() not in ("POWER", "GROUND")


def check_utilization(checks, block, rules):
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        cell_area += master.getWidth() * master.getHeight()
    row_area = 0
    for row in block.getRows():
        box = row.getBBox()
        row_area += box.dx() * box.dy()
    if row_area == 0:
        checks.report("utilization", False, "no rows")
        return
    value = 100.0 * cell_area / row_area
    if "utilization_max_pct" in rules:
        checks.report("utilization", value <= rules["utilization_max_pct"],
                      "%.1f%% (%.0f um2 of cells over %.0f um2 of rows), at most %.0f%%"
                      % (value, um(block, um(block, cell_area)), um(block, um(block, row_area)),
                         rules["utilization_max_pct"]))
        return
    target = rules["utilization_pct"]
    tolerance = rules["utilization_tolerance_pct"]
    checks.report("utilization", abs(value - target) <= tolerance,
                  "%.1f%% (%.0f um2 of cells over %.0f um2 of rows), target %.0f%% +- %.0f"
                  % (value, um(block, um(block, cell_area)), um(block, um(block, row_area)), target, tolerance))


def check_keepouts(checks, block, halo):
    halo_x, halo_y = (round(h * block.getDbUnitsPerMicron()) for h in halo)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    problems = []
    for macro in macros:
        box = macro.getBBox()
        zone = (box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y)
        for row in block.getRows():
            rbox = row.getBBox()
            if rbox.xMin() < zone[2] and zone[0] < rbox.xMax() and rbox.yMin() < zone[3] and zone[1] < rbox.yMax():
                problems.append("row %s enters the keep-out of %s" % (row.getName(), macro.getName()))
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            ibox = inst.getBBox()
            if ibox.xMin() < zone[2] and zone[0] < ibox.xMax() and ibox.yMin() < zone[3] and zone[1] < ibox.yMax():
                problems.append("%s lies in the keep-out of %s" % (inst.getName(), macro.getName()))
    checks.report("keep-outs", not problems,
                  "; ".join(problems[:5]) if problems else
                  "%d macros, %.1f x %.1f um clear of rows and cells" % (len(macros), halo[0], halo[1]))


def check_macros(checks, block, rules):
    core = block.getCoreArea()
    core_x = (core.xMin() + core.xMax()) / 2
    core_y = (core.yMin() + core.yMax()) / 2
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        box = inst.getBBox()
        xs, ys = [], []
        for iterm in inst.getITerms():
            if not is_signal(iterm.getMTerm()):
                continue
            pin = iterm.getBBox()
            xs.append((pin.xMin() + pin.xMax()) / 2)
            ys.append((pin.yMin() + pin.yMax()) / 2)
        center_x = (box.xMin() + box.xMax()) / 2
        center_y = (box.yMin() + box.yMax()) / 2
        pin_x = sum(xs) / len(xs) - center_x
        pin_y = sum(ys) / len(ys) - center_y
        if abs(pin_y) * (box.xMax() - box.xMin()) >= abs(pin_x) * (box.yMax() - box.yMin()):
            facing = "north" if pin_y > 0 else "south"
        else:
            facing = "east" if pin_x > 0 else "west"
        toward_core = pin_x * (core_x - center_x) + pin_y * (core_y - center_y) > 0
        wanted = rules["macro_facing"].get(master.getName())
        named = [side for pattern, side in rules["macro_facing"].items() if re.search(pattern, inst.getName())]
        if named:
            # A macro whose pins face a shared channel may face away from the core's centre
            wanted = named[0]
            toward_core = True
        ok = toward_core and (wanted is None or wanted == facing) and inst.getPlacementStatus() in ("FIRM", "LOCKED")
        checks.report("macro", ok, "%s %s at (%.1f, %.1f) %s, signal pins face %s%s, status %s"
                      % (inst.getName(), master.getName(), um(block, box.xMin()), um(block, box.yMin()),
                         inst.getOrient(), facing, "" if wanted is None else " (want %s)" % wanted,
                         inst.getPlacementStatus()))


def check_arrangement(checks, block, rules):
    """Outline, macro orientation and halves, the engine stack and the spine."""
    die = block.getDieArea()
    width, height = um(block, die.dx()), um(block, die.dy())
    low_w, high_w = rules["outline_um"]["width"]
    low_h, high_h = rules["outline_um"]["height"]
    checks.report("outline", low_w <= width <= high_w and low_h <= height <= high_h,
                  "%.1f x %.1f um, wanted %g-%g x %g-%g" % (width, height, low_w, high_w, low_h, high_h))

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    core = block.getCoreArea()
    middle_y = (core.yMin() + core.yMax()) / 2
    for pattern, orient in rules["macro_orientation"].items():
        found = [inst for inst in macros if re.search(pattern, inst.getName())]
        wrong = ["%s %s" % (inst.getName(), inst.getOrient()) for inst in found if inst.getOrient() != orient]
        checks.report("orientation", len(found) == 1 and not wrong, "%s: %d found, want %s%s"
                      % (pattern, len(found), orient, "; " + ", ".join(wrong) if wrong else ""))
    for pattern, half in rules.get("macro_half", {}).items():
        found = [inst for inst in macros if re.search(pattern, inst.getName())]
        centre = [(inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 for inst in found]
        ok = len(found) == 1 and (centre[0] < middle_y) == (half == "south")
        checks.report("macro half", ok, "%s in the %s half" % (pattern, half))

    stack = rules["engine_stack"]
    engines = []
    for pattern in stack["instances"]:
        engines += [inst for inst in macros if re.search(pattern, inst.getName())]
    boxes = [inst.getBBox() for inst in engines]
    ordered = all(boxes[i].yMax() <= boxes[i + 1].yMin() for i in range(len(boxes) - 1))
    channels = [um(block, boxes[i + 1].yMin() - boxes[i].yMax()) for i in range(len(boxes) - 1)]
    aligned = len(set(box.xMin() for box in boxes)) == 1
    checks.report("engine stack", len(engines) == len(stack["instances"]) and ordered and aligned
                  and all(c <= stack["channel_max_um"] for c in channels),
                  "%d engines south to north, one column, channels %s um (at most %g)"
                  % (len(engines), " ".join("%.2f" % c for c in channels), stack["channel_max_um"]))

    west = min(inst.getBBox().xMin() for inst in macros if fnmatch.fnmatchcase(inst.getName(), rules["cells_west_of"]))
    stray = [inst.getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced() and inst.getBBox().xMax() > west]
    checks.report("spine", not stray, "%s" % ("; ".join(stray[:5]) if stray else
                  "every cell west of the engines, x < %.1f um" % um(block, west)))


def check_port_places(checks, block, rules):
    """Ports in one half of their edge, or near a corner."""
    die = block.getDieArea()
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        box = bterm.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        for pattern, half in rules.get("port_half", {}).items():
            if fnmatch.fnmatchcase(name, pattern) and (y < (die.yMin() + die.yMax()) / 2) != (half == "south"):
                wrong.append("%s not in the %s half" % (name, half))
        for pattern, (corner, reach) in rules.get("port_corner", {}).items():
            corner_x = die.xMin() if "west" in corner else die.xMax()
            corner_y = die.yMin() if "south" in corner else die.yMax()
            if fnmatch.fnmatchcase(name, pattern) and um(block, abs(x - corner_x) + abs(y - corner_y)) > reach:
                wrong.append("%s %.0f um from the %s corner" % (name, um(block, abs(x - corner_x) + abs(y - corner_y)), corner))
    checks.report("port places", not wrong, "; ".join(wrong[:8]) if wrong else
                  "halves %s, corners %s" % (sorted(rules.get("port_half", {})), sorted(rules.get("port_corner", {}))))


def check_ports(checks, block, rules):
    wrong = []
    order = []
    for bterm in block.getBTerms():
        if not is_signal(bterm):
            continue
        name = bterm.getName()
        box = bterm.getBBox()
        if box.xMin() == box.xMax() and box.yMin() == box.yMax() and box.xMin() == 0:
            wrong.append("%s has no pin" % name)
            continue
        edge = edge_of(block, box)
        wanted = None
        for pattern, side in rules["port_edges"].items():
            if fnmatch.fnmatchcase(name, pattern):
                wanted = side
        if wanted and edge != wanted:
            wrong.append("%s on the %s edge" % (name, edge))
        order.append(((box.yMin() + box.yMax()) / 2, (box.xMin() + box.xMax()) / 2, name))
    checks.report("port sides", not wrong, "; ".join(wrong[:8]) if wrong else
                  "%d signal ports where the rules put them" % len(order))

    # Group order along the edge, south to north or west to east
    if rules.get("port_order"):
        groups = []
        for _, _, name in sorted(order):
            base = re.sub(r"\[\d+\]$", "", name)
            for index, patterns in enumerate(rules["port_order"]):
                if any(fnmatch.fnmatchcase(base, p) for p in patterns.split("|")):
                    if not groups or groups[-1] != index:
                        groups.append(index)
                    break
            else:
                groups.append(-1)
        ok = groups == sorted(set(groups)) and -1 not in groups
        checks.report("port order", ok, "groups along the edge %s, wanted %s"
                      % (groups, list(range(len(rules["port_order"])))))


def check_layers(checks, block, tech, rules, settings):
    wanted = rules["max_routing_layer"]
    configured = settings.get("MAX_ROUTING_LAYER")
    checks.report("layer config", configured == wanted,
                  "MAX_ROUTING_LAYER = %s, the level's rule %s" % (configured, wanted))
    top = tech.findLayer(wanted).getRoutingLevel()
    high = []
    for bterm in block.getBTerms():
        if not is_signal(bterm):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    high.append("%s on %s" % (bterm.getName(), box.getTechLayer().getName()))
    for net in block.getNets():
        if not is_signal(net) or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.append("net %s on %s" % (net.getName(), layer.getName()))
                break
    checks.report("layers", not high, "; ".join(high[:5]) if high else
                  "no signal pin or wire above %s" % wanted)


def trace_forward(net, data_pin, out_port_prefix, depth=0):
    """Scan inputs and ports reached from a net through buffers."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        mterm = iterm.getMTerm().getName()
        if mterm == data_pin:
            found.append(("flop", inst))
            continue
        if inst.getMaster().isBlock():
            if re.fullmatch(r"scan_in\[\d+\]", mterm):
                found.append(("macro", iterm))
            continue
        inputs = [t for t in inst.getITerms() if t.isInputSignal() and t.getNet() is not None]
        outputs = [t for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
        if len(inputs) == 1 and len(outputs) == 1 and depth < 32:
            found.extend(trace_forward(outputs[0].getNet(), data_pin, out_port_prefix, depth + 1))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith(out_port_prefix + "["):
            found.append(("port", bterm))
    return found


def trace_back_to_port(net, depth=0):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inputs = [t for t in iterm.getInst().getITerms() if t.isInputSignal() and t.getNet() is not None]
            if len(inputs) == 1 and depth < 32:
                return trace_back_to_port(inputs[0].getNet(), depth + 1)
    return None


def check_scan(checks, block, rules):
    data_pin = rules["scan_data_pin"]
    flops = [inst for inst in block.getInsts() if inst.getMaster().findMTerm(data_pin) is not None]
    # Spare flops stay outside the chains until a change wires them
    plain = [inst.getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().findMTerm(data_pin) is None
             and inst.getMaster().findMTerm("RESET_B") is not None and inst.getMaster().findMTerm("D") is not None]
    spares = [name for name in plain if name.startswith("spare_")]
    plain = [name for name in plain if not name.startswith("spare_")]
    checks.report("scan flops", not plain, "%d scan flops, %d spare flops outside the chains%s" % (
        len(flops), len(spares), "; not scan: %s" % plain[:5] if plain else ", no other plain flop"))

    enables = [inst.getName() for inst in flops
               if inst.findITerm(rules["scan_enable_pin"]).getNet() is None
               or trace_back_to_port(inst.findITerm(rules["scan_enable_pin"]).getNet()) != rules["scan_enable_port"]]
    checks.report("scan enable", not enables, "%s on %s" % (
        "every scan flop" if not enables else "%d flops not" % len(enables), rules["scan_enable_port"]))

    seen = set()
    for chain in range(rules["scan_chains"]):
        start = block.findBTerm("%s[%d]" % (rules["scan_in"], chain))
        if start is None or start.getNet() is None:
            checks.report("scan chain", False, "%s[%d] is missing or open" % (rules["scan_in"], chain))
            continue
        net = start.getNet()
        length = 0
        problem = None
        passed = []
        last = None
        while True:
            reached = trace_forward(net, data_pin, rules["scan_out"])
            if len(reached) != 1:
                problem = "%d scan loads after %d flops" % (len(reached), length)
                break
            kind, item = reached[0]
            if kind == "macro":
                # Pass through a hardened block from its scan input k to its scan output k
                inst, pin = item.getInst(), item.getMTerm().getName()
                through = re.fullmatch(re.escape(rules["scan_in"]) + r"\[(\d+)\]", pin)
                wanted = rules.get("scan_through_macros", {}).get(inst.getName(), [])
                if through is None or int(through.group(1)) >= len(wanted) or wanted[int(through.group(1))] != chain:
                    problem = "reaches %s/%s, which the rules don't give chain %d" % (inst.getName(), pin, chain)
                    break
                passed.append(inst.getName())
                net = inst.findITerm("%s[%s]" % (rules["scan_out"], through.group(1))).getNet()
                if net is None:
                    problem = "%s/%s[%s] is open" % (inst.getName(), rules["scan_out"], through.group(1))
                    break
                continue
            if kind == "port":
                if item.getName() != "%s[%d]" % (rules["scan_out"], chain):
                    problem = "ends on %s" % item.getName()
                break
            if item.getName() in seen:
                problem = "%s is on two chains or in a loop" % item.getName()
                break
            seen.add(item.getName())
            last = item.getName()
            length += 1
            q = item.findITerm(rules["scan_output_pin"])
            if q.getNet() is None:
                problem = "%s has an open output" % item.getName()
                break
            net = q.getNet()
        if problem is None and last and fnmatch.fnmatchcase(last, rules.get("scan_avoid_last", "")):
            problem = "ends on %s" % last
        checks.report("scan chain", problem is None, "%s[%d] to %s[%d]: %d flops%s%s" % (
            rules["scan_in"], chain, rules["scan_out"], chain, length,
            " through " + " ".join(passed) if passed else "", "" if problem is None else ", " + problem))
    left = len(flops) - len(seen)
    checks.report("scan cover", left == 0, "%d of %d scan flops on the chains" % (len(seen), len(flops)))


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Run it in OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py ...")
    parser.add_argument("--level", required=True, help="cfar_engine, or a level with %s" % RULES_FILE)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    rules = level_rules(args.level)
    settings = read_config(args.config)
    for key in ("MAX_ROUTING_LAYER", "MACRO_PLACE_HALO", "SCAN_CHAINS"):
        if key not in settings:
            print("check_floorplan: %s sets no %s" % (args.config, key))
            return 2
    chains = sum(int(last) - int(first) + 1
                 for first, last in re.findall(r":(\d+)-(\d+)", settings["SCAN_CHAINS"]))
    chains += sum(len(through) for through in rules.get("scan_through_macros", {}).values())
    for clock, numbers in rules.get("scan_chain_clocks", {}).items():
        if "%s:%d-%d" % (clock, min(numbers), max(numbers)) not in settings["SCAN_CHAINS"].split():
            print("check_floorplan: SCAN_CHAINS %s gives %s no chains %d-%d"
                  % (settings["SCAN_CHAINS"], clock, min(numbers), max(numbers)))
            return 1
    if chains != rules["scan_chains"]:
        print("check_floorplan: SCAN_CHAINS gives %d chains, the level's rule %d" % (chains, rules["scan_chains"]))
        return 1

    db = odb.dbDatabase.create()
    print("check_floorplan: reading %s" % args.odb)
    if odb.read_db(db, args.odb) is None or db.getChip() is None:
        print("check_floorplan: can't read %s" % args.odb)
        return 2
    block = db.getChip().getBlock()
    halo = [float(v) for v in settings["MACRO_PLACE_HALO"].split()]

    checks = Checks()
    check_utilization(checks, block, rules)
    check_keepouts(checks, block, halo)
    check_macros(checks, block, rules)
    if "engine_stack" in rules:
        check_arrangement(checks, block, rules)
        check_port_places(checks, block, rules)
    check_ports(checks, block, rules)
    check_layers(checks, block, db.getTech(), rules, settings)
    check_scan(checks, block, rules)
    print("check_floorplan: %s, %d failed" % ("FAIL" if checks.failed else "PASS", checks.failed))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    try:
        import odb
    except ImportError:
        print("check_floorplan: run me with 'openroad -python -exit'")
        sys.exit(2)
    sys.exit(main())
