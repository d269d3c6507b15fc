"""Count the global router's guides of the clock trunk nets below and on the trunk layers, for
the run records (a diagnostic, not a check): a trunk net here is a clock net whose loads are
all clock buffers, inverters or gates, and each guide counts by its length beyond one gcell
(0.57 um), below the lowest trunk layer or on the trunk layers. It prints the totals and the
nets with the most guide length below the trunk layers.

Run as: openroad -python -exit flow/trunk_guides.py DATABASE [LOWEST_TRUNK_LEVEL] [NETS]
(LOWEST_TRUNK_LEVEL is the routing level of the lowest trunk layer, 6 (M6) at the top.)
"""
import re
import sys

import odb

TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
GCELL_NM = 570


def main():
    if len(sys.argv) not in (2, 3, 4):
        sys.exit(__doc__)
    lowest = int(sys.argv[2]) if len(sys.argv) > 2 else 6
    listed = int(sys.argv[3]) if len(sys.argv) > 3 else 15
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    if block.getGCellGrid() is None:
        sys.exit(f"trunk_guides: {sys.argv[1]} has no gcell grid; it was not globally routed")
    units = block.getDbUnitsPerMicron()
    rows = []
    guides = 0
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if not loads or not all(TREE_CELL.match(iterm.getInst().getMaster().getName()) for iterm in loads):
            continue
        low = high = 0
        for guide in net.getGuides():
            guides += 1
            box = guide.getBox()
            span = max(box.dx(), box.dy()) - GCELL_NM
            if span <= 0:
                continue
            if guide.getLayer().getRoutingLevel() < lowest:
                low += span
            else:
                high += span
        rows.append((low / units, high / units, net.getName(), len(loads)))
    if not rows or guides == 0:
        sys.exit(f"trunk_guides: no trunk net with guides in {sys.argv[1]}")
    rows.sort(reverse=True)
    below = [row for row in rows if row[0] > 0]
    print(f"trunk_guides: {len(rows)} trunk nets, {len(below)} with guides below the trunk layers, "
          f"{sum(row[0] for row in rows):.1f} um below and {sum(row[1] for row in rows):.1f} um on them")
    for low, high, name, count in below[:listed]:
        print(f"  {name}: {low:.1f} um below, {high:.1f} um on the trunk layers, {count} loads")


if __name__ == "__main__":
    main()
