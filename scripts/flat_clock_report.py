# Core clock arrivals across both levels

import argparse
import csv
import os
import re
import statistics
import sys

# Sink groups by pin name, first match wins
ENGINE = re.compile(r"^(u_engine\d+)/")
GROUPS = (
    (re.compile(r"^(u_engine\d+)/u_spec[01]\.u_mem/"), r"\1 spectrum SRAMs"),
    (re.compile(r"^(u_engine\d+)/u_hsum\.u_mem/"), r"\1 u_hsum"),
    (re.compile(r"^(u_engine\d+)/"), r"\1 registers"),
    (re.compile(r"^u_desc_queue\.u_desc_mem\.u_mem/"), "u_desc_mem"),
    (re.compile(r"^u_merger\.u_rob[01]\.u_mem/"), "u_rob0, u_rob1"),
    (re.compile(r".*"), "top registers"),
)


def read(path):
    """Sinks, engine clock pins and unclocked sinks of one corner."""
    sinks, pins, unclocked = [], {}, []
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise ValueError("%s holds no sink" % path)
    for row in rows:
        if row["kind"] == "sink":
            sinks.append((row["pin"], row["cell"], float(row["mid_ns"]), float(row["late_ns"])))
        elif row["kind"] == "engine_pin":
            slew = row.get("slew_ns") or "-"
            pins[row["pin"].split("/")[0]] = (float(row["mid_ns"]), float(row["late_ns"]),
                                              None if slew == "-" else float(slew))
        elif row["kind"] == "unclocked":
            unclocked.append(row["pin"])
        else:
            raise ValueError("%s: unknown row %r" % (path, row["kind"]))
    return sinks, pins, unclocked


def read_budgets(path):
    """The partition's clock latency and spread budgets."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name in ("budget_clock_latency_max", "budget_clock_spread_max"):
        match = re.search(r"^\s*set\s+%s\s+([0-9.]+)\s*$" % name, text, re.M)
        if not match:
            raise ValueError("%s sets no %s" % (path, name))
        found[name] = float(match.group(1))
    return found


def read_view_clock(path):
    """Mean, earliest and latest register clock arrival of the engine's own view."""
    found = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] in ("mean", "earliest", "latest", "clock_transition"):
                found[words[0]] = float(words[1])
    missing = [name for name in ("mean", "earliest", "latest") if name not in found]
    if missing:
        raise ValueError("%s has no %s line" % (path, " or ".join(missing)))
    return found


def corner_files(items, what):
    """CORNER=FILE options in their order."""
    found = []
    for item in items:
        if "=" not in item:
            raise ValueError("%s %s is not CORNER=FILE" % (what, item))
        found.append(tuple(item.split("=", 1)))
    return found


def group_of(pin):
    for pattern, name in GROUPS:
        found = pattern.match(pin)
        if found:
            return found.expand(name)
    return None


def figures(values):
    return (len(values), min(values), max(values), statistics.fmean(values), max(values) - min(values))


def main():
    parser = argparse.ArgumentParser(description="core clock arrivals of the flat design, per instance and SRAM group")
    parser.add_argument("--arrivals", action="append", required=True,
                        help="CORNER=TSV from flat_timing.tcl with FLAT_ARRIVALS, slow corner first")
    parser.add_argument("--limit-corner", default="slow", help="corner that the limits apply to")
    parser.add_argument("--max-insertion", type=float, required=True, help="latest late arrival at any sink, ns")
    parser.add_argument("--max-skew", type=float, required=True, help="spread over every sink, ns")
    parser.add_argument("--max-engine-pin", type=float, required=True, help="clk port to each engine clock pin, ns")
    parser.add_argument("--engine-pin-window", type=float, required=True, help="spread of the engine clock pins, ns")
    parser.add_argument("--top-window", type=float, required=True,
                        help="top sinks from the mean engine register arrival, either way, ns")
    parser.add_argument("--budgets", required=True,
                        help="partition budget file with budget_clock_latency_max and budget_clock_spread_max")
    parser.add_argument("--engine-clock", action="append", required=True,
                        help="CORNER=FILE, the engine view's clock arrivals, one for every corner of --arrivals")
    parser.add_argument("--view-tolerance", type=float, required=True,
                        help="in-place mean and latest against the engine view's, either way, ns")
    parser.add_argument("--table", required=True, help="reStructuredText table to write")
    arguments = parser.parse_args()

    try:
        corners = corner_files(arguments.arrivals, "--arrivals")
        views = dict(corner_files(arguments.engine_clock, "--engine-clock"))
        budgets = read_budgets(arguments.budgets)
    except (OSError, ValueError) as error:
        print("flat_clock_report: FAIL, %s" % error)
        return 1
    if arguments.limit_corner not in [name for name, _ in corners]:
        print("flat_clock_report: FAIL, no arrivals for the %s corner" % arguments.limit_corner)
        return 1
    unused = sorted(set(views) - set(name for name, _ in corners))
    if unused:
        print("flat_clock_report: FAIL, --engine-clock for %s, which has no arrivals" % ", ".join(unused))
        return 1
    latency_max = budgets["budget_clock_latency_max"]
    spread_max = budgets["budget_clock_spread_max"]
    print("flat_clock_report: engine clock budget %.3f ns latency, %.3f ns spread, from %s"
          % (latency_max, spread_max, arguments.budgets))

    rows = []
    checks = []
    for corner, path in corners:
        try:
            sinks, pins, unclocked = read(path)
        except (OSError, ValueError, KeyError) as error:
            print("flat_clock_report: FAIL, cannot read %s: %s" % (path, error))
            return 1
        print("flat_clock_report: %s, %d sinks, %d engine clock pins, from %s" % (corner, len(sinks), len(pins), path))
        if unclocked:
            checks.append((corner, "sinks without a clk arrival", "0", str(len(unclocked)), False))
        if not sinks:
            checks.append((corner, "core clock sinks", "some", "0", False))
            continue

        # Figures per group, per engine and over every sink
        groups = {}
        for pin, _, mid, _ in sinks:
            groups.setdefault(group_of(pin), []).append(mid)
        for name in sorted(groups, key=lambda name: (not name.startswith("u_engine"), name)):
            rows.append((corner, name) + figures(groups[name]))
        engines = {}
        for pin, _, mid, _ in sinks:
            found = ENGINE.match(pin)
            if found:
                engines.setdefault(found.group(1), []).append(mid)
        for name in sorted(engines):
            rows.append((corner, "%s every sink" % name) + figures(engines[name]))
        for name in sorted(pins):
            rows.append((corner, "%s clock pin" % name, 1, pins[name][0], pins[name][0], pins[name][0], 0.0))
        every = [mid for _, _, mid, _ in sinks]
        rows.append((corner, "every sink") + figures(every))

        # Hold each instance to the engine view's own arrivals
        # The view counts from the engine's clk port, its mean over registers
        # only and its latest over registers and SRAMs.
        if corner not in views:
            checks.append((corner, "engine view clock file given", "1", "0", False))
        else:
            try:
                view = read_view_clock(views[corner])
            except (OSError, ValueError) as error:
                print("flat_clock_report: FAIL, cannot read %s: %s" % (views[corner], error))
                checks.append((corner, "engine view clock file read", "1", "0", False))
                view = None
            if view:
                print("flat_clock_report: %s, engine view mean %.3f, latest %.3f, from %s"
                      % (corner, view["mean"], view["latest"], views[corner]))
            for name in sorted(engines) if view else []:
                if name not in pins:
                    checks.append((corner, "%s clock pin found" % name, "1", "0", False))
                    continue
                registers = [mid for pin, cell, mid, _ in sinks if pin.startswith(name + "/") and not cell.startswith("RM_")]
                mean = statistics.fmean(registers) - pins[name][0]
                latest = max(engines[name]) - pins[name][0]
                worst = max(abs(mean - view["mean"]), abs(latest - view["latest"]))
                if pins[name][2] is not None and "clock_transition" in view:
                    print("flat_clock_report: %s, %s clock pin transition %.3f in place, %.3f in the view"
                          % (corner, name, pins[name][2], view["clock_transition"]))
                checks.append((corner, "%s mean and latest from its pin, against its view" % name,
                               "%.2f" % arguments.view_tolerance,
                               "%.3f, %.3f against %.3f, %.3f" % (mean, latest, view["mean"], view["latest"]),
                               worst <= arguments.view_tolerance))

        # Hold the limit corner to the targets and the budget
        if corner != arguments.limit_corner:
            continue
        insertion = max(late for _, _, _, late in sinks)
        skew = max(every) - min(every)
        checks.append((corner, "insertion delay, late", "%.2f" % arguments.max_insertion, "%.3f" % insertion,
                       insertion <= arguments.max_insertion))
        checks.append((corner, "skew over every sink", "%.2f" % arguments.max_skew, "%.3f" % skew,
                       skew <= arguments.max_skew))
        if len(pins) != len(engines) or not pins:
            checks.append((corner, "engine clock pins found", str(len(engines)), str(len(pins)), False))
        else:
            window = max(pin[0] for pin in pins.values()) - min(pin[0] for pin in pins.values())
            checks.append((corner, "engine clock pins apart", "%.2f" % arguments.engine_pin_window,
                           "%.3f" % window, window <= arguments.engine_pin_window))
            for name in sorted(pins):
                checks.append((corner, "clk port to %s clock pin" % name, "%.2f" % arguments.max_engine_pin,
                               "%.3f" % pins[name][0], pins[name][0] <= arguments.max_engine_pin))
        for name in sorted(engines):
            spread = max(engines[name]) - min(engines[name])
            checks.append((corner, "%s spread" % name, "%.2f" % spread_max, "%.3f" % spread, spread <= spread_max))
        # One partition budget for every instance: its clock pin to its latest
        # sink, without the derates, as the skew and the window are judged
        for name in sorted(engines):
            if name not in pins:
                checks.append((corner, "%s clock pin found" % name, "1", "0", False))
                continue
            latency = max(engines[name]) - pins[name][0]
            checks.append((corner, "%s clock pin to latest sink" % name, "%.2f" % latency_max,
                           "%.3f" % latency, latency <= latency_max))
        registers = [mid for pin, cell, mid, _ in sinks if ENGINE.match(pin) and not cell.startswith("RM_")]
        top = [(pin, mid) for pin, _, mid, _ in sinks if not ENGINE.match(pin)]
        if not registers or not top:
            checks.append((corner, "engine and top sinks found", "both", "%d, %d" % (len(registers), len(top)), False))
        else:
            mean = statistics.fmean(registers)
            worst_pin, worst = max(top, key=lambda item: abs(item[1] - mean))
            checks.append((corner, "top sinks from the engine register mean %.3f" % mean, "%.2f" % arguments.top_window,
                           "%.3f (%s)" % (worst - mean, worst_pin), abs(worst - mean) <= arguments.top_window))

    # Print and write the tables
    print("flat_clock_report: arrival from the clk port in ns, midway between early and late")
    print("  %-16s %-34s %6s %7s %7s %7s %7s" % ("corner", "group", "sinks", "min", "max", "mean", "spread"))
    for corner, name, count, low, high, mean, spread in rows:
        print("  %-16s %-34s %6d %7.3f %7.3f %7.3f %7.3f" % (corner, name, count, low, high, mean, spread))
    failed = 0
    for corner, name, limit, value, held in checks:
        print("flat_clock_report: %s, %-44s %-32s limit %-5s %s" % (corner, name, value, limit, "met" if held else "MISSED"))
        failed += 0 if held else 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.table)), exist_ok=True)
    with open(arguments.table, "w") as handle:
        handle.write(".. Generated by scripts/flat_clock_report.py from the flat timing session's clock arrivals (%s)"
                     " and the engine view's (%s).\n\n" % (", ".join(path for _, path in corners),
                                                         ", ".join(views[name] for name, _ in corners if name in views)))
        handle.write(".. list-table:: Core clock arrival from the clk port (ns)\n   :header-rows: 1\n\n")
        handle.write("   * - Corner\n     - Sinks\n     - Count\n     - Min\n     - Max\n     - Mean\n     - Spread\n")
        for corner, name, count, low, high, mean, spread in rows:
            handle.write("   * - %s\n     - %s\n     - %d\n     - %.3f\n     - %.3f\n     - %.3f\n     - %.3f\n"
                         % (corner, name, count, low, high, mean, spread))
        handle.write("\n.. list-table:: Clock targets and budget\n   :header-rows: 1\n\n")
        handle.write("   * - Corner\n     - Figure\n     - Limit\n     - Measured\n     - Result\n")
        for corner, name, limit, value, held in checks:
            handle.write("   * - %s\n     - %s\n     - %s\n     - %s\n     - %s\n"
                         % (corner, name, limit, value, "met" if held else "missed"))
    print("flat_clock_report: table in %s" % arguments.table)
    print("flat_clock_report: %s, %d missed" % ("FAIL" if failed else "PASS", failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
