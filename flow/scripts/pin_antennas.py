# Antenna areas of a block's pins

import argparse
import os
import re
import sys

import odb


def fail(message):
    print(f"pin_antennas: FAIL, {message}")
    sys.exit(1)


def largest(entries):
    return max((area for area, _ in entries), default=0.0)


def number(value):
    return f"{value:.5f}".rstrip("0").rstrip(".")


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="routed database of the block")
parser.add_argument("--lef", required=True, help="abstract LEF written from that database")
parser.add_argument("--out", required=True, help="LEF with the antenna areas")
parser.add_argument("--table", required=True, help="table of the areas, one pin a line")
parser.add_argument("--unread", nargs="*", default=[], help="inputs that reach no gate by design")
args = parser.parse_args()

# Read the database
database = odb.dbDatabase.create()
if odb.read_db(database, args.odb) is None:
    fail(f"cannot read {args.odb}")
block = database.getChip().getBlock()
print(f"pin_antennas: {block.getName()} from {args.odb}")

# Sum the gate and diffusion areas on each pin's net
pins = {}
errors = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    direction = bterm.getIoType()
    net = bterm.getNet()
    if net is None:
        errors.append(f"{name} has no net")
        continue
    if len(net.getBTerms()) > 1:
        errors.append(f"{name} shares net {net.getName()} with another pin")
        continue
    gate = 0.0
    diff = 0.0
    gates = 0
    drivers = 0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        cell = f"{iterm.getInst().getName()}/{mterm.getName()} ({mterm.getMaster().getName()})"
        if mterm.hasOxide2AntennaModel():
            errors.append(f"{name} reaches {cell}, whose OXIDE2 model is not summed")
        gate_area = largest(mterm.getDefaultAntennaModel().getGateArea()) if mterm.hasDefaultAntennaModel() else 0.0
        diff_area = largest(mterm.getDiffArea())
        if mterm.getIoType() == "INPUT":
            if not mterm.hasDefaultAntennaModel() and diff_area == 0.0:
                errors.append(f"{name} reaches {cell}, which has no antenna model in its LEF")
            gate += gate_area
            diff += diff_area
            gates += gate_area > 0.0
        elif mterm.getIoType() == "OUTPUT":
            if diff_area == 0.0:
                errors.append(f"{name} is driven by {cell}, which has no ANTENNADIFFAREA in its LEF")
            diff += diff_area
            drivers += 1
        else:
            errors.append(f"{name} reaches {cell} of direction {mterm.getIoType()}")

    # Hold every pin to its direction
    if direction == "INPUT":
        if drivers:
            errors.append(f"input {name} is also driven inside the block")
        if gates == 0 and name not in args.unread:
            errors.append(f"input {name} reaches no gate (net {net.getName()} has no load)")
        if gates and name in args.unread:
            errors.append(f"input {name} is named unread but reaches {gates} gates")
    elif direction == "OUTPUT":
        if drivers == 0:
            errors.append(f"output {name} has no driver")
    else:
        errors.append(f"{name} has direction {direction}")
    pins[name] = {"direction": direction, "gate": gate, "diff": diff, "gates": gates}
for name in args.unread:
    if name not in pins:
        errors.append(f"unread input {name} is not a pin of {block.getName()}")
if errors:
    for error in errors:
        print(f"pin_antennas: {error}")
    fail(f"{len(errors)} faults on the pins of {block.getName()}, no LEF written")

# Insert the areas into each pin of the LEF
with open(args.lef) as stream:
    lines = stream.read().splitlines()
macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
if macros != [block.getName()]:
    fail(f"{args.lef} holds the macros {macros}, not exactly {block.getName()}")
written = {}
output = []
index = 0
while index < len(lines):
    line = lines[index]
    match = re.match(r"^  PIN (\S+)$", line)
    if not match:
        output.append(line)
        index += 1
        continue
    name = match.group(1)
    if f"  END {name}" not in lines[index:]:
        fail(f"LEF pin {name} has no END line")
    end = lines.index(f"  END {name}", index)
    group = lines[index:end + 1]
    index = end + 1
    uses = [text.split()[1] for text in group if text.strip().startswith("USE ")]
    if uses and uses[0] in ("POWER", "GROUND"):
        output.extend(group)
        continue
    if name not in pins:
        fail(f"LEF pin {name} matches no pin of {block.getName()} in {args.odb}")
    if any("ANTENNA" in text for text in group):
        fail(f"LEF pin {name} already has antenna values")
    layers = [text.split()[1] for text in group if re.match(r"^\s+LAYER \S+ ;", text)]
    anchors = [position for position, text in enumerate(group) if re.match(r"^\s+(DIRECTION|USE) ", text)]
    if not layers or not anchors:
        fail(f"LEF pin {name} has no DIRECTION or no port layer")
    pin = pins[name]
    direction = group[anchors[0]].split()[1]
    if direction != pin["direction"]:
        fail(f"LEF pin {name} is {direction}, the database has {pin['direction']}")

    # Give gate area to inputs and to outputs that also feed gates inside
    antenna = []
    if pin["diff"] > 0.0:
        antenna.append(f"    ANTENNADIFFAREA {number(pin['diff'])} LAYER {layers[0]} ;")
    if pin["direction"] == "INPUT" or pin["gate"] > 0.0:
        antenna.append("    ANTENNAMODEL OXIDE1 ;")
        antenna.append(f"      ANTENNAGATEAREA {number(pin['gate'])} LAYER {layers[0]} ;")
    output.extend(group[:anchors[-1] + 1] + antenna + group[anchors[-1] + 1:])
    written[name] = layers[0]
missing = sorted(set(pins) - set(written))
if missing:
    fail(f"{len(missing)} pins of {block.getName()} are not in {args.lef}, such as {missing[0]}")

# Write the LEF and the table
with open(args.out + ".new", "w") as stream:
    stream.write("\n".join(output) + "\n")
os.replace(args.out + ".new", args.out)
with open(args.table, "w") as stream:
    stream.write(f"# Written by flow/scripts/pin_antennas.py from {os.path.basename(args.odb)}, areas in um2\n")
    stream.write(f"{'pin':<24} {'direction':<9} {'gate_area':>10} {'diff_area':>10} {'gates':>5}\n")
    for name in sorted(pins):
        pin = pins[name]
        stream.write(f"{name:<24} {pin['direction']:<9} {number(pin['gate']):>10} {number(pin['diff']):>10} "
                     f"{pin['gates']:>5}\n")

# Report the ranges
for direction, kind in (("INPUT", "gate"), ("OUTPUT", "diff")):
    values = [pin[kind] for pin in pins.values() if pin["direction"] == direction]
    if values:
        print(f"pin_antennas: {len(values)} {direction.lower()}s, {kind} area {number(min(values))} "
              f"to {number(max(values))} um2")
print(f"pin_antennas: {sum(pin['diff'] > 0 for pin in pins.values() if pin['direction'] == 'INPUT')} inputs "
      f"reach an antenna diode, {sum(pin['gate'] > 0 for pin in pins.values() if pin['direction'] == 'OUTPUT')} "
      f"outputs also feed gates inside")
print(f"pin_antennas: {len(written)} pins written to {args.out}, table {args.table}")
