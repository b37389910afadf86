# Flat SPEF of the top and its engine instances

import argparse
import re
import sys

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}


def plain(name):
    """A name without SPEF escapes, for matching."""
    return name.replace("\\", "")


class Spef:
    """One SPEF file, its names resolved, with values in pF and ohm."""

    def __init__(self, path):
        self.design = None
        self.names = {}
        self.ports = []
        self.nets = []
        scale = {"C": 1.0, "R": 1.0}
        section = None
        net = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                key = words[0]
                if key == "*D_NET":
                    net = {"name": self.name(words[1]), "total": float(words[2]) * scale["C"],
                           "conn": [], "cap": [], "res": []}
                    self.nets.append(net)
                    section = None
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*END":
                    net = None
                    section = None
                elif section == "*CONN" and key in ("*P", "*I"):
                    net["conn"].append([key, self.node(words[1])] + words[2:])
                elif section == "*CAP" and key.isdigit():
                    nodes = [self.node(word) for word in words[1:-1]]
                    net["cap"].append((nodes, float(words[-1]) * scale["C"]))
                elif section == "*RES" and key.isdigit():
                    net["res"].append(([self.node(words[1]), self.node(words[2])], float(words[3]) * scale["R"]))
                elif section == "*NAME_MAP" and re.match(r"\*\d+$", key):
                    self.names[key] = words[1]
                elif section == "*PORTS" and not re.match(r"\*[A-Z]", key):
                    self.ports.append([self.name(key)] + words[1:])
                elif net is not None:
                    raise ValueError("%s: cannot read line %r" % (path, line.strip()))
                elif key == "*DESIGN":
                    self.design = words[1].strip('"')
                elif key in ("*C_UNIT", "*R_UNIT"):
                    scale[key[1]] = float(words[1]) * UNITS[words[2].upper()]
                elif key == "*DIVIDER" and words[1] != "/":
                    raise ValueError("%s: divider %s, not /" % (path, words[1]))
                elif key == "*DELIMITER" and words[1] != ":":
                    raise ValueError("%s: delimiter %s, not :" % (path, words[1]))
                elif key in ("*NAME_MAP", "*PORTS"):
                    section = key
                elif re.match(r"\*[A-Z]", key):
                    section = None
                else:
                    raise ValueError("%s: cannot read line %r" % (path, line.strip()))
        if not self.nets:
            raise ValueError("%s holds no net" % path)

    def name(self, word):
        return self.names.get(word, word)

    def node(self, word):
        """A pin (instance:pin), an internal node (net:index) or a port, with its map index resolved."""
        head, colon, tail = word.partition(":")
        return self.name(head) + colon + tail


def main():
    parser = argparse.ArgumentParser(description="join the top's SPEF and its engines' into one flat SPEF")
    parser.add_argument("--top", required=True, help="top's SPEF")
    parser.add_argument("--engine", required=True, help="engine's SPEF")
    parser.add_argument("--instance", action="append", required=True, help="engine instance in the top")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    top = Spef(arguments.top)
    engine = Spef(arguments.engine)
    ports = {plain(row[0]) for row in engine.ports}
    print("stitch_spef: top %s, %d nets; engine %s, %d nets, %d ports, %d instances"
          % (top.design, len(top.nets), engine.design, len(engine.nets), len(ports), len(arguments.instance)))

    # Find the top net that meets each engine pin, and its node name there
    meets = {}
    for net in top.nets:
        for row in net["conn"]:
            instance, _, pin = row[1].partition(":")
            if instance in arguments.instance:
                meets[(instance, plain(pin))] = (net, row[1])

    # Give each engine port net's nodes to the top net that it continues,
    # numbered past every node that the top net already has
    joined = {}
    alone = []
    free = {}
    for instance in arguments.instance:
        for net in engine.nets:
            port = plain(net["name"])
            if port not in ports:
                continue
            if (instance, port) not in meets:
                alone.append("%s/%s" % (instance, port))
                continue
            target, pin = meets[(instance, port)]
            if target["name"] not in free:
                free[target["name"]] = 1 + max([int(node.rpartition(":")[2]) for nodes, _ in target["cap"] + target["res"]
                                                for node in nodes if node.startswith(target["name"] + ":")
                                                and node.rpartition(":")[2].isdigit()] + [0])
            joined[(instance, port)] = (target, pin, free[target["name"]])
            free[target["name"]] += 1 + max([int(node.rpartition(":")[2]) for nodes, _ in net["cap"] + net["res"]
                                             for node in nodes if plain(node.partition(":")[0]) == port
                                             and node.rpartition(":")[2].isdigit()] + [0])

    def rename(node, instance):
        """An engine node as the flat design names it."""
        head, colon, tail = node.partition(":")
        if plain(head) in ports and (instance, plain(head)) in joined:
            target, pin, offset = joined[(instance, plain(head))]
            if not colon:
                return pin
            if tail.isdigit():
                return "%s:%d" % (target["name"], offset + int(tail))
        if not colon:
            return "%s:%s" % (instance, node) if plain(node) in ports else "%s/%s" % (instance, node)
        return "%s/%s:%s" % (instance, head, tail)

    # Append each port net to its top net, and copy the other nets under the instance
    copies = []
    for instance in arguments.instance:
        for net in engine.nets:
            conn = [[row[0], rename(row[1], instance)] + row[2:] for row in net["conn"] if row[0] != "*P"]
            cap = [([rename(node, instance) for node in nodes], value) for nodes, value in net["cap"]]
            res = [([rename(node, instance) for node in nodes], value) for nodes, value in net["res"]]
            if (instance, plain(net["name"])) in joined:
                target, _, _ = joined[(instance, plain(net["name"]))]
                target["conn"] += conn
                target["cap"] += cap
                target["res"] += res
                target["total"] += net["total"]
            else:
                name = "%s/%s" % (instance, net["name"])
                copies.append({"name": name, "total": net["total"], "conn": conn, "cap": cap, "res": res})

    # Write
    with open(arguments.out, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n*DESIGN "%s"\n*DATE "-"\n*VENDOR "-"\n*PROGRAM "stitch_spef.py"\n'
                  '*VERSION "1"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
                  '*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n' % top.design)
        out.write("*PORTS\n")
        for row in top.ports:
            out.write(" ".join(row) + "\n")
        for net in top.nets + copies:
            out.write("\n*D_NET %s %.6g\n*CONN\n" % (net["name"], net["total"]))
            for row in net["conn"]:
                out.write(" ".join(row) + "\n")
            out.write("*CAP\n")
            for index, (nodes, value) in enumerate(net["cap"], 1):
                out.write("%d %s %.6g\n" % (index, " ".join(nodes), value))
            out.write("*RES\n")
            for index, (nodes, value) in enumerate(net["res"], 1):
                out.write("%d %s %.6g\n" % (index, " ".join(nodes), value))
            out.write("*END\n")
    print("stitch_spef: %d engine port nets joined to top nets, %d left alone (no top net meets them): %s"
          % (len(joined), len(alone), " ".join(alone[:8]) + (" ..." if len(alone) > 8 else "")))
    print("stitch_spef: wrote %s" % arguments.out)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print("stitch_spef: FAIL, %s" % error)
        sys.exit(1)
