#!/usr/bin/env python3
# Bad input for check_tm2_spacing.py: a copy of a database with one more
# TopMetal2 strap, as wide as the widest there, 3 um beside it over 100 um
#
# Run as: openroad -python -exit scripts/make_bad_tm2.py IN.odb OUT.odb
import sys

import odb


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit make_bad_tm2.py IN.odb OUT.odb")
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None:
        sys.exit(f"make_bad_tm2: can't read {sys.argv[1]}")
    block = db.getChip().getBlock()
    layer = db.getTech().findLayer("TopMetal2")
    unit = block.getDbUnitsPerMicron()
    widest = None
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer() == layer:
                    width = min(box.xMax() - box.xMin(), box.yMax() - box.yMin())
                    if widest is None or width > widest[0]:
                        widest = (width, swire, box)
    if widest is None:
        sys.exit("make_bad_tm2: no TopMetal2 strap to copy")
    width, swire, box = widest
    gap = 3 * unit
    run = 100 * unit
    if box.xMax() - box.xMin() <= box.yMax() - box.yMin():
        # A vertical strap: put the new one to its east
        x0 = box.xMax() + gap
        corners = (x0, box.yMin(), x0 + width, box.yMin() + run)
    else:
        y0 = box.yMax() + gap
        corners = (box.xMin(), y0, box.xMin() + run, y0 + width)
    odb.dbSBox_create(swire, layer, *corners, "STRIPE")
    print(f"make_bad_tm2: {width / unit:.2f} um strap of {swire.getNet().getName()} added 3 um beside "
          f"the one at ({box.xMin() / unit:.1f}, {box.yMin() / unit:.1f})")
    odb.write_db(db, sys.argv[2])


main()
