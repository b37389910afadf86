#!/usr/bin/env python3
# Design file of the patched copy

import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design file of the frozen release")
parser.add_argument("copy", help="folder that holds the patched rtl/ and tb/, from the project root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

copy = pathlib.PurePosixPath(args.copy)
moved = []


# Point every rtl/ and tb/ path at the copy
def rewrite(value):
    if isinstance(value, dict):
        return {key: rewrite(item) for key, item in value.items()}
    if isinstance(value, list):
        return [rewrite(item) for item in value]
    if isinstance(value, str) and value.split("/")[0] in ("rtl", "tb") and "/" in value:
        moved.append(str(copy / value))
        return moved[-1]
    return value


design = rewrite(json.loads(pathlib.Path(args.design).read_text()))

# Refuse a copy that lacks a file the design names
missing = [path for path in moved if not pathlib.Path(path).is_file()]
for path in missing:
    print(f"patched_design: {path} is missing from the copy", file=sys.stderr)
if missing or not moved:
    sys.exit(1)

pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
print(f"patched_design: {len(moved)} paths moved to {copy}, written to {args.out}")
