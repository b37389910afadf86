# Static IR drop summed over both levels

import argparse
import json
import os
import re
import sys

# The specification's power limits, in % of the supply per rail
LIMIT_TOTAL_PCT = 3.0
LIMIT_LEVEL_PCT = 1.5
RAILS = ("VDD", "VSS")


def from_signoff(path):
    """Worst drop of each rail from a sign-off report (check ir, items drop/NET)."""
    report = json.load(open(path))
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError("the report has no ir check (not run?)")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = re.match(r"^\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not found:
            raise ValueError("cannot read item %s: %r" % (name, item.get("text")))
        drops[name.split("/", 1)[1]] = float(found.group(1))
    return drops


def from_flow(path):
    """Worst drop of each rail from the flow's analyze_power_grid report."""
    drops = {}
    net = None
    for line in open(path, errors="replace"):
        found = re.match(r"^Net\s*:\s*(\S+)", line)
        if found:
            net = found.group(1)
        found = re.match(r"^Percentage drop\s*:\s*([-+0-9.eE]+)\s*%", line)
        if found and net:
            drops[net] = float(found.group(1))
            net = None
    return drops


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the engine and the top, per rail")
    parser.add_argument("--engine", required=True,
                        help="engine's sign-off report.json, or the flow's final report log")
    parser.add_argument("--top", required=True,
                        help="top's sign-off report.json, or the flow's final report log")
    arguments = parser.parse_args()

    failed = 0
    levels = {}
    for name, path in (("engine", arguments.engine), ("top", arguments.top)):
        if not os.path.exists(path):
            print("ir_sum: FAIL, no report %s" % path)
            return 1
        reader = from_signoff if path.endswith(".json") else from_flow
        try:
            drops = reader(path)
        except (ValueError, OSError) as error:
            print("ir_sum: FAIL, %s: %s" % (path, error))
            return 1
        print("ir_sum: %s from %s: %s" % (name, path,
                                           ", ".join("%s %.3f %%" % item for item in sorted(drops.items()))))
        levels[name] = drops

    # Judge each level and the sum, rail by rail
    print("ir_sum: %-5s %9s %9s %9s" % ("rail", "engine", "top", "sum"))
    for rail in RAILS:
        engine = levels["engine"].get(rail)
        top = levels["top"].get(rail)
        if engine is None or top is None:
            print("ir_sum: %-5s FAIL, no figure for %s" %
                  (rail, " and ".join(name for name, value in (("engine", engine), ("top", top)) if value is None)))
            failed += 1
            continue
        total = engine + top
        misses = [name for name, value, limit in (("engine", engine, LIMIT_LEVEL_PCT),
                                                    ("top", top, LIMIT_LEVEL_PCT),
                                                    ("sum", total, LIMIT_TOTAL_PCT)) if value > limit]
        print("ir_sum: %-5s %8.3f%% %8.3f%% %8.3f%%  %s" %
              (rail, engine, top, total, "FAIL (%s)" % ", ".join(misses) if misses else "pass"))
        failed += len(misses)

    print("ir_sum: limits %g %% per level and %g %% summed; %s" %
          (LIMIT_LEVEL_PCT, LIMIT_TOTAL_PCT, "FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
