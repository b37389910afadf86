#!/usr/bin/env python3
# Failures of the patched testbench on release 1.1

import argparse
import json
import pathlib
import re
import sys

# Error lines of the release 1.2 register checks
NEW_CHECKS = re.compile(r"^ERROR .*: (ID(?: after a write)?: register 018 reads"
                        r"|zero STRIDE"
                        r"|detections at stride \d+ after a refused write"
                        r"|ahb_readyout is [01xz], expected [01]"
                        r"|an address phase of [0-9a-f]+ is taken in the data phase of a STRIDE write)")

parser = argparse.ArgumentParser()
parser.add_argument("out", help="sign-off's output folder of the gatesim run")
args = parser.parse_args()

out = pathlib.Path(args.out)
report = out / "report.json"
if not report.is_file():
    sys.exit(f"bench_1v1_failures: FAIL, no {report}")
gatesim = json.loads(report.read_text())["checks"].get("gatesim")
if gatesim is None:
    sys.exit(f"bench_1v1_failures: FAIL, {report} has no gatesim check")
print(f"bench_1v1_failures: gatesim {gatesim['status']}")
if gatesim["status"] != "fail":
    sys.exit("bench_1v1_failures: FAIL, the gate simulation must fail on release 1.1's netlists")

# Look at every run that did not pass
good = 0
bad = 0
for item in gatesim["items"]:
    if item["status"] == "pass":
        continue
    print(f"  {item['status']} {item['name']}: {item['text']}")
    netlist, _, run = item["name"].partition("/")
    logs = sorted(path for path in (out / "gatesim" / netlist).glob(f"run.{run}.*.log"))
    if item["status"] != "fail" or not logs:
        print(f"    no bench log of this run, or the run did not get as far as the bench")
        bad += 1
        continue
    for log in logs:
        lines = log.read_text(errors="replace").splitlines()
        if "BENCH PASS" in lines and "BENCH FAIL" not in lines:
            continue
        errors = [line for line in lines if line.startswith("ERROR")]
        new = [line for line in errors if NEW_CHECKS.match(line)]
        print(f"    {log.name}: {len(errors)} errors, {len(new)} of them from the release 1.2 checks")
        for line in (new or errors)[:3]:
            print(f"      {line}")
        if new:
            good += 1
        else:
            bad += 1

# Pass only if every failing log shows the new checks
print(f"bench_1v1_failures: {good} failing logs show the release 1.2 checks, {bad} fail otherwise")
if good == 0 or bad != 0:
    sys.exit("bench_1v1_failures: FAIL, the gate simulation fails for another reason than the release 1.2 checks")
print("bench_1v1_failures: PASS, release 1.1's netlists fail exactly the release 1.2 checks")
