"""Layout figures that sign-off does not measure: SLVT share, utilization, channels and die area."""

import argparse
import re
import sys

from openroad import Design, Tech

SLVT_LIMIT_PCT = 32.0
CHANNEL_LIMIT_UM = 10.0
PARTITIONS = 8

# The specification gives 53% as the plan. We hold the partition to the band that the
# placed floorplan check uses, because buffers added by the clock tree and repair move it.
UTILIZATION_PCT = (50.0, 56.0)

VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FILL_CELL = re.compile(r"^(FILLER|DECAP)")
SRAM_PREFIX = "fakeram"


class Figures:
    def __init__(self, path):
        self.stream = open(path, "w")
        self.failed = []

    def line(self, text):
        print(text)
        self.stream.write(text + "\n")

    def figure(self, name, value, unit=""):
        self.line(f"FIGURE {name} {value}{(' ' + unit) if unit else ''}")

    def verdict(self, name, passed, detail):
        self.line(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed.append(name)

    def close(self):
        self.line(f"figures: {'PASS' if not self.failed else 'FAIL ' + ' '.join(self.failed)}")
        self.stream.close()


def um2(width, height, units):
    return width * height / units / units


# Threshold voltage
# Standard cells only: taps, fill and decaps are left out, and macros and partitions too.

def vt_counts(block):
    counts = {"L": 0, "R": 0, "SL": 0}
    unknown = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or FILL_CELL.match(name) or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        match = VT_SUFFIX.search(name)
        if match:
            counts[match[1]] += 1
        else:
            unknown.add(name)
    return counts, unknown


def slvt(figures, block, prefix):
    counts, unknown = vt_counts(block)
    total = sum(counts.values())
    for vt, count in counts.items():
        figures.figure(f"{prefix}cells_{vt.lower()}vt", count)
    if unknown or not total:
        figures.verdict(f"{prefix}slvt_share", False,
                        f"{len(unknown)} masters of no known threshold voltage ({' '.join(sorted(unknown)[:4])}), {total} cells")
        return counts
    share = 100.0 * counts["SL"] / total
    figures.figure(f"{prefix}slvt_share_pct", f"{share:.2f}")
    figures.verdict(f"{prefix}slvt_share", share <= SLVT_LIMIT_PCT,
                    f"{counts['SL']} of {total} standard cells are SLVT ({share:.2f}%, limit {SLVT_LIMIT_PCT:.0f}%)")
    return counts


# Partition utilization
# Standard cells with taps over the core less the SRAM footprints; fill and decaps are not cells.

def utilization(figures, block):
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    cells = srams = 0.0
    sram_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            width = min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())
            height = min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin())
            if width > 0 and height > 0:
                srams += um2(width, height, units)
            sram_count += 1
        elif not FILL_CELL.match(master.getName()) and master.getType() != "CORE_SPACER":
            cells += um2(master.getWidth(), master.getHeight(), units)
    core_area = um2(core.dx(), core.dy(), units)
    if sram_count != 2 or core_area <= srams or not cells:
        figures.verdict("utilization", False, f"{sram_count} SRAMs, core {core_area:.1f} um2, cells {cells:.1f} um2")
        return
    share = 100.0 * cells / (core_area - srams)
    low, high = UTILIZATION_PCT
    figures.figure("cell_area_um2", f"{cells:.1f}")
    figures.figure("sram_area_um2", f"{srams:.1f}")
    figures.figure("utilization_pct", f"{share:.2f}")
    figures.verdict("utilization", low <= share <= high,
                    f"{cells:.1f} um2 of cells over {core_area - srams:.1f} um2 of core less the SRAMs "
                    f"({share:.2f}%, plan 53%, band {low:.0f} to {high:.0f}%)")


# Channels
# Channels run between neighbouring partitions of a row and from the partitions to the die
# edges (west and east at the row ends, north above the north row, south below the south
# row). The spine between the rows holds the top's logic and is not a channel.

def channels(figures, block):
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    partitions = [inst for inst in block.getInsts()
                  if inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(SRAM_PREFIX)]
    middle = (die.yMin() + die.yMax()) // 2
    north = sorted((inst.getBBox() for inst in partitions if inst.getBBox().yMin() + inst.getBBox().yMax() > 2 * middle), key=lambda box: box.xMin())
    south = sorted((inst.getBBox() for inst in partitions if inst.getBBox().yMin() + inst.getBBox().yMax() <= 2 * middle), key=lambda box: box.xMin())
    if len(partitions) != PARTITIONS or len(north) != PARTITIONS // 2 or len(south) != PARTITIONS // 2:
        figures.verdict("channels", False, f"{len(partitions)} partitions, {len(north)} north and {len(south)} south, "
                                           f"not two rows of {PARTITIONS // 2}")
        return

    widths = {}
    for row_name, row in (("north", north), ("south", south)):
        widths[f"{row_name}_west_edge"] = row[0].xMin() - die.xMin()
        widths[f"{row_name}_east_edge"] = die.xMax() - row[-1].xMax()
        for index in range(len(row) - 1):
            widths[f"{row_name}_between_{index}_{index + 1}"] = row[index + 1].xMin() - row[index].xMax()
    for index, box in enumerate(north):
        widths[f"north_{index}_north_edge"] = die.yMax() - box.yMax()
    for index, box in enumerate(south):
        widths[f"south_{index}_south_edge"] = box.yMin() - die.yMin()
    spine = min(box.yMin() for box in north) - max(box.yMax() for box in south)

    for name, width in widths.items():
        figures.figure(f"channel_{name}_um", f"{width / units:.3f}")
    figures.figure("spine_um", f"{spine / units:.3f}")
    widest = max(widths, key=widths.get)
    narrowest = min(widths, key=widths.get)
    figures.figure("channel_max_um", f"{widths[widest] / units:.3f}")
    limit = round(CHANNEL_LIMIT_UM * units)
    figures.verdict("channels", widths[widest] <= limit and widths[narrowest] >= 0 and spine > 0,
                    f"widest {widest} {widths[widest] / units:.3f} um (limit {CHANNEL_LIMIT_UM:.0f} um), "
                    f"narrowest {narrowest} {widths[narrowest] / units:.3f} um, spine {spine / units:.3f} um")


def die_area(figures, block):
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    area = um2(die.dx(), die.dy(), units)
    figures.figure("die_width_um", f"{die.dx() / units:.3f}")
    figures.figure("die_height_um", f"{die.dy() / units:.3f}")
    figures.figure("die_area_um2", f"{area:.1f}")
    figures.verdict("die_area", area > 0, f"{die.dx() / units:.3f} x {die.dy() / units:.3f} um, {area:.1f} um2")


# The design objects must outlive every block read from them.
SESSIONS = []


def read_block(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    SESSIONS.append((tech, design))
    return design.getBlock()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--level", required=True, choices=("partition", "top"))
    parser.add_argument("--report", required=True)
    parser.add_argument("--partition-db", help="the partition's database, for the SLVT share of the whole cluster")
    options = parser.parse_args(sys.argv[1:])

    figures = Figures(options.report)
    figures.line(f"figures of {options.db} ({options.level})")
    try:
        block = read_block(options.db)
        figures.line(f"block {block.getName()}, {len(block.getInsts())} instances")
        top_counts = slvt(figures, block, "")
        if options.level == "partition":
            utilization(figures, block)
        else:
            channels(figures, block)
        die_area(figures, block)

        # Cluster SLVT share
        # Each partition copy counts in full, so the partition's database is read as well.
        if options.level == "top" and options.partition_db:
            copies = sum(1 for inst in block.getInsts() if inst.getMaster().isBlock()
                         and not inst.getMaster().getName().startswith(SRAM_PREFIX))
            lane_counts = slvt(figures, read_block(options.partition_db), "partition_")
            total = {vt: top_counts[vt] + copies * lane_counts[vt] for vt in top_counts}
            cells = sum(total.values())
            share = 100.0 * total["SL"] / cells if cells else 100.0
            figures.figure("cluster_slvt_share_pct", f"{share:.2f}")
            figures.verdict("cluster_slvt_share", cells > 0 and share <= SLVT_LIMIT_PCT,
                            f"{total['SL']} of {cells} standard cells over the top and {copies} partition copies "
                            f"({share:.2f}%, limit {SLVT_LIMIT_PCT:.0f}%)")
    except Exception as error:
        figures.verdict("crash", False, f"{type(error).__name__}: {error}")
    figures.close()
    sys.exit(1 if figures.failed else 0)


main()
