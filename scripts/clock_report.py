#!/usr/bin/env python3
"""Clock insertion delay and spread of a routed database, by corner and sink group"""

import argparse
import fnmatch
import os
import statistics
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def pairs(values, what):
    """NAME=VALUE options into a dict."""
    result = {}
    for value in values or []:
        if "=" not in value:
            sys.exit("clock_report: %s %s is not NAME=VALUE" % (what, value))
        name, item = value.split("=", 1)
        result[name] = item
    return result


def measure(args, corner, libs, spef, scale, out):
    """Arrivals at every sink at one corner, from an OpenROAD session of its own."""
    env = dict(os.environ)
    env.update({
        "CLOCK_REPORT_CORNER": corner,
        "CLOCK_REPORT_LIBS": " ".join(libs),
        "CLOCK_REPORT_ODB": args.odb,
        "CLOCK_REPORT_SDC": " ".join(args.sdc),
        "CLOCK_REPORT_SPEF": spef or "",
        "CLOCK_REPORT_RCX_RULES": args.rcx_rules or "",
        "CLOCK_REPORT_RC_SCALE": str(scale),
        "CLOCK_REPORT_FROM": args.source,
        "CLOCK_REPORT_CLOCK": args.clock,
        "CLOCK_REPORT_OUT": out,
    })
    for item in args.var or []:
        name, value = item.split("=", 1)
        env[name] = value
    if not spef and not args.rcx_rules:
        print("clock_report: %s has neither a SPEF nor extraction rules" % corner)
        return None
    log = os.path.splitext(out)[0] + ".log"
    print("clock_report: %s, %s, log %s" % (corner, "SPEF " + spef if spef else
                                              "extracted, capacitance x%s" % scale, log))
    command = ["openroad", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "clock_report.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=args.timeout)
    if result.returncode != 0 or not os.path.exists(out):
        print("clock_report: the %s session failed (exit %d), see %s" % (corner, result.returncode, log))
        return None
    rows = [line.rstrip("\n").split("\t") for line in open(out)]
    source = [float(row[3]) for row in rows if row[0] == "source"]
    unclocked = [int(row[3]) for row in rows if row[0] == "unclocked"]
    sinks = [(row[0], row[1], row[2], float(row[3]) - source[0]) for row in rows
             if row[0] in ("register", "macro")]
    return sinks, unclocked[0]


def figures(values):
    return {
        "count": len(values),
        "min": min(values),
        "max": max(values),
        "mean": statistics.fmean(values),
        "spread": max(values) - min(values),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--var", action="append", help="NAME=VALUE in the sessions' environment, for the SDC")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--source", default="clk", help="pin or port that insertion delay counts from")
    parser.add_argument("--corner", action="append", required=True,
                        help="NAME=LIB[,LIB...] for each corner, in the order reported")
    parser.add_argument("--spef", action="append", help="CORNER=SPEF; a corner without one is extracted")
    parser.add_argument("--rcx-rules", help="OpenRCX rules for corners without a SPEF")
    parser.add_argument("--rc-scale", action="append", help="CORNER=FACTOR on extracted capacitance")
    parser.add_argument("--group", action="append",
                        help="NAME=PATTERN of sink instances reported as a group; each macro is one anyway")
    parser.add_argument("--limit-corner", default="slow", help="corner that the limits apply to")
    parser.add_argument("--max-latency", type=float, help="ns, every sink")
    parser.add_argument("--max-spread", type=float, help="ns, across every sink")
    parser.add_argument("--max-macro-offset", type=float, help="ns, a macro pin from the register mean")
    parser.add_argument("--out", required=True, help="folder for the sessions' files")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    corners = pairs(args.corner, "--corner")
    spefs = pairs(args.spef, "--spef")
    scales = pairs(args.rc_scale, "--rc-scale")
    groups = pairs(args.group, "--group")
    if not os.path.exists(args.odb):
        print("clock_report: FAIL, no database %s" % args.odb)
        return 1
    if args.limit_corner not in corners:
        print("clock_report: FAIL, the limit corner %s is not measured" % args.limit_corner)
        return 1
    os.makedirs(args.out, exist_ok=True)

    failures = []
    for corner, libs in corners.items():
        measured = measure(args, corner, libs.split(","), spefs.get(corner), scales.get(corner, "1.0"),
                           os.path.join(args.out, "clock_%s.tsv" % corner))
        if measured is None:
            failures.append("%s not measured" % corner)
            continue
        sinks, unclocked = measured
        if not sinks:
            failures.append("%s has no clock sinks" % corner)
            continue
        if unclocked:
            failures.append("%s: %d sinks have no clock arrival" % (corner, unclocked))

        # Figures over every sink, registers, each macro and each named group
        registers = [arrival for kind, _, _, arrival in sinks if kind == "register"]
        table = [("every sink", figures([arrival for _, _, _, arrival in sinks]))]
        if registers:
            table.append(("registers", figures(registers)))
        macros = sorted({inst for kind, _, inst, _ in sinks if kind == "macro"})
        for macro in macros:
            table.append((macro, figures([arrival for kind, _, inst, arrival in sinks
                                          if kind == "macro" and inst == macro])))
        for name, pattern in groups.items():
            members = [arrival for _, _, inst, arrival in sinks if fnmatch.fnmatchcase(inst, pattern)]
            if not members:
                failures.append("%s: group %s (%s) matches no sink" % (corner, name, pattern))
                continue
            table.append((name, figures(members)))

        register_mean = statistics.fmean(registers) if registers else None
        print("clock_report: %s corner, insertion delay from %s in ns" % (corner, args.source))
        print("  %-28s %6s %7s %7s %7s %7s %9s" % ("group", "sinks", "min", "max", "mean", "spread",
                                                  "vs regs"))
        for name, row in table:
            offset = "" if register_mean is None else "%+9.3f" % (row["mean"] - register_mean)
            print("  %-28s %6d %7.3f %7.3f %7.3f %7.3f %9s" % (name, row["count"], row["min"], row["max"],
                                                              row["mean"], row["spread"], offset))

        # Hold the limit corner to the budget
        if corner != args.limit_corner:
            continue
        every = table[0][1]
        if args.max_latency is not None and every["max"] > args.max_latency:
            failures.append("%s: insertion delay %.3f ns over %.3f" % (corner, every["max"], args.max_latency))
        if args.max_spread is not None and every["spread"] > args.max_spread:
            failures.append("%s: spread %.3f ns over %.3f" % (corner, every["spread"], args.max_spread))
        if args.max_macro_offset is not None and register_mean is not None:
            for kind, pin, _, arrival in sinks:
                if kind == "macro" and abs(arrival - register_mean) > args.max_macro_offset:
                    failures.append("%s: %s %.3f ns from the register mean, over %.3f"
                                    % (corner, pin, arrival - register_mean, args.max_macro_offset))

    for failure in failures:
        print("clock_report: %s" % failure)
    print("clock_report: %s, %d failed" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
