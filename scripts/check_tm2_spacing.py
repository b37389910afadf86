#!/usr/bin/env python3
# TopMetal2 wide-line spacing check (TM2.bR)
#
# Run as: openroad -python -exit scripts/check_tm2_spacing.py DATABASE.odb
import sys

import odb

LAYER = "TopMetal2"
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0


def shapes_on_layer(block, layer):
    found = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer() == layer:
                    found.append((net.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        wire = net.getWire()
        if wire:
            # Signal routing ends at TopMetal1, so a routed wire here is an error in itself
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                if decoder.getLayer() == layer:
                    sys.exit(f"check_tm2_spacing: FAIL, signal net {net.getName()} is routed on {layer.getName()}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == layer:
                    found.append((bterm.getNet().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(set(found), key=lambda shape: (shape[2], shape[1]))


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: openroad -python -exit check_tm2_spacing.py DATABASE.odb")
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None:
        sys.exit(f"check_tm2_spacing: can't read {sys.argv[1]}")
    block = db.getChip().getBlock()
    layer = db.getTech().findLayer(LAYER)
    unit = block.getDbUnitsPerMicron()
    shapes = shapes_on_layer(block, layer)
    print(f"check_tm2_spacing: {len(shapes)} {LAYER} shapes in {sys.argv[1]}")
    if not shapes:
        sys.exit(f"check_tm2_spacing: no {LAYER} shape found")

    # Compare each pair that runs side by side
    wide = WIDE_UM * unit
    violations = []
    for index, first in enumerate(shapes):
        for second in shapes[index + 1:]:
            net_a, ax0, ay0, ax1, ay1 = first
            net_b, bx0, by0, bx1, by1 = second
            if min(ax1 - ax0, ay1 - ay0) <= wide and min(bx1 - bx0, by1 - by0) <= wide:
                continue
            gap_x = max(bx0 - ax1, ax0 - bx1)
            gap_y = max(by0 - ay1, ay0 - by1)
            if gap_x > 0 and gap_y > 0:
                continue
            if gap_x <= 0 and gap_y <= 0:
                continue
            if gap_y > 0:
                run, gap = min(ax1, bx1) - max(ax0, bx0), gap_y
            else:
                run, gap = min(ay1, by1) - max(ay0, by0), gap_x
            if run > RUN_UM * unit and gap < SPACE_UM * unit:
                violations.append((gap / unit, run / unit, first, second))

    for gap, run, first, second in violations[:20]:
        print(f"check_tm2_spacing: {gap:.3f} um apart over {run:.1f} um: "
              f"{first[0]} at y {first[2] / unit:.2f} and {second[0]} at y {second[2] / unit:.2f}")
    if violations:
        sys.exit(f"check_tm2_spacing: FAIL, {len(violations)} pairs of {LAYER} lines closer than {SPACE_UM} um")
    print(f"check_tm2_spacing: PASS, no wide {LAYER} lines closer than {SPACE_UM} um over {RUN_UM} um")


main()
