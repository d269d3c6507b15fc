"""Draw a detailed router's violation report over a database as a PNG for the run records,
and count the violations by layer and by 20 um column of the die.

Partitions and macros are grey, the top's standard cells light grey, and each violation a
square of at least 3 pixels coloured by its layer: M2 and V2 red, M3 and V3 blue, M4 and V4
green, M5 and above purple. The counts go to standard output, one line a column, so that a
record can quote where the violations lie.

Run as: openroad -python -exit flow/violation_picture.py DATABASE REPORT PNG [PIXELS_PER_UM]
"""
import collections
import re
import sys

from picture import Canvas

BACKGROUND = (255, 255, 255)
MACRO = (170, 170, 170)
CELL = (225, 225, 225)
COLOURS = {"M2": (220, 0, 0), "V2": (220, 0, 0), "M3": (0, 0, 220), "V3": (0, 0, 220),
           "M4": (0, 160, 0), "V4": (0, 160, 0)}
UPPER = (150, 0, 170)
COLUMN_UM = 20.0
ENTRY = re.compile(r"violation type: ([^\n]+)\n.*?"
                   r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)"
                   r" on Layer (\S+)", re.S)


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    database, report, png = sys.argv[1:4]
    scale = float(sys.argv[4]) if len(sys.argv) == 5 else 2.0
    with open(report) as text:
        body = text.read()
    entries = ENTRY.findall(body)
    stated = body.count("violation type:")
    if stated != len(entries):
        sys.exit(f"violation_picture: {stated} violations in {report}, {len(entries)} parsed")
    if not entries:
        sys.exit(f"violation_picture: no violation in {report}")

    canvas = Canvas(database, scale, BACKGROUND)
    canvas.fill_instances(lambda master: MACRO if master.isBlock()
                          else CELL if master.getType() == "CORE" else None)

    half = 1.5 / scale
    by_layer = collections.Counter()
    by_type = collections.Counter()
    by_column = collections.Counter()
    for kind, x0, y0, x1, y1, layer in entries:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        canvas.fill(x - half, y - half, x + half, y + half, COLOURS.get(layer, UPPER))
        by_layer[layer] += 1
        by_type[kind.strip()] += 1
        by_column[int(x // COLUMN_UM)] += 1
    canvas.save(png)

    print(f"violation_picture: {len(entries)} violations drawn to {png}")
    print("by layer: " + ", ".join(f"{name} {count}" for name, count in sorted(by_layer.items())))
    print("by type: " + ", ".join(f"{name} {count}" for name, count in by_type.most_common()))
    for column in sorted(by_column):
        left = column * COLUMN_UM
        print(f"x {left:6.0f} to {left + COLUMN_UM:6.0f} um: {by_column[column]}")


if __name__ == "__main__":
    main()
