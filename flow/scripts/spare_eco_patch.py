#!/usr/bin/env python3
"""Functional ECO onto spare cells"""

import argparse
import json
import math
import os
import random
import re
import subprocess
import sys
import tempfile

CHUNK = 2048
BIASES = [1, 2, 3, 4, 5, -1, -2, -3, -4, -5]
WIDTH = CHUNK * len(BIASES) * 3
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"spare_eco_patch: FAIL, {message}")
    sys.exit(1)


# Liberty
def liberty_function(text):
    """Turn a Liberty function into a Python expression over pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^&|']|\s+|[01]", text)
    out = []
    for token in tokens:
        if token.isspace():
            continue
        if token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "!":
            out.append("~")
        elif token == "'":
            # postfix negation binds to the operand just before it
            if out and out[-1] == ")":
                depth = 0
                for index in range(len(out) - 1, -1, -1):
                    if out[index] == ")":
                        depth += 1
                    elif out[index] == "(":
                        depth -= 1
                        if depth == 0:
                            out.insert(index, "~")
                            break
            else:
                out.insert(len(out) - 1, "~")
        elif token in ("(", ")"):
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("M")
        else:
            out.append(f"v['{token}']")
    return "".join(out)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = {"inputs": [], "outputs": {}, "next_state": None, "clock_gate": False, "latch": False}
            if "clock_gating_integrated_cell" in body:
                cell["clock_gate"] = True
            if re.search(r"\n\s*latch\s*\(", body):
                cell["latch"] = True
            ff = re.search(r'\n\s*ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', body, re.S)
            state_names = {}
            if ff:
                state_names = {ff.group(1): False, ff.group(2): True}
                next_state = re.search(r'next_state\s*:\s*"([^"]+)"', ff.group(3))
                cell["next_state"] = liberty_function(next_state.group(1)) if next_state else None
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_start = pin.end()
                depth = 1
                pin_index = pin_start
                while depth and pin_index < len(body):
                    if body[pin_index] == "{":
                        depth += 1
                    elif body[pin_index] == "}":
                        depth -= 1
                    pin_index += 1
                pin_body = body[pin_start:pin_index]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                direction = direction.group(1)
                function = re.search(r'\n\s*function\s*:\s*"([^"]+)"', pin_body)
                if direction == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction == "output":
                    text_function = function.group(1).strip() if function else None
                    if text_function in state_names:
                        cell["outputs"][pin.group(1)] = ("state", state_names[text_function])
                    elif text_function and not cell["latch"] and not cell["clock_gate"]:
                        cell["outputs"][pin.group(1)] = ("logic", liberty_function(text_function))
                    else:
                        cell["outputs"][pin.group(1)] = ("free", None)
            if name not in cells:
                cells[name] = cell
    return cells


# Netlists
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    ports = {"input": [], "output": []}
    instances = {}
    assigns = []
    for statement in re.split(r";", body):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            rest = statement[len(head):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for name in width.group(3).split(","):
                    name = clean(name)
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.setdefault(head, []).append(f"{name}[{bit}]")
            else:
                for name in rest.split(","):
                    ports.setdefault(head, []).append(clean(name))
            continue
        if head in ("wire", "reg", "supply0", "supply1"):
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((clean(left), clean(right)))
            continue
        cell_match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not cell_match:
            fail(f"unparsed statement in {path}: {statement[:120]}")
        cell, name, connections = cell_match.groups()
        instances[clean(name)] = (cell, read_pins(connections + " "))
    return ports, instances, assigns


def read_pins(text):
    """Read .PIN(net) and .BUS({msb, ..., lsb}) connections, bit by bit."""
    pins = {}
    index = 0
    while True:
        match = re.compile(r"\.(\w+)\s*\(").search(text, index)
        if not match:
            return pins
        index = match.end()
        items = []
        item = ""
        while True:
            char = text[index]
            if char == "\\":
                end = re.compile(r"\s").search(text, index).end()
                item += text[index:end]
                index = end
                continue
            index += 1
            if char == ")":
                break
            if char in "{}":
                continue
            if char == ",":
                items.append(item)
                item = ""
                continue
            item += char
        items.append(item)
        items = [clean(item) for item in items if clean(item)]
        if len(items) == 1:
            pins[match.group(1)] = items[0]
        else:
            for bit, net in enumerate(reversed(items)):
                pins[f"{match.group(1)}[{bit}]"] = net


def normal_constant(net):
    if net in ("1'b0", "1'h0", "0"):
        return "1'b0"
    if net in ("1'b1", "1'h1", "1"):
        return "1'b1"
    return net


class Design:
    """A flat netlist with its cells' functions, simulated on shared variables."""

    def __init__(self, label, path, library, holds):
        self.label = label
        self.ports, self.instances, assigns = read_netlist(path)
        self.library = library
        self.drivers = {}
        self.loads = {}
        self.assigns = {}
        for left, right in assigns:
            self.assigns[left] = normal_constant(right)
        for name, (cell, pins) in self.instances.items():
            info = library.get(cell)
            for pin, net in pins.items():
                net = normal_constant(net)
                pins[pin] = net
                if info and pin in info["outputs"]:
                    if net in self.drivers:
                        fail(f"{label}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                elif info is None and self.is_macro_output(cell, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.holds = holds
        self.values = {}
        # register pins that a patch drives from a net of their own
        self.pin_overrides = {}

    macro_outputs = {}

    def is_macro_output(self, cell, pin):
        outputs = Design.macro_outputs.get(cell)
        if outputs is None:
            fail(f"{self.label}: cell {cell} is in no Liberty file")
        return pin in outputs

    def registers(self):
        return [name for name, (cell, _) in self.instances.items()
                if self.library.get(cell) and self.library[cell]["next_state"]]

    def evaluate(self, variables, overrides=None):
        """Give every net a value from the shared variables."""
        values = {"1'b0": 0, "1'b1": MASK}
        values.update(overrides or {})
        self.values = values
        for port in self.ports["input"]:
            if port in self.holds:
                values[port] = MASK if self.holds[port] else 0
            else:
                values[port] = variables.value(f"port:{port}")
        pending = {}
        for net, (name, pin) in self.drivers.items():
            if net in values:
                continue
            cell, pins = self.instances[name]
            info = self.library.get(cell)
            if info is None:
                values[net] = variables.value(f"macro:{name}/{pin}")
            else:
                kind, expression = info["outputs"][pin]
                if kind == "state":
                    state = variables.value(f"register:{name}")
                    values[net] = (MASK ^ state) if expression else state
                elif kind == "free":
                    values[net] = variables.value(f"free:{name}/{pin}")
                else:
                    pending[net] = (name, pin, expression)
        sys.setrecursionlimit(100000)

        def value(net):
            if net in values:
                return values[net]
            if net in self.assigns:
                values[net] = value(self.assigns[net])
                return values[net]
            if net not in pending:
                # undriven nets read 0, as in sign-off's equivalence
                values[net] = 0
                return 0
            name, pin, expression = pending.pop(net)
            cell, pins = self.instances[name]
            v = {}
            for input_pin in self.library[cell]["inputs"]:
                input_net = pins.get(input_pin)
                v[input_pin] = value(input_net) if input_net else 0
            values[net] = eval(expression, {"M": MASK}, {"v": v}) & MASK
            return values[net]

        for net in list(pending):
            if net in pending:
                value(net)
        for net in list(self.loads) + list(self.assigns):
            value(net)
        self.value = value
        return values

    def clock_enable(self, name):
        """Trace a register's clock back through buffers to a clock gate."""
        cell, pins = self.instances[name]
        net = pins.get("CLK")
        for _ in range(200):
            if net is None or net not in self.drivers:
                return None
            driver, pin = self.drivers[net]
            driver_cell, driver_pins = self.instances[driver]
            info = self.library[driver_cell]
            if info["clock_gate"]:
                enable = 0
                for gate_pin in ("GATE", "SCE"):
                    if gate_pin in driver_pins:
                        enable |= self.value(driver_pins[gate_pin])
                return enable
            if len(info["inputs"]) == 1 and info["outputs"][pin][0] == "logic":
                net = driver_pins.get(info["inputs"][0])
                continue
            return None
        return None

    def next_state(self, name, variables):
        cell, pins = self.instances[name]
        info = self.library[cell]
        v = {pin: self.pin_overrides[(name, pin)] if (name, pin) in self.pin_overrides else
             (self.value(pins[pin]) if pin in pins else 0) for pin in info["inputs"]}
        data = eval(info["next_state"], {"M": MASK}, {"v": v}) & MASK
        enable = self.clock_enable(name)
        state = variables.value(f"register:{name}")
        if enable is None:
            return data
        return (data & enable) | (state & (MASK ^ enable))


class Variables:
    def __init__(self, seed, counterexamples=()):
        self.random = random.Random(seed)
        self.table = {}
        self.counterexamples = list(counterexamples)

    def value(self, key):
        """Random bits, each chunk with its own share of ones (1/2 to 31/32 either way)
        so that wide compares and rare decodes are reached."""
        if key not in self.table:
            value = 0
            for chunk in range(WIDTH // CHUNK):
                bias = BIASES[chunk % len(BIASES)]
                bits = self.random.getrandbits(CHUNK)
                for _ in range(abs(bias) - 1):
                    bits &= self.random.getrandbits(CHUNK)
                if bias < 0:
                    bits ^= (1 << CHUNK) - 1
                value |= bits << (chunk * CHUNK)
            # the solver's inputs, each followed by copies with one in 16 of the other bits flipped
            for index, model in enumerate(self.counterexamples):
                base = (WIDTH // CHUNK - 1 - index % (WIDTH // CHUNK // 2)) * CHUNK
                first = model.get(key, self.random.getrandbits(1))
                bits = self.random.getrandbits(CHUNK)
                for _ in range(3):
                    bits &= self.random.getrandbits(CHUNK)
                bits &= ~1
                if first:
                    bits ^= (1 << CHUNK) - 1
                value &= ~(((1 << CHUNK) - 1) << base)
                value |= bits << base
            self.table[key] = value
        return self.table[key]


# Placement
def read_placement(path):
    places = {}
    inside = False
    scale = 1000
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale, match.group(2))
    if not places:
        fail(f"no placed components in {path}")
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout, for places")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--ignore-output", nargs="*", default=[], help="outputs that only the layout drives (regular expressions)")
    parser.add_argument("--patch-output", nargs="*", default=[],
                        help="outputs whose function the change may alter (regular expressions); each takes the "
                             "patched synthesis' cone, and its old driver leaves the port's net")
    parser.add_argument("--scope", nargs="+", required=True, help="instance prefixes of the patched modules")
    parser.add_argument("--spare-prefix", default="spare_c")
    parser.add_argument("--spare-kinds", nargs="+", required=True)
    parser.add_argument("--liberty-map", required=True, help="Liberty for ABC's mapping")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-fanout", type=int, default=8, help="the kit's fanout limit, pins a driver")
    parser.add_argument("--early-ports", nargs="*", default=["clk", "fclk"],
                        help="input ports that count as early for the placement of the spares (clocks)")
    parser.add_argument("--attempts", type=int, default=8,
                        help="derivations, each with the inputs of the solver's last difference added to the vectors")
    args = parser.parse_args()

    # The rectification judges candidates by simulation, so a rare case that
    # the vectors miss can make a wrong edit. The solver's final check then
    # finds inputs that tell the edited layout apart, and the derivation
    # starts again with them among the vectors.
    found = []
    for attempt in range(1, args.attempts + 1):
        try:
            derive(args, found)
            return
        except Counterexample as difference:
            print(f"spare_eco_patch: attempt {attempt}: the solver tells {difference.point} apart in the edited "
                  f"layout; its inputs join the vectors and the derivation starts again")
            found.append(difference.model)
    fail(f"the solver still tells the edited layout apart after {args.attempts} derivations")


class Counterexample(Exception):
    def __init__(self, point, model):
        super().__init__(point)
        self.point = point
        self.model = model


def derive(args, found):
    os.makedirs(args.work, exist_ok=True)
    Design.macro_outputs = {}
    library = read_liberty(args.liberty)
    for path in args.macro_liberty:
        text = open(path).read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            outputs = set()
            Design.macro_outputs[cell.group(1)] = outputs
        for name in Design.macro_outputs:
            block = re.search(r'cell\s*\(\s*"?' + name + r'"?\s*\)(.*)', text, re.S)
            if not block:
                continue
            for pin in re.finditer(r'\n\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)', block.group(1)):
                if pin.group(3) == "output":
                    base = pin.group(2)
                    Design.macro_outputs[name].add(base)
        print(f"spare_eco_patch: {len(library)} cells, {len(Design.macro_outputs)} macros read")
    # bus pins of macros appear bit by bit in netlists
    for name, outputs in Design.macro_outputs.items():
        expanded = set()
        for pin in outputs:
            expanded.add(pin)
        Design.macro_outputs[name] = MacroPins(expanded)

    holds = {}
    for item in args.hold:
        port, value = item.split("=")
        holds[port] = int(value)

    routed = Design("routed", args.routed, library, holds)
    patched = Design("patched", args.patched, library, holds)
    print(f"spare_eco_patch: routed {len(routed.instances)} instances, patched {len(patched.instances)}")

    registers_routed = set(routed.registers())
    registers_patched = set(patched.registers())
    missing = sorted(registers_patched - registers_routed)
    if missing:
        fail(f"{len(missing)} registers of the patched synthesis are not in the layout, first {missing[:5]}")
    # Release 1.1's spare flops and nothing else may be registers of the layout alone
    extra = sorted(name for name in registers_routed - registers_patched if not name.startswith(args.spare_prefix))
    if extra:
        fail(f"{len(extra)} registers of the layout are not in the patched synthesis, first {extra[:5]}")

    scope = [name for name in sorted(registers_patched) if name.startswith(tuple(args.scope))]
    if not scope:
        fail(f"no register of the patched synthesis lies under {args.scope}")

    # Simulate, then ask the solver for inputs that tell the scope's registers apart
    counterexamples = list(found)
    for attempt in range(3):
        variables = Variables(args.seed, counterexamples)
        routed.evaluate(variables)
        patched.evaluate(variables)
        equal = [name for name in scope
                 if patched.next_state(name, variables) == routed.next_state(name, variables)]
        found = 0
        for name in equal:
            model = solve_difference(args.work, patched, routed, ("register", name), ("register", name))
            if model is not None:
                counterexamples.append(model)
                found += 1
        print(f"spare_eco_patch: round {attempt + 1}, {len(scope) - len(equal)} of {len(scope)} scope registers "
              f"differ in simulation, the solver told {found} more apart")
        if not found:
            break
    else:
        fail("the solver still finds differences that simulation misses after three rounds")

    # Points whose function changed
    changed = []
    for name in sorted(registers_patched):
        if patched.next_state(name, variables) != routed.next_state(name, variables):
            changed.append(name)
    changed_outputs = []
    for port in patched.ports["output"]:
        if any(re.fullmatch(pattern, port) for pattern in args.ignore_output):
            continue
        if patched.value(port) != routed.value(port):
            if not any(re.fullmatch(pattern, port) for pattern in args.patch_output):
                fail(f"output {port} changed; only registers and the outputs given by --patch-output can be patched")
            changed_outputs.append(port)
    for port in changed_outputs:
        print(f"spare_eco_patch: output {port} changed")
    outside = [name for name in changed if not name.startswith(tuple(args.scope))]
    if outside:
        fail(f"{len(outside)} changed registers lie outside {args.scope}, first {outside[:3]}")
    print(f"spare_eco_patch: {len(changed)} registers changed")
    for name in changed:
        print(f"  {name}")
    if not changed and not changed_outputs:
        fail("no register or output changed, so there is nothing to patch")

    def driven_net(design, net):
        while net in design.assigns:
            net = design.assigns[net]
        return net

    def rtl_name(net):
        return re.match(r"[A-Za-z]", net) and not re.fullmatch(
            r"(net|clknet|split|rebuffer|place|wire|max_length|hold|sram_input|spare_)\S*", net)

    # Nets of the patched synthesis in the changed registers' fan-in
    fan_in = set()
    frontier = [patched.instances[name][1]["D"] for name in changed]
    while frontier:
        net = frontier.pop()
        if net in fan_in or net not in patched.drivers:
            continue
        fan_in.add(net)
        name, pin = patched.drivers[net]
        cell, pins = patched.instances[name]
        info = patched.library.get(cell)
        if info is None or info["next_state"]:
            continue
        for input_pin in info["inputs"]:
            if input_pin in pins:
                frontier.append(pins[input_pin])

    # Registers and outputs that each layout net reaches through logic
    def layout_sinks(net):
        nets = set()
        sinks = set()
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current in nets:
                continue
            nets.add(current)
            if current in routed.ports["output"]:
                sinks.add(("output", current))
            for name, pin in routed.loads.get(current, []):
                cell, pins = routed.instances[name]
                info = routed.library.get(cell)
                if info is None:
                    continue
                if info["next_state"]:
                    sinks.add(("register", name))
                elif info["clock_gate"]:
                    sinks.update(("register", register) for register in gated_registers.get(name, []))
                else:
                    for output, (kind, _) in info["outputs"].items():
                        if kind == "logic" and output in pins:
                            frontier.append(pins[output])
        return nets, sinks

    gated_registers = {}
    for name in routed.registers():
        gate = routed_clock_gate(routed, name)
        if gate:
            gated_registers.setdefault(gate, []).append(name)

    def trial_value(overlay, nets):
        """Net values with OVERLAY forced, recomputing the nets given."""
        memo = dict(overlay)

        def value(net):
            if net in memo:
                return memo[net]
            if net not in nets or net not in routed.drivers:
                return routed.value(net)
            name, pin = routed.drivers[net]
            cell, pins = routed.instances[name]
            info = routed.library.get(cell)
            if info is None or info["outputs"][pin][0] != "logic":
                return routed.value(net)
            v = {input_pin: value(pins[input_pin]) if input_pin in pins else 0 for input_pin in info["inputs"]}
            memo[net] = eval(info["outputs"][pin][1], {"M": MASK}, {"v": v}) & MASK
            return memo[net]

        return value

    def sink_value(sink, value):
        kind, name = sink
        if kind == "output":
            return value(name)
        return next_state_with(routed, name, value, variables)

    def sink_wanted(sink):
        kind, name = sink
        return patched.value(name) if kind == "output" else patched.next_state(name, variables)

    def wrong_sinks():
        wrong = [("register", name) for name in sorted(registers_patched)
                 if patched.next_state(name, variables) != routed.next_state(name, variables)]
        wrong += [("output", port) for port in patched.ports["output"]
                  if not any(re.fullmatch(pattern, port) for pattern in args.ignore_output)
                  and patched.value(port) != routed.value(port)]
        return wrong

    # Patched nets by signature, kept apart from the layout's
    helpers_patched = {}
    for net in fan_in:
        helpers_patched.setdefault(patched.value(net), net)

    def cone_of(net, usable):
        """Gates of the patched synthesis from a net back to usable layout nets."""
        gates = {}
        boundary = {}

        def walk(net):
            if net in ("1'b0", "1'b1") or net in boundary:
                return True
            value = patched.value(net)
            if value in usable:
                boundary[net] = usable[value]
                return True
            if MASK ^ value in usable:
                # the complement of a layout net, through an inverter
                source = "complement:" + net
                boundary[source] = usable[MASK ^ value]
                gates["complement:" + net] = ("sg13g2_inv_1", {"A": source, "Y": net})
                return True
            if net not in patched.drivers:
                return False
            name, pin = patched.drivers[net]
            if name in gates:
                return True
            cell, pins = patched.instances[name]
            info = patched.library.get(cell)
            if info is None or info["next_state"] or info["outputs"][pin][0] != "logic":
                return False
            gates[name] = (cell, pins)
            return all(walk(pins[input_pin]) for input_pin in info["inputs"] if input_pin in pins)

        return (gates, boundary) if walk(net) else (None, None)

    def as_function(old, wanted, care, usable):
        """A helper net H and a truth table with WANTED = table(OLD, H) wherever
        CARE is set, taking the helper with the fewest new gates."""
        best = None
        costs = {}
        candidates = [(value, ("layout", net)) for value, net in usable.items()]
        candidates += [(value, ("patched", net)) for value, net in helpers_patched.items() if value not in usable]
        for value, helper in candidates:
            table = {}
            consistent = True
            for a in (0, 1):
                old_mask = old if a else MASK ^ old
                for b in (0, 1):
                    mask = care & old_mask & (value if b else MASK ^ value)
                    if not mask:
                        continue
                    ones = wanted & mask
                    if ones == mask:
                        table[(a, b)] = 1
                    elif ones == 0:
                        table[(a, b)] = 0
                    else:
                        consistent = False
                        break
                if not consistent:
                    break
            if not consistent:
                continue
            if helper[0] == "layout":
                cost = (0, {}, {})
            else:
                gates, boundary = cone_of(helper[1], usable)
                if gates is None:
                    continue
                cost = (len(set(gates) - planned_gates), gates, boundary)
            if best is None or cost[0] < best[0]:
                best = (cost[0], helper, table, cost[1], cost[2], value)
                if cost[0] == 0:
                    break
        if best is not None and best[0] < 3:
            return best
        # two helpers: a net that the patch already computes and a nearby layout net
        planned_nets = {}
        for name in planned_gates:
            if name.startswith("complement:"):
                net = name[len("complement:"):]
                planned_nets.setdefault(patched.value(net), net)
                continue
            cell, pins = patched.instances[name]
            for pin, (kind, _) in patched.library[cell]["outputs"].items():
                if pin in pins:
                    planned_nets.setdefault(patched.value(pins[pin]), pins[pin])
        for first_value, first in planned_nets.items():
            for second_value, second in local_nets.items():
                if second not in usable.values():
                    continue
                table = {}
                consistent = True
                for a in (0, 1):
                    for b in (0, 1):
                        for c in (0, 1):
                            mask = (care & (old if a else MASK ^ old) & (first_value if b else MASK ^ first_value)
                                    & (second_value if c else MASK ^ second_value))
                            if not mask:
                                continue
                            ones = wanted & mask
                            if ones == mask:
                                table[(a, b, c)] = 1
                            elif ones == 0:
                                table[(a, b, c)] = 0
                            else:
                                consistent = False
                                break
                        if not consistent:
                            break
                    if not consistent:
                        break
                if consistent:
                    value = function_value(table, old, first_value, second_value)
                    option = (0, ("pair", first, second), table, {}, {}, value)
                    if best is None or option[0] < best[0]:
                        return option
        return best

    def function_value(table, old, helper, second=0):
        result = 0
        for key, bit in table.items():
            if bit:
                term = (old if key[0] else MASK ^ old) & (helper if key[1] else MASK ^ helper)
                if len(key) == 3:
                    term &= second if key[2] else MASK ^ second
                result |= term
        return result

    # Rectify greedily: each round takes the layout net whose replacement by a
    # function of itself and one helper net corrects the most registers for
    # the fewest new gates; a register that no net corrects takes the patched
    # synthesis' whole cone at its data pin
    fixes = {}
    fixed_fanout = set()
    plan = []
    planned_gates = set()
    for round_number in range(1, 41):
        routed.evaluate(variables, fixes)
        wrong = wrong_sinks()
        if not wrong:
            break
        usable = {}
        for net, value in routed.values.items():
            if net.startswith(args.spare_prefix) or net in ("1'b0", "1'b1") or net in fixed_fanout:
                continue
            usable.setdefault(value, []).append(net)
        usable = {value: pick(nets, routed, None) for value, nets in usable.items()}
        # a changed output takes the patched synthesis' whole cone at its port
        ports_wrong = [name for kind, name in wrong if kind == "output" and name in changed_outputs]
        if ports_wrong:
            port = ports_wrong[0]
            data_net = driven_net(patched, port)
            gates, boundary = cone_of(data_net, usable)
            if gates is None:
                fail(f"no cone drives output {port}")
            fixes[port] = patched.value(port)
            fixed_fanout.add(port)
            plan.append(("port", port, data_net, gates, boundary))
            planned_gates |= set(gates)
            print(f"spare_eco_patch: round {round_number}, output {port} takes the whole cone of {len(gates)} gates")
            continue
        # candidate nets: up to three gates back from the wrong registers' data pins
        candidates = set()
        frontier = []
        for kind, name in wrong:
            if kind == "register":
                cell, pins = routed.instances[name]
                frontier += [(pins[pin], 0) for pin in ("D",) if pin in pins]
            else:
                frontier.append((name, 0))
        while frontier:
            net, depth = frontier.pop()
            if net in candidates or net in ("1'b0", "1'b1") or net not in routed.drivers:
                continue
            candidates.add(net)
            name, pin = routed.drivers[net]
            cell, pins = routed.instances[name]
            info = routed.library.get(cell)
            if depth < 3 and info and info["outputs"][pin][0] == "logic":
                frontier += [(pins[input_pin], depth + 1) for input_pin in info["inputs"] if input_pin in pins]
        local_nets = {}
        frontier = [(net, 0) for net in candidates]
        seen = set()
        while frontier:
            net, depth = frontier.pop()
            if net in seen or net not in routed.drivers:
                continue
            seen.add(net)
            if net not in fixed_fanout and not net.startswith(args.spare_prefix):
                local_nets.setdefault(routed.value(net), net)
            name, pin = routed.drivers[net]
            cell, pins = routed.instances[name]
            info = routed.library.get(cell)
            if depth < 6 and info and info["outputs"][pin][0] == "logic":
                frontier += [(pins[input_pin], depth + 1) for input_pin in info["inputs"] if input_pin in pins]
        wrong_set = set(wrong)
        best = None
        for net in sorted(candidates):
            nets, sinks = layout_sinks(net)
            outcome = []
            for level in (0, MASK):
                value = trial_value({net: level}, nets)
                outcome.append({sink: MASK ^ (sink_value(sink, value) ^ sink_wanted(sink)) for sink in sinks})
            kept = [sink for sink in sinks if (outcome[0][sink] | outcome[1][sink]) == MASK]
            if any(sink not in wrong_set for sink in sinks if sink not in kept):
                continue
            gain = [sink for sink in kept if sink in wrong_set]
            if not gain:
                continue
            low = MASK
            high = MASK
            for sink in kept:
                low &= outcome[0][sink]
                high &= outcome[1][sink]
            if (low | high) != MASK:
                continue
            care = low ^ high
            usable_here = {value: name for value, name in usable.items() if name not in nets}
            found = as_function(routed.value(net), high & care, care, usable_here)
            if not found:
                continue
            score = (len(gain) / (found[0] + 1), -found[0])
            if best is None or score > best[0]:
                best = (score, net, found, gain, nets)
        if best is not None:
            score, net, found, gain, nets = best
            cost, helper, table, gates, boundary, helper_value = found
            fixes[net] = helper_value if helper[0] == "pair" else function_value(table, routed.value(net), helper_value)
            fixed_fanout |= nets
            plan.append(("net", net, helper, table, gates, boundary))
            planned_gates |= set(gates)
            print(f"spare_eco_patch: round {round_number}, net {net} as a function of itself and "
                  f"{helper[0]} net {' and '.join(helper[1:])} ({cost} gates) corrects {len(gain)} registers")
            continue
        # no net corrects anything alone: the first wrong register takes its whole cone
        kind, name = wrong[0]
        if kind != "register":
            fail(f"output {name} cannot be corrected")
        data_net = patched.instances[name][1]["D"]
        gates, boundary = cone_of(data_net, usable)
        if gates is None:
            fail(f"no cone corrects {name}")
        # the data pin moves to a net of its own; the old net keeps its other loads
        routed.pin_overrides[(name, "D")] = patched.value(data_net)
        plan.append(("pin", name, data_net, gates, boundary))
        planned_gates |= set(gates)
        print(f"spare_eco_patch: round {round_number}, register {name} takes the whole cone of {len(gates)} gates")
    else:
        fail("the registers are still wrong after 40 rounds")
    routed.pin_overrides = {}
    routed.evaluate(variables)

    # Gather the gates and the nets that the patch must drive
    gates = {}
    boundary = {}
    functions = []
    edits_pins = []
    edits_moves = []
    edits_ports = []
    outputs = set()
    for step in plan:
        if step[0] == "port":
            _, port, data_net, cone_gates, cone_boundary = step
            gates.update(cone_gates)
            boundary.update(cone_boundary)
            outputs.add(data_net)
            layout_port = driven_net(routed, port)
            if layout_port != port or port not in routed.drivers:
                fail(f"output {port} of the layout has no driver of its own")
            edits_ports.append((port, data_net, routed.drivers[port]))
            continue
        if step[0] == "pin":
            _, name, data_net, cone_gates, cone_boundary = step
            gates.update(cone_gates)
            boundary.update(cone_boundary)
            outputs.add(data_net)
            edits_pins.append((name, "D", ("patch", data_net)))
            continue
        _, net, helper, table, cone_gates, cone_boundary = step
        gates.update(cone_gates)
        boundary.update(cone_boundary)
        boundary["layout:" + net] = net
        second_net = None
        if helper[0] == "pair":
            helper_net = helper[1]
            second_net = "layout:" + helper[2]
            boundary[second_net] = helper[2]
        elif helper[0] == "layout":
            helper_net = "layout:" + helper[1]
            boundary[helper_net] = helper[1]
        else:
            helper_net = helper[1]
        names = ["{old}", "{helper}", "{second}"]
        terms = ["(" + " & ".join(("" if bit else "~") + names[index] for index, bit in enumerate(key)) + ")"
                 for key, value in sorted(table.items()) if value]
        output = f"function:{len(functions)}"
        functions.append((output, "layout:" + net, helper_net, second_net, " | ".join(terms) if terms else "1'b0"))
        outputs.add(output)
        edits_moves.append((net, output))
    outputs = sorted(outputs)
    print(f"spare_eco_patch: the patch takes {len(gates)} gates of the patched synthesis and "
          f"{len(functions)} functions from {len(boundary)} layout nets")

    # Map the patch onto the spare kinds
    mapped, alias = map_patch(args, patched, gates, boundary, outputs, functions)
    # A changed port is driven by a spare buffer of its own, as every
    # switching port needs, and no gate of the patch reads the port's net
    library_map = read_liberty([args.liberty_map])
    port_nets = {}
    for port, data_net, _ in edits_ports:
        source = alias.pop(data_net, data_net)
        port_nets[data_net] = "port:" + port
        mapped[f"port_buffer_{port}"] = ("sg13g2_buf_1", {"A": source, "X": "port:" + port})

    # Keep every net within the fanout limit: the patch's loads on a net
    # that would exceed it move to spare buffers of their own
    def resolved(net):
        while net in alias:
            net = alias[net]
        return net

    # readers by the net that they are on in the layout: several nets of the
    # patch can be one layout net
    readers = {}
    for gate, (cell, pins) in sorted(mapped.items()):
        for pin, net in sorted(pins.items()):
            if pin in library_map[cell]["inputs"]:
                net = resolved(net)
                readers.setdefault(boundary.get(net, net), (net, []))[1].append((gate, pin))
    for layout, (net, pins_on) in sorted(readers.items()):
        existing = len(routed.loads.get(layout, [])) if net in boundary else 0
        if existing + len(pins_on) <= args.max_fanout:
            continue
        count = -(-len(pins_on) // args.max_fanout)
        if existing + count > args.max_fanout:
            fail(f"net {boundary.get(net, net)} has {existing} loads, too many for {count} more buffers")
        for index in range(count):
            buffered = f"fanout:{net}:{index}"
            mapped[f"fanout_buffer_{len(mapped)}"] = ("sg13g2_buf_1", {"A": net, "X": buffered})
            for gate, pin in pins_on[index::count]:
                mapped[gate][1][pin] = buffered
        print(f"spare_eco_patch: {len(pins_on)} patch loads of {boundary.get(net, net)} "
              f"({existing} loads already) go through {count} spare buffers")
    counts = {}
    for cell, _ in mapped.values():
        counts[cell] = counts.get(cell, 0) + 1
    print(f"spare_eco_patch: mapped onto {len(mapped)} spares: " +
          ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items())))

    # Give each gate the nearest free spare of its kind
    places = read_placement(args.def_file)
    spares = {}
    for name, (cell, pins) in routed.instances.items():
        match = re.match(re.escape(args.spare_prefix) + r"(\d+)_", name)
        if match and cell in args.spare_kinds:
            spares.setdefault(cell, []).append((name, int(match.group(1))))
    served = set()
    for name, pin, _ in edits_pins:
        served.add(name)
    for net, _ in edits_moves:
        for name, pin in routed.loads.get(net, []):
            served.add(name)
    registers_served = sorted(served)
    anchor = (sum(places[name][0] for name in registers_served) / len(registers_served),
              sum(places[name][1] for name in registers_served) / len(registers_served))

    # Place the gates from the inputs on: each takes the free spare of its
    # kind nearest the middle of its input drivers, so that wires stay short
    library_map = read_liberty([args.liberty_map])
    outputs_of = {}
    for gate, (cell, pins) in mapped.items():
        for pin, net in pins.items():
            if pin in library_map[cell]["outputs"]:
                outputs_of[net] = gate
    position = {}

    def net_points(net):
        """Places that a net already reaches: its driver and its loads, whose
        wires a new branch can join nearby."""
        while net in alias:
            net = alias[net]
        layout = boundary.get(net)
        if layout is None:
            return [anchor]
        names = [name for name, pin in routed.loads.get(layout, [])]
        if layout in routed.drivers:
            names.append(routed.drivers[layout][0])
        points = [places[name][:2] for name in names if name in places and not name.startswith(args.spare_prefix)]
        return points or [anchor]

    order = []
    seen = set()

    def visit(gate):
        if gate in seen:
            return
        seen.add(gate)
        cell, pins = mapped[gate]
        for pin, net in pins.items():
            if pin in library_map[cell]["inputs"]:
                source = net
                while source in alias:
                    source = alias[source]
                if source in outputs_of:
                    visit(outputs_of[source])
        order.append(gate)

    for gate in sorted(mapped):
        visit(gate)

    # Late nets carry an input port's value through logic alone: ports arrive
    # late in the cycle, register outputs early. A late gate's branches
    # count in full, an early gate's at a quarter, so that late gates take
    # the spares along their path first and early ones keep out of the way.
    late_layout = {}

    def is_late_layout(net):
        if net in late_layout:
            return late_layout[net]
        late_layout[net] = False
        if net in routed.ports["input"]:
            late_layout[net] = net not in routed.holds and net not in args.early_ports
        elif net in routed.assigns:
            late_layout[net] = is_late_layout(routed.assigns[net])
        elif net in routed.drivers:
            name, pin = routed.drivers[net]
            cell, pins = routed.instances[name]
            info = routed.library.get(cell)
            if info and info["outputs"][pin][0] == "logic" and not info["clock_gate"]:
                late_layout[net] = any(is_late_layout(pins[input_pin]) for input_pin in info["inputs"] if input_pin in pins)
        return late_layout[net]

    late = {}
    for gate in order:
        cell, pins = mapped[gate]
        inputs = []
        for pin, net in pins.items():
            if pin in library_map[cell]["inputs"]:
                while net in alias:
                    net = alias[net]
                inputs.append(late[outputs_of[net]] if net in outputs_of else
                              (net in boundary and is_late_layout(boundary[net])))
        late[gate] = any(inputs)

    # Where each output of the patch is read: the loads that move to it, the
    # register pins that take it, and the old driver of a changed port
    output_points = {}
    for net, output in edits_moves:
        output_points[output] = [places[name][:2] for name, pin in routed.loads.get(net, []) if name in places]
    for name, pin, (source, net) in edits_pins:
        if source != "layout" and name in places:
            output_points.setdefault(net, []).append(places[name][:2])
    for port, data_net, (driver, pin) in edits_ports:
        if driver in places:
            output_points.setdefault("port:" + port, []).append(places[driver][:2])

    # The outputs of the patch that each gate leads to, whose places pull it
    # as its inputs do
    gate_readers = {}
    for gate, (cell, pins) in mapped.items():
        for pin, net in pins.items():
            if pin in library_map[cell]["inputs"]:
                while net in alias:
                    net = alias[net]
                if net in outputs_of:
                    gate_readers.setdefault(outputs_of[net], set()).add(gate)
    leads_to = {}
    for gate in reversed(order):
        cell, pins = mapped[gate]
        ends = {net for pin, net in pins.items() if pin in library_map[cell]["outputs"] and output_points.get(net)}
        for reader in gate_readers.get(gate, ()):
            ends |= leads_to[reader]
        leads_to[gate] = ends

    assignment = {}
    used = set()
    for gate in sorted(order, key=lambda gate: (not late[gate], order.index(gate))):
        cell, pins = mapped[gate]
        reaches = []
        for pin, net in pins.items():
            if pin not in library_map[cell]["inputs"]:
                continue
            source = net
            while source in alias:
                source = alias[source]
            if source in outputs_of:
                if outputs_of[source] in position:
                    reaches.append((1.0 if late[outputs_of[source]] else 0.25, [position[outputs_of[source]]]))
            else:
                reaches.append((1.0 if source in boundary and is_late_layout(boundary[source]) else 0.25,
                                net_points(source)))
            if pin in library_map[cell]["outputs"]:
                continue
        for pin, net in pins.items():
            if pin in library_map[cell]["outputs"]:
                if net in output_points and output_points[net]:
                    reaches.append((1.0 if late[gate] else 0.25, output_points[net]))
                for other in mapped:
                    if other in position and other != gate:
                        other_cell, other_pins = mapped[other]
                        if any(p in library_map[other_cell]["inputs"] and n == net for p, n in other_pins.items()):
                            reaches.append((1.0 if late[gate] else 0.25, [position[other]]))
        for end in sorted(leads_to[gate]):
            reaches.append((1.0 if late[gate] else 0.25, output_points[end]))
        if not reaches:
            reaches.append((0.25, [anchor]))

        # the spare whose longest weighted new branch is shortest, of the
        # gate's own kind or of a kind that does its function
        def branch(item):
            place = places[item[0]][:2]
            return max(weight * min(math.dist(place, point) for point in points) for weight, points in reaches)

        choices = []
        for kind, pin_map in [(cell, None)] + STAND_INS.get(cell, []):
            choices += [(item, kind, pin_map) for item in spares.get(kind, []) if item[0] not in used]
        if not choices:
            fail(f"no free spare {cell} is left")
        (spare, cluster), kind, pin_map = min(choices, key=lambda choice: (branch(choice[0]), choice[1] != cell))
        used.add(spare)
        if pin_map:
            pins = {new: pins[old] for new, old in pin_map.items()}
            mapped[gate] = (kind, pins)
        assignment[gate] = spare
        position[gate] = places[spare][:2]

    # Write the edits
    edits = {"spares": [], "moves": [], "pins": [], "ports": [], "nets": []}
    net_names = {"port:" + port: port for port, data_net, _ in edits_ports}

    def layout_net(net):
        while net in alias:
            net = alias[net]
        if net in ("1'b0", "1'b1"):
            fail("the mapped patch needs a constant")
        if net in boundary:
            return boundary[net]
        if net not in net_names:
            net_names[net] = f"spare_eco_net{len(net_names)}"
        return net_names[net]

    for gate in sorted(mapped):
        cell, pins = mapped[gate]
        spare = assignment[gate]
        place = places[spare]
        distances = [math.dist(place[:2], places[name][:2]) for name in changed]
        edits["spares"].append({"instance": spare, "cell": cell, "cluster": int(re.match(re.escape(args.spare_prefix) + r"(\d+)", spare).group(1)),
                                "x": place[0], "y": place[1],
                                "nearest_register_um": round(min(distances), 1), "farthest_register_um": round(max(distances), 1),
                                "pins": {pin: layout_net(net) for pin, net in pins.items()}})
    for net, source in edits_moves:
        edits["moves"].append({"net": net, "to": layout_net(source),
                               "loads": [[name, pin] for name, pin in routed.loads.get(net, [])]})
    for name, pin, (source, net) in edits_pins:
        edits["pins"].append({"instance": name, "pin": pin, "to": net if source == "layout" else layout_net(net)})
    for port, data_net, (driver, pin) in edits_ports:
        edits["ports"].append({"port": port, "release": [driver, pin], "to": layout_net("port:" + port)})
    edits["nets"] = sorted(set(net_names.values()) - {port for port, _, _ in edits_ports})
    edits["outputs_served"] = [port for port, _, _ in edits_ports]
    edits["registers_served"] = changed

    # Check the edits by simulating the edited layout against the patched synthesis
    check_edits(routed, patched, edits, variables, scope, args)
    with open(args.out, "w") as handle:
        json.dump(edits, handle, indent=1)
    print(f"spare_eco_patch: {len(edits['spares'])} spares, {len(edits['moves'])} nets moved, "
          f"{len(edits['pins'])} pins moved, written to {args.out}")


# Spare kinds that can stand in for another with inputs joined, each pin of
# the stand-in taken from the pin of the original kind named. A pin left out
# stays on its tie net, at 0.
STAND_INS = {
    "sg13g2_nor2_1": [("sg13g2_a21oi_1", {"A1": "A", "A2": "A", "B1": "B", "Y": "Y"})],
    "sg13g2_nand2_1": [("sg13g2_o21ai_1", {"A1": "A", "A2": "A", "B1": "B", "Y": "Y"})],
    "sg13g2_and2_1": [("sg13g2_mux2_1", {"A1": "A", "S": "B", "X": "X"})],
}


def routed_clock_gate(design, name):
    cell, pins = design.instances[name]
    net = pins.get("CLK")
    for _ in range(200):
        if net is None or net not in design.drivers:
            return None
        driver, pin = design.drivers[net]
        driver_cell, driver_pins = design.instances[driver]
        info = design.library.get(driver_cell)
        if info is None:
            return None
        if info["clock_gate"]:
            return driver
        if len(info["inputs"]) == 1 and info["outputs"][pin][0] == "logic":
            net = driver_pins.get(info["inputs"][0])
            continue
        return None
    return None


def next_state_with(design, name, value, variables):
    cell, pins = design.instances[name]
    info = design.library[cell]
    v = {pin: design.pin_overrides[(name, pin)] if (name, pin) in design.pin_overrides else
         (value(pins[pin]) if pin in pins else 0) for pin in info["inputs"]}
    data = eval(info["next_state"], {"M": MASK}, {"v": v}) & MASK
    gate = routed_clock_gate(design, name)
    if gate is None:
        return data
    gate_cell, gate_pins = design.instances[gate]
    enable = 0
    for gate_pin in ("GATE", "SCE"):
        if gate_pin in gate_pins:
            enable |= value(gate_pins[gate_pin])
    state = variables.value(f"register:{name}")
    return (data & enable) | (state & (MASK ^ enable))


def pick(nets, routed, register):
    """Prefer a net that a cell drives, whose diffusion guards the new gates
    against antenna charge, then a named one, then the fewest loads."""
    return sorted(nets, key=lambda net: (net not in routed.drivers, net.startswith("_") or net.startswith("net"),
                                         len(routed.loads.get(net, [])), net))[0]


# SMT of a cone
def smt_symbol(text):
    return "|" + text.replace("|", "/").replace("\\", "/") + "|"


def expression_smt(text, pins, net_symbol):
    import ast

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.BinOp):
            operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return f"({operator} {walk(node.left)} {walk(node.right)})"
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return f"(not {walk(node.operand)})"
        if isinstance(node, ast.Name) and node.id == "M":
            return "true"
        if isinstance(node, ast.Constant):
            return "true" if node.value else "false"
        if isinstance(node, ast.Subscript):
            pin = node.slice.value if isinstance(node.slice, ast.Constant) else node.slice.value.value
            net = pins.get(pin)
            return net_symbol(net) if net else "false"
        raise ValueError(ast.dump(node))

    return walk(ast.parse(text, mode="eval"))


class Cone:
    def __init__(self, design, prefix):
        self.design = design
        self.prefix = prefix
        self.lines = []
        self.defined = set()
        self.variables = set()

    def variable(self, key):
        symbol = smt_symbol("v:" + key)
        self.variables.add(symbol)
        return symbol

    def net(self, net):
        design = self.design
        if net in ("1'b0", None):
            return "false"
        if net == "1'b1":
            return "true"
        symbol = smt_symbol(self.prefix + net)
        if symbol in self.defined:
            return symbol
        if net in design.ports["input"]:
            if net in design.holds:
                return "true" if design.holds[net] else "false"
            return self.variable(f"port:{net}")
        if net in design.assigns:
            return self.net(design.assigns[net])
        if net not in design.drivers:
            return "false"
        name, pin = design.drivers[net]
        cell, pins = design.instances[name]
        info = design.library.get(cell)
        if info is None:
            return self.variable(f"macro:{name}/{pin}")
        kind, expression = info["outputs"][pin]
        if kind == "state":
            state = self.variable(f"register:{name}")
            return f"(not {state})" if expression else state
        if kind == "free":
            return self.variable(f"free:{name}/{pin}")
        body = expression_smt(expression, pins, self.net)
        self.defined.add(symbol)
        self.lines.append(f"(define-fun {symbol} () Bool {body})")
        return symbol

    def point(self, kind, name):
        return self.net(name) if kind == "output" else self.next_state(name)

    def next_state(self, name):
        design = self.design
        cell, pins = design.instances[name]
        info = design.library[cell]
        data = expression_smt(info["next_state"], pins, self.net)
        enable = None
        net = pins.get("CLK")
        for _ in range(200):
            if net is None or net not in design.drivers:
                break
            driver, pin = design.drivers[net]
            driver_cell, driver_pins = design.instances[driver]
            driver_info = design.library[driver_cell]
            if driver_info["clock_gate"]:
                terms = [self.net(driver_pins[gate]) for gate in ("GATE", "SCE") if gate in driver_pins]
                enable = f"(or {' '.join(terms)} false)"
                break
            if len(driver_info["inputs"]) == 1 and driver_info["outputs"][pin][0] == "logic":
                net = driver_pins.get(driver_info["inputs"][0])
                continue
            break
        if enable is None:
            return data
        return f"(ite {enable} {data} {self.variable(f'register:{name}')})"


def solve_difference(work, patched, routed, point_patched, point_routed):
    left = Cone(patched, "p:")
    right = Cone(routed, "r:")
    a = left.point(*point_patched)
    b = right.point(*point_routed)
    text = ["(set-logic QF_UF)"]
    text += [f"(declare-const {symbol} Bool)" for symbol in sorted(left.variables | right.variables)]
    text += left.lines + right.lines
    text.append(f"(assert (not (= {a} {b})))")
    text.append("(check-sat)")
    text.append("(get-model)")
    path = os.path.join(work, "difference.smt2")
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    result = subprocess.run(["z3", "-T:60", path], capture_output=True, text=True)
    first = result.stdout.split("\n", 1)[0].strip()
    if first == "unsat":
        return None
    if first != "sat":
        fail(f"the solver gave '{first}' for {point_patched[1]}")
    model = {}
    for match in re.finditer(r"\(define-fun \|v:([^|]*)\| \(\) Bool\s+(true|false)\)", result.stdout):
        model[match.group(1)] = match.group(2) == "true"
    return model


# Mapping onto spare kinds
def map_patch(args, patched, gates, boundary, outputs, functions):
    inputs = sorted(boundary)
    names = {}

    def port(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    lines = ["module patch (" + ", ".join([port(net) for net in inputs] + [port(net) for net in outputs]) + ");"]
    for net in inputs:
        lines.append(f"  input {port(net)};")
    for net in outputs:
        lines.append(f"  output {port(net)};")
    wires = set()
    for name, (cell, pins) in gates.items():
        for pin, net in pins.items():
            if net not in boundary and net not in outputs and net not in ("1'b0", "1'b1"):
                wires.add(net)
    for net in sorted(wires):
        lines.append(f"  wire {port(net)};")
    for index, (name, (cell, pins)) in enumerate(sorted(gates.items())):
        connections = ", ".join(f".{pin}({net if net in ('1' + chr(39) + 'b0', '1' + chr(39) + 'b1') else port(net)})"
                                for pin, net in sorted(pins.items()))
        lines.append(f"  {cell} g{index} ({connections});")
    for output, old, helper, second, expression in functions:
        lines.append(f"  assign {port(output)} = "
                     f"{expression.format(old=port(old), helper=port(helper), second=port(second) if second else '')};")
    lines.append("endmodule")
    source = os.path.join(args.work, "patch.v")
    with open(source, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Resynthesise onto the spare kinds alone. Every cluster holds one of
    # each kind, so the patch needs as many clusters as its commonest kind:
    # the area of the commonest kind grows until the kinds are even.
    text = open(args.liberty_map).read()
    header = text[:re.search(r"\n\s*cell\s*\(", text).start()]
    bodies = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        if match.group(1) not in args.spare_kinds:
            continue
        depth = 1
        index = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        bodies[match.group(1)] = text[match.start():index]
    areas = {cell: 1.0 for cell in bodies}
    best = None
    for attempt in range(16):
        library_path = os.path.join(args.work, "spare_kinds.lib")
        with open(library_path, "w") as handle:
            handle.write("/* Written by spare_eco_patch.py: the spare kinds of " + os.path.basename(args.liberty_map) +
                         ", with the areas of the mapping's attempt " + str(attempt + 1) + " */\n" + header +
                         "".join(re.sub(r"\n(\s*)area\s*:\s*[0-9.eE+-]+\s*;", f"\n\\1area : {areas[cell]:.3f};",
                                        body, count=1) for cell, body in bodies.items()) + "\n}\n")
        mapped_path = os.path.join(args.work, f"patch_mapped_{attempt + 1}.v")
        script = "\n".join([
            f"read_liberty -ignore_miss_func {args.liberty_map}",
            f"read_verilog {source}",
            "hierarchy -top patch",
            "flatten",
            "synth -top patch -flatten",
            f"abc -liberty {library_path} -D 100000",
            "opt_clean -purge",
            f"write_verilog -noattr {mapped_path}",
        ])
        with open(os.path.join(args.work, "patch_map.ys"), "w") as handle:
            handle.write(script + "\n")
        result = subprocess.run(["yosys", "-q", "-l", os.path.join(args.work, "patch_map.log"), "-s",
                                 os.path.join(args.work, "patch_map.ys")], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"yosys could not map the patch, see {args.work}/patch_map.log")
        counts = {}
        for cell in re.findall(r"^\s*(sg13g2_\w+)\s", open(mapped_path).read(), re.M):
            counts[cell] = counts.get(cell, 0) + 1
        most = max(counts.values())
        print(f"spare_eco_patch: mapping attempt {attempt + 1}, {sum(counts.values())} gates, "
              f"at most {most} of one kind")
        if best is None or (most, sum(counts.values())) < best[0]:
            best = ((most, sum(counts.values())), mapped_path)
        for cell, count in counts.items():
            if count == most:
                areas[cell] *= 1.4
    mapped_path = best[1]
    reverse = {value: key for key, value in names.items()}
    ports, instances, assigns = read_netlist(mapped_path)
    # an output that equals another net is that net
    alias = {}
    for left, right in assigns:
        if left not in reverse or right not in reverse:
            fail(f"the mapped patch assigns {left} = {right}")
        alias[reverse[left]] = reverse[right]
    mapped = {}
    for name, (cell, pins) in instances.items():
        if cell not in args.spare_kinds:
            fail(f"the mapped patch uses {cell}, which is no spare kind")
        mapped[name] = (cell, {pin: reverse.get(net, "patch:" + net) for pin, net in pins.items()})
    return mapped, alias


def check_edits(routed, patched, edits, variables, scope, args):
    """Apply the edits to a copy of the layout's netlist and compare again."""
    instances = {name: (cell, dict(pins)) for name, (cell, pins) in routed.instances.items()}
    for spare in edits["spares"]:
        cell, pins = instances[spare["instance"]]
        for pin, net in spare["pins"].items():
            pins[pin] = net
    for move in edits["moves"]:
        for name, pin in move["loads"]:
            instances[name][1][pin] = move["to"]
    for edit in edits["pins"]:
        instances[edit["instance"]][1][edit["pin"]] = edit["to"]
    for edit in edits["ports"]:
        driver, pin = edit["release"]
        if instances[driver][1].pop(pin, None) != edit["port"]:
            fail(f"edited: {driver}/{pin} does not drive {edit['port']}")
    edited = Design.__new__(Design)
    edited.label = "edited"
    edited.ports = routed.ports
    edited.instances = instances
    edited.library = routed.library
    edited.assigns = routed.assigns
    edited.holds = routed.holds
    edited.pin_overrides = {}
    edited.drivers = {}
    edited.loads = {}
    for name, (cell, pins) in instances.items():
        info = routed.library.get(cell)
        for pin, net in pins.items():
            if (info and pin in info["outputs"]) or (info is None and edited.is_macro_output(cell, pin)):
                if net in edited.drivers:
                    fail(f"edited: net {net} has two drivers")
                edited.drivers[net] = (name, pin)
            else:
                edited.loads.setdefault(net, []).append((name, pin))
    edited.evaluate(variables)
    patched.evaluate(variables)
    wrong = [name for name in patched.registers()
             if patched.next_state(name, variables) != edited.next_state(name, variables)]
    for port in patched.ports["output"]:
        if not any(re.fullmatch(pattern, port) for pattern in args.ignore_output):
            if patched.value(port) != edited.value(port):
                wrong.append(port)
    if wrong:
        fail(f"the edited layout still differs at {len(wrong)} points, first {wrong[:5]}")
    proved = 0
    for name in scope:
        model = solve_difference(args.work, patched, edited, ("register", name), ("register", name))
        if model is not None:
            raise Counterexample(name, model)
        proved += 1
    for port in patched.ports["output"]:
        if any(re.fullmatch(pattern, port) for pattern in args.patch_output):
            model = solve_difference(args.work, patched, edited, ("output", port), ("output", port))
            if model is not None:
                raise Counterexample(port, model)
            proved += 1
    print(f"spare_eco_patch: the edited layout matches the patched synthesis in simulation at every register "
          f"and output, and the solver proves the {proved} registers under {args.scope} and outputs given equal")


class MacroPins:
    def __init__(self, names):
        self.names = names

    def __contains__(self, pin):
        return pin in self.names or re.sub(r"\[\d+\]$", "", pin) in self.names


if __name__ == "__main__":
    main()
