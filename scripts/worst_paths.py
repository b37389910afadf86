# Worst setup and hold paths from timing reports

import argparse
import os
import re
import sys

PATHS_KEPT = 5
ROUNDING_NS = 0.002

NUMBER = r"-?\d+(?:\.\d+)?"
POINT = re.compile(r"^((?:\s+%s)+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?$" % NUMBER)
INPUT_DELAY = re.compile(r"^((?:\s+%s)+)\s+([\^v])\s+input external delay$" % NUMBER)
LABEL = re.compile(r"^((?:\s+%s)+)\s+(clock \S+ \((?:rise|fall) edge\)|clock source latency"
                   r"|clock network delay \((?:ideal|propagated)\)|clock uncertainty"
                   r"|clock reconvergence pessimism|library (?:setup|hold|recovery|removal) time"
                   r"|clock gating (?:setup|hold) time|output external delay|max_delay|min_delay"
                   r"|data arrival time|data required time|slack \((?:MET|VIOLATED)\))$" % NUMBER)
HEADER = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
RULE = re.compile(r"^-{20,}$")
WARNING = re.compile(r"^(Warning \d+:|\[WARNING STA-\d+\])")
START = re.compile(r"^Startpoint: (\S+)(?: \((.+)\))?$")
END = re.compile(r"^Endpoint: (\S+)(?: \((.+)\))?$")
DETAIL = re.compile(r"^\s+\((.+)\)$")


class Failure(Exception):
    pass


def say(text):
    print("worst_paths: " + text)
    sys.stdout.flush()


def numbers(text):
    return [float(value) for value in text.split()]


def check_kind(path):
    """Check of a path, from its group and its endpoint's description."""
    detail = path["end_detail"] or ""
    if path["group"] == "path delay":
        return "max_delay" if path["type"] == "max" else "min_delay"
    for word in ("recovery", "removal"):
        if detail.startswith(word + " check"):
            return word
    if "gating-check" in detail:
        return "gating"
    if detail.startswith("output port"):
        return "output"
    return "setup" if path["type"] == "max" else "hold"


def parse(path):
    """Every path of one report_checks -format full_clock_expanded report."""
    if not os.path.isfile(path):
        raise Failure("no report %s" % path)
    paths = []
    current = None
    pending = None
    for number, text in enumerate(open(path, errors="replace"), 1):
        line = text.rstrip("\n")
        where = "%s line %d" % (path, number)
        if not line.strip() or WARNING.match(line) or RULE.match(line.strip()) or HEADER.match(line.strip()):
            continue

        # Heading of a path
        found = START.match(line)
        if found:
            current = {"start": found.group(1), "start_detail": found.group(2), "end": None, "end_detail": None,
                       "group": None, "type": None, "lines": [], "where": where}
            paths.append(current)
            pending = "start_detail" if found.group(2) is None else None
            continue
        if current is None:
            raise Failure("%s: %r comes before any Startpoint" % (where, line))
        found = END.match(line)
        if found:
            current["end"] = found.group(1)
            current["end_detail"] = found.group(2)
            pending = "end_detail" if found.group(2) is None else None
            continue
        found = DETAIL.match(line)
        if found and pending:
            current[pending] = found.group(1)
            pending = None
            continue
        pending = None
        if line.startswith("Path Group: "):
            current["group"] = line[len("Path Group: "):].strip()
            continue
        if line.startswith("Path Type: "):
            current["type"] = line[len("Path Type: "):].strip()
            continue

        # Body lines: a pin, an input delay or a labelled time
        found = POINT.match(line)
        if found:
            current["lines"].append(("pin", numbers(found.group(1))[-1], found.group(3)))
            continue
        found = INPUT_DELAY.match(line)
        if found:
            current["lines"].append(("label", numbers(found.group(1))[-1], "input external delay"))
            continue
        found = LABEL.match(line)
        if found:
            current["lines"].append(("label", numbers(found.group(1))[-1], found.group(2)))
            continue
        raise Failure("%s: cannot parse %r" % (where, line))
    return [measure(entry) for entry in paths]


def clock_latency(lines, owner):
    """Clock arrival at the pin of owner, or at the last clock point before
    a port's external delay, less the clock edge. Uncertainty and
    pessimism lines are no arrival, so they are passed over."""
    edge = None
    arrival = None
    for kind, time, text in lines:
        if kind == "label" and text.startswith("clock ") and text.endswith(" edge)"):
            edge = time
            arrival = time
        elif edge is None:
            return None
        elif kind == "pin" and text.startswith(owner + "/"):
            return time - edge
        elif kind == "label" and text in ("input external delay", "output external delay"):
            return arrival - edge
        elif kind == "pin" or text == "clock source latency" or text.startswith("clock network delay"):
            arrival = time
    return None


def measure(path):
    where = path["where"]
    for key in ("end", "group", "type"):
        if path[key] is None:
            raise Failure("%s: the path from %s has no %s line" % (where, path["start"], key))
    lines = path["lines"]
    labels = [(time, text) for kind, time, text in lines if kind == "label"]
    arrivals = [index for index, (kind, _, text) in enumerate(lines) if text == "data arrival time"]
    required = [index for index, (kind, _, text) in enumerate(lines) if text == "data required time"]
    slacks = [time for time, text in labels if text.startswith("slack (")]
    if len(arrivals) != 2 or len(required) != 2 or len(slacks) != 1 or not arrivals[0] < required[0]:
        raise Failure("%s: the path from %s to %s lacks its arrival, required time or slack"
                      % (where, path["start"], path["end"]))

    # The launch section ends at the first arrival line, the capture section
    # at the first required line after it
    launch = lines[:arrivals[0]]
    capture = lines[arrivals[0] + 1:required[0]]
    arrival = lines[arrivals[0]][1]
    needed = lines[required[0]][1]
    slack = slacks[0]
    expected = needed - arrival if path["type"] == "max" else arrival - needed
    if abs(expected - slack) > ROUNDING_NS:
        raise Failure("%s: slack %.4f does not match required %.4f and arrival %.4f"
                      % (where, slack, needed, arrival))
    path["slack"] = slack
    path["launch"] = clock_latency(launch, path["start"])
    path["capture"] = clock_latency(capture, path["end"])
    path["check"] = check_kind(path)

    # A section with a clock edge must show where that clock arrives
    for side, section, owner in (("launch", launch, path["start"]), ("capture", capture, path["end"])):
        has_edge = any(kind == "label" and text.startswith("clock ") and text.endswith(" edge)")
                       for kind, _, text in section)
        if has_edge and path[side] is None:
            raise Failure("%s: the %s clock of %s reaches no pin of %s" % (where, side, path["start"], owner))
    return path


def latency(value):
    return "%7.3f" % value if value is not None else "%7s" % "-"


def main():
    parser = argparse.ArgumentParser(description="worst setup and hold paths from timing reports")
    parser.add_argument("--report", nargs=5, action="append", required=True,
                        metavar=("SOURCE", "MODE", "CHECK", "CORNER", "FILE"),
                        help="one report: where it comes from, its mode, setup or hold, its corner, its file")
    parser.add_argument("--out", required=True, help="text file for the table")
    arguments = parser.parse_args()

    # Drop an earlier table, so that a failed run leaves none
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    rows = ["Written by scripts/worst_paths.py: the %d worst paths of each report, one per endpoint, in ns."
            % PATHS_KEPT,
            "Launch and capture are the clock arrivals at the start and end pins less their clock edge,",
            "as the report times them, derates included (setup: late launch, early capture; hold: the reverse).",
            ""]
    failed = 0
    for source, mode, side, corner, path in arguments.report:
        if side not in ("setup", "hold"):
            say("FAIL, %s is neither setup nor hold" % side)
            return 1
        try:
            paths = parse(path)
            wanted = "max" if side == "setup" else "min"
            stray = [entry for entry in paths if entry["type"] != wanted]
            if stray:
                raise Failure("%s holds %s paths, where a %s report has only %s paths"
                              % (path, stray[0]["type"], side, wanted))
            if len(paths) < PATHS_KEPT:
                raise Failure("%s holds %d paths, fewer than %d" % (path, len(paths), PATHS_KEPT))
        except Failure as error:
            say("FAIL, %s" % error)
            failed += 1
            continue
        except Exception as error:
            say("FAIL, cannot read %s: %s: %s" % (path, type(error).__name__, error))
            failed += 1
            continue

        # Keep the worst few
        worst = sorted(paths, key=lambda entry: entry["slack"])[:PATHS_KEPT]
        say("%s, %s %s at %s: %d paths read from %s, worst %+.3f ns" % (
            source, mode, side, corner, len(paths), path, worst[0]["slack"]))
        rows.append("%s, %s mode, %s at %s (%s)" % (source, mode, side, corner, path))
        rows.append("  %-2s %8s %7s %7s %-9s  %s" % ("#", "slack", "launch", "capture", "check",
                                                     "startpoint -> endpoint"))
        for rank, entry in enumerate(worst, 1):
            rows.append("  %-2d %+8.3f %s %s %-9s  %s -> %s" % (
                rank, entry["slack"], latency(entry["launch"]), latency(entry["capture"]), entry["check"],
                entry["start"], entry["end"]))
        rows.append("")

    if failed:
        say("FAIL, %d of %d reports could not be read, no table written" % (failed, len(arguments.report)))
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as output:
        output.write("\n".join(rows))
    print("\n".join(rows))
    say("PASS, %d reports, table written to %s" % (len(arguments.report), arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
