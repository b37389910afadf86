# Engine budgets in place

import argparse
import csv
import fnmatch
import os
import re
import sys

import flat_clock_report

SCALARS = ("budget_clock_latency_max", "budget_clock_spread_max")


def tcl_words(text):
    """Words of a Tcl list, braces kept as nested lists."""
    stack = [[]]
    word = ""
    for char in text:
        if char == "{":
            if word:
                stack[-1].append(word)
                word = ""
            stack.append([])
        elif char == "}":
            if word:
                stack[-1].append(word)
                word = ""
            if len(stack) == 1:
                raise ValueError("unbalanced braces")
            done = stack.pop()
            stack[-1].append(done)
        elif char.isspace():
            if word:
                stack[-1].append(word)
                word = ""
        else:
            word += char
    if word:
        stack[-1].append(word)
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return stack[0]


def braced(text, name, path):
    """The words of a braced Tcl list that the file sets as name."""
    start = re.search(r"^\s*set\s+%s\s+\{" % name, text, re.M)
    if not start:
        raise ValueError("%s sets no %s" % (path, name))
    depth, end = 0, None
    for index in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            end = index
            break
    if end is None:
        raise ValueError("%s: %s has unbalanced braces" % (path, name))
    return tcl_words(text[start.end():end])


def read_budgets(path, mode):
    """The partition's clock budgets, its port groups and their delays in one mode."""
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    budgets = {}
    for name in SCALARS:
        found = re.search(r"^\s*set\s+%s\s+([-+0-9.eE]+)\s*$" % name, text, re.M)
        if not found:
            raise ValueError("%s sets no %s" % (path, name))
        budgets[name] = float(found.group(1))
    words = braced(text, "budget_port_groups", path)
    if not words or len(words) % 3:
        raise ValueError("%s: budget_port_groups is not a list of group, direction and patterns" % path)
    groups = []
    for index in range(0, len(words), 3):
        name, direction, patterns = words[index:index + 3]
        if direction not in ("input", "output") or isinstance(name, list):
            raise ValueError("%s: group %s has direction %s" % (path, name, direction))
        patterns = patterns if isinstance(patterns, list) else [patterns]
        groups.append((name, direction, [item for item in patterns if isinstance(item, str)]))

    # Latest and earliest delay of each group and direction
    table = "budget_%s_delays" % mode
    words = braced(text, table, path)
    if not words or len(words) % 2:
        raise ValueError("%s: %s is not a list of groups and their delays" % (path, table))
    for index in range(0, len(words), 2):
        group, sides = words[index:index + 2]
        if not isinstance(sides, list) or len(sides) % 2:
            raise ValueError("%s: %s of %s is not a list of directions and delays" % (path, table, group))
        for side in range(0, len(sides), 2):
            direction, pair = sides[side:side + 2]
            try:
                latest, earliest = (float(value) for value in pair)
            except (TypeError, ValueError):
                raise ValueError("%s: %s %s %s is not two numbers" % (path, table, group, direction))
            budgets["%s %s max" % (group, direction)] = latest
            budgets["%s %s min" % (group, direction)] = earliest
    for group, direction, _ in groups:
        if "%s %s max" % (group, direction) not in budgets:
            raise ValueError("%s: %s has no delays for %s %s" % (path, table, group, direction))

    # Groups that carry no clocked arrival in place in this mode
    untimed = set()
    if re.search(r"^\s*set\s+budget_%s_untimed\s+\{" % mode, text, re.M):
        untimed = set(item for item in braced(text, "budget_%s_untimed" % mode, path) if isinstance(item, str))
        unknown = untimed - set(group for group, _, _ in groups)
        if unknown:
            raise ValueError("%s: budget_%s_untimed names no group %s" % (path, mode, " ".join(sorted(unknown))))
    budgets["untimed"] = untimed
    return budgets, groups


def read_uncertainty(path):
    """The partition's setup and hold uncertainty on clk."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for side in ("setup", "hold"):
        match = re.search(r"^\s*set_clock_uncertainty\s+-%s\s+([0-9.]+)\s" % side, text, re.M)
        if not match:
            raise ValueError("%s sets no %s uncertainty" % (path, side))
        found[side] = float(match.group(1))
    return found


def read_ports(path):
    """Period, reference register per instance and port times of one session."""
    period, references, ports = None, {}, {}
    with open(path) as handle:
        for row in csv.reader((line for line in handle if not line.startswith("#")), delimiter="\t"):
            if not row:
                continue
            if row[0] == "period":
                period = float(row[1])
            elif row[0] == "reference":
                instance, pin, count, mean, early, late = row[1:7]
                references[instance] = {"pin": pin, "registers": int(count), "mean": float(mean),
                                        "early": float(early), "late": float(late)}
            elif row[0] == "port":
                instance, name, direction, leaves = row[1:5]
                times = [None if value == "-" else float(value) for value in row[5:9]]
                ports.setdefault(instance, {})[name] = dict(zip(("late", "early", "setup", "hold"), times),
                                                            direction=direction, leaves=int(leaves))
            else:
                raise ValueError("unknown row %r" % row[0])
    if period is None or not references or not ports:
        raise ValueError("no period, reference or port rows")
    if sorted(references) != sorted(ports):
        raise ValueError("reference and port rows name different instances")
    return period, references, ports


def figure(side, direction, times, reference, period, uncertainty):
    """The in-place figure that a port's budget bounds, or None where it is not timed."""
    if direction == "input":
        value = times["late"] if side == "setup" else times["early"]
        if value is None:
            return None
        return value - reference["late" if side == "setup" else "early"]
    if side == "setup":
        if times["setup"] is None:
            return None
        return period + reference["late"] - uncertainty["setup"] - times["setup"]
    if times["hold"] is None:
        return None
    return reference["early"] + uncertainty["hold"] - times["hold"]


def main():
    parser = argparse.ArgumentParser(description="the engine partition's budgets, measured at each instance in place")
    parser.add_argument("--budgets", required=True, help="the partition's budget file")
    parser.add_argument("--mode", required=True, choices=("func", "shift"), help="the mode of the sessions")
    parser.add_argument("--engine-sdc", required=True, help="the partition's SDC, for its clock uncertainty")
    parser.add_argument("--setup", required=True, help="CORNER=TSV, engine_ports.tsv of the session for setup")
    parser.add_argument("--hold", required=True, help="CORNER=TSV, engine_ports.tsv of the session for hold")
    parser.add_argument("--arrivals", required=True, help="CORNER=TSV, clock arrivals for the clock latency budget")
    parser.add_argument("--table", required=True, help="reStructuredText table to write")
    arguments = parser.parse_args()

    sessions = {}
    for side in ("setup", "hold", "arrivals"):
        item = getattr(arguments, side)
        if "=" not in item:
            print("flat_budgets: FAIL, --%s %s is not CORNER=TSV" % (side, item))
            return 1
        sessions[side] = item.split("=", 1)

    # Read the budgets and both sessions
    try:
        budgets, groups = read_budgets(arguments.budgets, arguments.mode)
        uncertainty = read_uncertainty(arguments.engine_sdc)
    except (OSError, ValueError) as error:
        print("flat_budgets: FAIL, %s" % error)
        return 1
    print("flat_budgets: %d port groups from %s in %s mode, uncertainty %.3f setup, %.3f hold from %s"
          % (len(groups), arguments.budgets, arguments.mode, uncertainty["setup"], uncertainty["hold"],
             arguments.engine_sdc))
    data = {}
    for side in ("setup", "hold"):
        corner, path = sessions[side]
        try:
            data[side] = read_ports(path)
        except (OSError, ValueError, IndexError) as error:
            print("flat_budgets: FAIL, cannot read %s: %s" % (path, error))
            return 1
        print("flat_budgets: %s side at %s, %d instances, period %.3f ns, from %s"
              % (side, corner, len(data[side][1]), data[side][0], path))
    instances = sorted(data["setup"][1])
    if instances != sorted(data["hold"][1]):
        print("flat_budgets: FAIL, the setup and hold sessions name different instances")
        return 1

    rows = []
    failed = []

    def judge(instance, name, corner, ports, worst_port, value, limit, held):
        rows.append((instance, name, corner, ports, worst_port, value, limit, held))
        if not held:
            failed.append("%s %s" % (instance, name))

    # Judge each port group on either side
    for instance in instances:
        for group, direction, patterns in groups:
            for side in ("setup", "hold"):
                corner = sessions[side][0]
                period, references, ports = data[side]
                reference = references[instance]
                bound = "%s %s %s" % (group, direction, "max" if side == "setup" else "min")
                name = "%s %s, %s" % (group, direction, "max" if side == "setup" else "min")
                unmatched = [pattern for pattern in patterns
                             if not any(fnmatch.fnmatchcase(port, pattern) for port in ports[instance])]
                if unmatched or not patterns:
                    judge(instance, name, corner, "0", "no port matches %s" % " ".join(unmatched), None, bound, False)
                    continue
                matched = sorted(port for port in ports[instance]
                                 if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns))
                wrong = [port for port in matched if ports[instance][port]["direction"] != direction]
                if wrong:
                    judge(instance, name, corner, str(len(matched)), "%s is not an %s" % (wrong[0], direction),
                          None, bound, False)
                    continue
                values = []
                for port in matched:
                    value = figure(side, direction, ports[instance][port], reference, period, uncertainty)
                    if value is not None:
                        values.append((value, port))
                untimed = [port for port in matched if port not in [item[1] for item in values]]
                if untimed:
                    print("flat_budgets: %s %s at %s, %d untimed: %s%s" % (
                        instance, name, corner, len(untimed), " ".join(untimed[:6]), " ..." if len(untimed) > 6 else ""))
                count = "%d of %d" % (len(values), len(matched))
                if group in budgets["untimed"]:
                    judge(instance, name, corner, count, "untimed in this mode" if not values else
                          "%s is timed in this mode" % values[0][1], None, bound, not values)
                    continue
                if not values:
                    judge(instance, name, corner, count, "no timed port", None, bound, False)
                    continue
                value, port = max(values) if side == "setup" else min(values)
                limit = budgets[bound]
                judge(instance, name, corner, count, port, value, bound,
                      value <= limit if side == "setup" else value >= limit)

    # Name the ports that no group holds
    for instance in instances:
        loose = sorted(port for port in data["setup"][2][instance]
                       if not any(fnmatch.fnmatchcase(port, pattern) for _, _, patterns in groups for pattern in patterns))
        print("flat_budgets: %s, ports in no group: %s" % (instance, " ".join(loose) or "none"))

    # Judge each instance's clock latency from its clock pin
    corner, path = sessions["arrivals"]
    try:
        sinks, pins, unclocked = flat_clock_report.read(path)
    except (OSError, ValueError, KeyError) as error:
        print("flat_budgets: FAIL, cannot read %s: %s" % (path, error))
        return 1
    for instance in instances:
        arrivals = [mid for pin, _, mid, _ in sinks if pin.startswith(instance + "/")]
        if not arrivals or instance not in pins:
            judge(instance, "clock pin to latest sink", corner, str(len(arrivals)), "no clock pin or sink", None,
                  "budget_clock_latency_max", False)
            continue
        latest = max(arrivals) - pins[instance][0]
        judge(instance, "clock pin to latest sink", corner, str(len(arrivals)), "", latest,
              "budget_clock_latency_max", latest <= budgets["budget_clock_latency_max"])
        spread = max(arrivals) - min(arrivals)
        judge(instance, "clock spread", corner, str(len(arrivals)), "", spread,
              "budget_clock_spread_max", spread <= budgets["budget_clock_spread_max"])

    # Print and write the tables
    print("flat_budgets: figures in ns, inputs after the reference register's clock arrival, outputs as the "
          "output delay that the top imposes")
    print("  %-10s %-28s %-16s %-9s %-34s %8s %7s %s" % ("instance", "figure", "corner", "ports", "worst port",
                                                          "value", "limit", "result"))
    for instance, name, corner, ports, worst_port, value, bound, held in rows:
        print("  %-10s %-28s %-16s %-9s %-34s %8s %7.3f %s" % (
            instance, name, corner, ports, worst_port, "-" if value is None else "%.3f" % value,
            budgets.get(bound, float("nan")), "met" if held else "MISSED"))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.table)), exist_ok=True)
    with open(arguments.table, "w") as handle:
        handle.write(".. Generated by scripts/flat_budgets.py from %s, %s and %s, against %s in %s mode.\n\n"
                     % (sessions["setup"][1], sessions["hold"][1], sessions["arrivals"][1], arguments.budgets,
                        arguments.mode))
        handle.write(".. list-table:: Reference register of each instance (ns)\n   :header-rows: 1\n\n")
        handle.write("   * - Instance\n     - Corner\n     - Register\n     - Mean\n     - Early\n     - Late\n")
        for side in ("setup", "hold"):
            for instance in instances:
                reference = data[side][1][instance]
                handle.write("   * - %s\n     - %s\n     - %s\n     - %.3f\n     - %.3f\n     - %.3f\n" % (
                    instance, sessions[side][0], reference["pin"], reference["mean"], reference["early"],
                    reference["late"]))
        handle.write("\n.. list-table:: Partition budgets in place (ns)\n   :header-rows: 1\n\n")
        handle.write("   * - Instance\n     - Figure\n     - Corner\n     - Ports timed\n     - Worst port\n"
                     "     - Value\n     - Budget\n     - Result\n")
        for instance, name, corner, ports, worst_port, value, bound, held in rows:
            handle.write("   * - %s\n     - %s\n     - %s\n     - %s\n     - %s\n     - %s\n     - %s %.3f\n"
                         "     - %s\n" % (instance, name, corner, ports, worst_port,
                                         "-" if value is None else "%.3f" % value, bound,
                                         budgets.get(bound, float("nan")), "met" if held else "missed"))
    print("flat_budgets: table in %s" % arguments.table)
    if failed:
        print("flat_budgets: FAIL, %d missed: %s" % (len(failed), "; ".join(failed)))
        return 1
    print("flat_budgets: PASS, %d figures" % len(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
