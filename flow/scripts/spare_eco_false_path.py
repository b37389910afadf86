#!/usr/bin/env python3
"""Proof of a false path of the changed top, by the Z3 solver.

The release 1.2 constraints declare setup false from the write data through
given pins to the read data registers. The claim is that, on an AHB-Lite
bus, whose HREADY is low while the slave holds its HREADYOUT low, the
write data never reach
those registers through those pins. For each register the script builds its
next state twice from the layout's netlist: once as it is, and once with
each given pin fed from a copy of its fan-in in which the write data ports
are free values of their own. It asks the solver for inputs and a state
under which the two next states differ while a low ahb_readyout comes with
a low ahb_ready, and passes only if every register is unsatisfiable. Without the bus
assumption (--no-bus) the same question must be satisfiable for some
register, or the pins would not carry the write data to the registers at
all; the make target runs both.
"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_eco_patch as patch  # noqa: E402


def fail(message):
    print(f"spare_eco_false_path: FAIL, {message}")
    sys.exit(1)


class OtherData(patch.Cone):
    """A cone in which the ports that match FROM are values of their own."""

    def __init__(self, design, prefix, source):
        super().__init__(design, prefix)
        self.source = source

    def net(self, net):
        if net in self.design.ports["input"] and re.fullmatch(self.source, net) and net not in self.design.holds:
            return self.variable(f"other:port:{net}")
        return super().net(net)


class CutCone(patch.Cone):
    """A cone whose given input pins read OTHER's copy of their net."""

    def __init__(self, design, prefix, cuts, other):
        super().__init__(design, prefix)
        self.cuts = cuts
        self.other = other

    def net(self, net):
        design = self.design
        if net is None or net not in design.drivers or design.drivers[net][0] not in self.cuts:
            return super().net(net)
        symbol = patch.smt_symbol(self.prefix + net)
        if symbol in self.defined:
            return symbol
        name, pin = design.drivers[net]
        cell, pins = design.instances[name]
        kind, expression = design.library[cell]["outputs"][pin]
        if kind != "logic":
            fail(f"{name} is not a logic cell")
        cut = dict(pins)
        for cut_pin in self.cuts[name]:
            cut[cut_pin] = "other:" + pins[cut_pin]
        body = patch.expression_smt(expression, cut, self.cut_net)
        self.defined.add(symbol)
        self.lines.append(f"(define-fun {symbol} () Bool {body})")
        return symbol

    def cut_net(self, net):
        if net is not None and net.startswith("other:"):
            return self.other.net(net[len("other:"):])
        return self.net(net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the changed layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--sdc", required=True, help="constraints whose one set_false_path is proved")
    parser.add_argument("--ready", default="ahb_ready", help="the bus's HREADY input")
    parser.add_argument("--readyout", default="ahb_readyout", help="the slave's HREADYOUT output")
    parser.add_argument("--source", default=r"ahb_wdata\[\d+\]", help="ports the path starts from (regular expression)")
    parser.add_argument("--no-bus", action="store_true", help="leave out the bus assumption; must then fail")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)

    # The exception: its -through pins and its -to data pins
    text = open(args.sdc).read().replace("\\\n", " ")
    exceptions = [line for line in text.splitlines() if line.strip().startswith("set_false_path")]
    if len(exceptions) != 1:
        fail(f"{args.sdc} holds {len(exceptions)} set_false_path commands, not one")
    through = re.search(r"-through\s+\[get_pins\s+\{([^}]*)\}\]", exceptions[0])
    to = re.search(r"-to\s+\[get_pins\s+\{([^}]*)/D\}\]", exceptions[0])
    if not through or not to:
        fail(f"cannot read the -through pins and -to data pins of: {exceptions[0].strip()}")
    args.through = through.group(1).split()
    args.to = re.escape(to.group(1)).replace("\\*", ".*")
    print(f"spare_eco_false_path: through {' '.join(args.through)}, to registers {to.group(1)}")
    library = patch.read_liberty(args.liberty)
    for path in args.macro_liberty:
        text = open(path).read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            patch.Design.macro_outputs[cell.group(1)] = set()
        for name in patch.Design.macro_outputs:
            block = re.search(r'cell\s*\(\s*"?' + name + r'"?\s*\)(.*)', text, re.S)
            if not block:
                continue
            for pin in re.finditer(r'\n\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)',
                                   block.group(1)):
                if pin.group(3) == "output":
                    patch.Design.macro_outputs[name].add(pin.group(2))
    for name, outputs in patch.Design.macro_outputs.items():
        patch.Design.macro_outputs[name] = patch.MacroPins(set(outputs))
    holds = {}
    for item in args.hold:
        port, value = item.split("=")
        holds[port] = int(value)
    design = patch.Design("layout", args.netlist, library, holds)

    # The pins whose fan-in the second copy reads with other write data
    cuts = {}
    for item in args.through:
        name, _, pin = item.rpartition("/")
        if name not in design.instances:
            fail(f"no instance {name} in {args.netlist}")
        cell, pins = design.instances[name]
        if pin not in pins or pin not in library[cell]["inputs"]:
            fail(f"{name} ({cell}) has no connected input {pin}")
        cuts.setdefault(name, []).append(pin)
    if args.ready not in design.ports["input"] or args.readyout not in design.ports["output"]:
        fail(f"no port {args.ready} or {args.readyout}")

    registers = sorted(name for name in design.registers() if re.fullmatch(args.to, name))
    if not registers:
        fail(f"no register matches {args.to}")
    proved = []
    reached = []
    for register in registers:
        left = patch.Cone(design, "a:")
        other = OtherData(design, "o:", args.source)
        right = CutCone(design, "b:", cuts, other)
        a = left.next_state(register)
        b = right.next_state(register)
        ready = left.net(args.ready)
        readyout = left.net(args.readyout)
        text = ["(set-logic QF_UF)"]
        text += [f"(declare-const {symbol} Bool)" for symbol in sorted(left.variables | right.variables | other.variables)]
        text += left.lines + other.lines + right.lines
        if not args.no_bus:
            text.append(f"(assert (=> (not {readyout}) (not {ready})))")
        text.append(f"(assert (not (= {a} {b})))")
        text.append("(check-sat)")
        path = os.path.join(args.work, "false_path.smt2")
        with open(path, "w") as handle:
            handle.write("\n".join(text) + "\n")
        result = subprocess.run(["z3", "-T:120", path], capture_output=True, text=True)
        answer = result.stdout.split("\n", 1)[0].strip()
        if answer == "unsat":
            proved.append(register)
        elif answer == "sat":
            reached.append(register)
        else:
            fail(f"the solver gave '{answer}' for {register}")
    what = "without the bus assumption" if args.no_bus else "with ahb_ready low whenever ahb_readyout is"
    print(f"spare_eco_false_path: {what}, {len(proved)} of {len(registers)} registers proved free of the "
          f"write data through {' '.join(args.through)}; {len(reached)} reached: {' '.join(reached[:6])}")
    if args.no_bus:
        if not reached:
            fail("the pins reach no register even without the bus assumption, so the proof shows nothing")
        print("spare_eco_false_path: PASS, without the bus the pins reach the registers, as they must")
        return
    if reached:
        fail(f"{len(reached)} registers depend on the pins on a bus that follows AHB-Lite")
    print("spare_eco_false_path: PASS, the path is false on an AHB-Lite bus")


if __name__ == "__main__":
    main()
