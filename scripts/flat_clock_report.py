# Core clock arrivals across both levels

import argparse
import csv
import os
import re
import statistics
import sys

# The requirements' clock targets, from the clk port to every core sink
INSERTION_MAX_NS = 5.1
SKEW_MAX_NS = 0.6

# The specification's clock latency budget (Clocks and resets)
ENGINE_PIN_WINDOW_NS = 0.1
ENGINE_SPREAD_MAX_NS = 0.25
ENGINE_LATENCY_MAX_NS = 1.2
TOP_WINDOW_NS = 0.15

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
            pins[row["pin"].split("/")[0]] = (float(row["mid_ns"]), float(row["late_ns"]))
        elif row["kind"] == "unclocked":
            unclocked.append(row["pin"])
        else:
            raise ValueError("%s: unknown row %r" % (path, row["kind"]))
    return sinks, pins, unclocked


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
    parser.add_argument("--table", required=True, help="reStructuredText table to write")
    arguments = parser.parse_args()

    corners = []
    for item in arguments.arrivals:
        if "=" not in item:
            print("flat_clock_report: FAIL, --arrivals %s is not CORNER=TSV" % item)
            return 1
        corners.append(item.split("=", 1))
    if arguments.limit_corner not in [name for name, _ in corners]:
        print("flat_clock_report: FAIL, no arrivals for the %s corner" % arguments.limit_corner)
        return 1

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

        # Hold the limit corner to the targets and the budget
        if corner != arguments.limit_corner:
            continue
        insertion = max(late for _, _, _, late in sinks)
        skew = max(every) - min(every)
        checks.append((corner, "insertion delay, late", "%.2f" % INSERTION_MAX_NS, "%.3f" % insertion,
                       insertion <= INSERTION_MAX_NS))
        checks.append((corner, "skew over every sink", "%.2f" % SKEW_MAX_NS, "%.3f" % skew, skew <= SKEW_MAX_NS))
        if len(pins) != len(engines) or not pins:
            checks.append((corner, "engine clock pins found", str(len(engines)), str(len(pins)), False))
        else:
            window = max(mid for mid, _ in pins.values()) - min(mid for mid, _ in pins.values())
            checks.append((corner, "engine clock pins apart", "%.2f" % ENGINE_PIN_WINDOW_NS, "%.3f" % window,
                           window <= ENGINE_PIN_WINDOW_NS))
        for name in sorted(engines):
            spread = max(engines[name]) - min(engines[name])
            checks.append((corner, "%s spread" % name, "%.2f" % ENGINE_SPREAD_MAX_NS, "%.3f" % spread,
                           spread <= ENGINE_SPREAD_MAX_NS))
        # One partition budget for every instance: its clock pin to its latest
        # sink, without the derates, as the skew and the window are judged
        for name in sorted(engines):
            if name not in pins:
                checks.append((corner, "%s clock pin found" % name, "1", "0", False))
                continue
            latency = max(engines[name]) - pins[name][0]
            checks.append((corner, "%s clock pin to latest sink" % name, "%.2f" % ENGINE_LATENCY_MAX_NS,
                           "%.3f" % latency, latency <= ENGINE_LATENCY_MAX_NS))
        registers = [mid for pin, cell, mid, _ in sinks if ENGINE.match(pin) and not cell.startswith("RM_")]
        top = [(pin, mid) for pin, _, mid, _ in sinks if not ENGINE.match(pin)]
        if not registers or not top:
            checks.append((corner, "engine and top sinks found", "both", "%d, %d" % (len(registers), len(top)), False))
        else:
            mean = statistics.fmean(registers)
            worst_pin, worst = max(top, key=lambda item: abs(item[1] - mean))
            checks.append((corner, "top sinks from the engine register mean %.3f" % mean, "%.2f" % TOP_WINDOW_NS,
                           "%.3f (%s)" % (worst - mean, worst_pin), abs(worst - mean) <= TOP_WINDOW_NS))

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
        handle.write(".. Generated by scripts/flat_clock_report.py from the flat timing session's clock arrivals.\n\n")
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
