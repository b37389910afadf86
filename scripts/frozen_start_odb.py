# Footprint database of a release

import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"frozen_start_odb: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
parser.add_argument("--out", required=True)
args = parser.parse_args()

for path in [args.def_file] + args.lef:
    if not os.path.isfile(path):
        fail(f"no file {path}")

# Read the core area that the footprint keeps as a comment
with open(args.def_file) as stream:
    found = re.search(r"^# CORE (-?\d+) (-?\d+) (-?\d+) (-?\d+)$", stream.read(), re.MULTILINE)
if not found:
    fail(f"{args.def_file} states no core area")
core = [int(value) for value in found.groups()]

# Load the footprint and give it the core area
print(f"frozen_start_odb: reading {args.def_file}")
tech = Tech()
for lef in args.lef:
    tech.readLef(lef)
design = Design(tech)
design.readDef(args.def_file)
block = design.getBlock()
if block is None or not list(block.getBTerms()):
    fail(f"{args.def_file} gives no block with pins")
block.setCoreArea(odb.Rect(*core))

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
odb.write_db(block.getDataBase(), args.out)
units = block.getDbUnitsPerMicron()
print(f"frozen_start_odb: {args.out}, {len(list(block.getBTerms()))} pins, {len(list(block.getInsts()))} macros, "
      f"core {' '.join(str(value / units) for value in core)} um")
