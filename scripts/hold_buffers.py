# Hold buffer share of standard-cell area

import argparse
import glob
import os
import re
import sys

import odb

# The requirements' targets: hold buffers under 10% of standard-cell area
LIMIT_PCT = 10.0

# repair_timing names every buffer it inserts for hold "hold<N>" (RSZ-0032
# counts them in the log). Setup repair uses "rebuffer", "split" and
# "wire"/"fanout" names, and the tree builder "clkbuf_" and "delaybuf_", so
# the prefix alone tells the hold buffers apart. The project's own steps add
# delay cells for hold too: the top's engine input step
# ("engine_input_hold<N>", counted in the clock tree stage's log) and the
# engine's ECO on SRAM inputs ("eco_hold_<N>", in the ECO's log).
HOLD_NAME = re.compile(r"^(hold\d+|engine_input_hold\d+|eco_hold_\d+)$")

# Spare cells and their tie cells ("spare_c<cluster>_...") wait for later
# ECOs. They count neither as hold cells nor as standard-cell area in the
# share, and are listed on their own.
SPARE_NAME = re.compile(r"^spare_")

INSERTED = [re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers"),
            re.compile(r"^engine_input_hold: \d+ engine inputs, (\d+) delay cells"),
            re.compile(r"^eco: (\d+) SRAM input\(s\) delayed for hold")]


def logged(folder):
    """Hold buffers that the flow's logs report as inserted."""
    total = 0
    files = sorted(path for path in glob.glob(folder + "/*.log") if not path.endswith(".tmp.log"))
    # The ECO variant's logs lie beside the base ones
    eco = os.path.join(os.path.dirname(os.path.normpath(folder)), "eco")
    files += sorted(path for path in glob.glob(eco + "/*.log") if not path.endswith(".tmp.log"))
    for path in files:
        for line in open(path, errors="replace"):
            for pattern in INSERTED:
                found = pattern.search(line)
                if found:
                    total += int(found.group(1))
    return total, len(files)


def measure(name, path):
    """Standard-cell and hold-buffer area of one level, macros and blocks aside."""
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    cells = 0.0
    hold = 0.0
    count = 0
    spare = 0.0
    spares = 0
    masters = set()
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        if "decap" in master.getName() or master.getName().startswith("sg13g2_fill"):
            continue
        area = master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2
        if SPARE_NAME.match(instance.getName()):
            spare += area
            spares += 1
            continue
        cells += area
        if HOLD_NAME.match(instance.getName()):
            hold += area
            count += 1
            masters.add(master.getName())
    print("hold_buffers: %s, %d hold buffers (%s), %.0f of %.0f um2" %
          (name, count, ", ".join(sorted(masters)) or "none", hold, cells))
    print("hold_buffers: %s, %d spare cells, %.0f um2, outside the share" % (name, spares, spare))
    return cells, hold, count


def main():
    parser = argparse.ArgumentParser(description="hold buffer share of standard-cell area")
    parser.add_argument("--engine", required=True, help="engine's final database")
    parser.add_argument("--engine-logs", required=True, help="engine flow's log folder")
    parser.add_argument("--top", required=True, help="top's final database")
    parser.add_argument("--top-logs", required=True, help="top flow's log folder")
    parser.add_argument("--copies", type=int, default=4, help="engine instances in the top")
    arguments = parser.parse_args()

    failed = 0
    levels = {}
    for name, path, logs in (("engine", arguments.engine, arguments.engine_logs),
                             ("top", arguments.top, arguments.top_logs)):
        if not os.path.isfile(path):
            print("hold_buffers: %s, FAIL, no database %s" % (name, path))
            return 1
        try:
            cells, hold, count = measure(name, path)
        except Exception as error:
            print("hold_buffers: %s, FAIL, cannot read %s: %s" % (name, path, error))
            return 1
        inserted, files = logged(logs)
        if not files:
            print("hold_buffers: %s, FAIL, no flow logs in %s" % (name, logs))
            failed += 1
        else:
            print("hold_buffers: %s, the logs report %d inserted" % (name, inserted))
        if inserted and not count:
            print("hold_buffers: %s, FAIL, no hold buffer found by name although the logs report %d"
                  % (name, inserted))
            failed += 1
        elif count != inserted:
            print("hold_buffers: %s, note: %d found against %d inserted (removed or renamed since)"
                  % (name, count, inserted))
        if cells <= 0:
            print("hold_buffers: %s, FAIL, no standard cells" % name)
            return 1
        levels[name] = (cells, hold)

    # Judge each level and the whole, the engine counted once per instance
    engine_cells, engine_hold = levels["engine"]
    top_cells, top_hold = levels["top"]
    shares = {
        "engine": 100 * engine_hold / engine_cells,
        "top": 100 * top_hold / top_cells,
        "total": 100 * (arguments.copies * engine_hold + top_hold) /
                 (arguments.copies * engine_cells + top_cells),
    }
    for name, share in shares.items():
        verdict = "pass" if share < LIMIT_PCT else "FAIL"
        print("hold_buffers: %-6s %6.2f %% (under %g %%) %s" % (name, share, LIMIT_PCT, verdict))
        if share >= LIMIT_PCT:
            failed += 1

    print("hold_buffers: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
