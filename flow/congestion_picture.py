"""Draw a global router's congestion report over a database's macros as a PNG for the run
records: macros and partitions in grey, gcells with vertical overflow in red, with horizontal
overflow in blue.

Run as: openroad -python -exit flow/congestion_picture.py DATABASE REPORT PNG [PIXELS_PER_UM]
"""
import re
import sys

from picture import Canvas

BACKGROUND = (255, 255, 255)
MACRO = (200, 200, 200)
VERTICAL = (220, 0, 0)
HORIZONTAL = (0, 0, 220)
ENTRY = re.compile(r"violation type: (Horizontal|Vertical) congestion.*?"
                   r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    database, report, png = sys.argv[1:4]
    scale = float(sys.argv[4]) if len(sys.argv) == 5 else 2.0
    canvas = Canvas(database, scale, BACKGROUND)
    canvas.fill_instances(lambda master: MACRO if master.isBlock() else None)
    with open(report) as text:
        entries = ENTRY.findall(text.read())
    if not entries:
        sys.exit(f"congestion_picture: no congestion entry in {report}")
    for kind, x0, y0, x1, y1 in entries:
        canvas.fill(float(x0), float(y0), float(x1), float(y1), VERTICAL if kind == "Vertical" else HORIZONTAL)
    canvas.save(png)
    print(f"congestion_picture: {len(entries)} congested gcells drawn to {png}")


if __name__ == "__main__":
    main()
