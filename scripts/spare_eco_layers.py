#!/usr/bin/env python3
"""Nets and layers that a metal-only change touched, from two DEF files"""

import argparse
import re
import sys


def read_nets(path):
    """Wiring of each regular net: wire segments by layer and vias by name."""
    nets = {}
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = match.group(1)
                nets[name] = []
                continue
            if name is None:
                continue
            for statement in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*(?:[-\d]+\s*)?\)\s*)+)(\S+)?", line):
                layer, points, tail = statement.groups()
                coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
                if tail and tail not in ("RECT", "MASK") and not tail.startswith("("):
                    nets[name].append(("via", tail, coordinates[-1]))
                else:
                    nets[name].append(("wire", layer, tuple(coordinates)))
    if not nets:
        print(f"spare_eco_layers: FAIL, no NETS section in {path}")
        sys.exit(1)
    return nets


def via_layers(via):
    match = re.match(r"(Via\d|TopVia\d)", via)
    if not match:
        return None
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = read_nets(args.start)
    final = read_nets(args.final)
    changed = sorted(name for name in set(start) | set(final) if sorted(start.get(name, [])) != sorted(final.get(name, [])))
    wires = {}
    vias = {}
    unknown = set()
    for name in changed:
        old = set(start.get(name, []))
        new = set(final.get(name, []))
        for shape in old ^ new:
            kind, layer, _ = shape
            if kind == "wire":
                wires[layer] = wires.get(layer, 0) + 1
            else:
                cut = via_layers(layer)
                if cut is None:
                    unknown.add(layer)
                vias[cut or layer] = vias.get(cut or layer, 0) + 1
    lines = [f"nets whose wiring differs: {len(changed)}"]
    lines += [f"wire segments added or removed on {layer}: {count}" for layer, count in sorted(wires.items())]
    lines += [f"vias added or removed on {layer}: {count}" for layer, count in sorted(vias.items())]
    lines += ["nets:"] + [f"  {name}" for name in changed]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[:1 + len(wires) + len(vias)]:
        print(f"spare_eco_layers: {line}")
    if unknown:
        print(f"spare_eco_layers: FAIL, vias of no known cut layer: {sorted(unknown)}")
        sys.exit(1)
    if not changed:
        print("spare_eco_layers: FAIL, no net differs, so the change did not reach the layout")
        sys.exit(1)


if __name__ == "__main__":
    main()
