# Nets whose routed wire meets a cell pin away from the pin's access point
#
# Usage: openroad -python -exit flow/far_contacts.py DATABASE LIMIT_UM BAR_LIMIT_UM NET_LIST
#
# The detailed router reads a kept wire or via that ends on a pin as a connection to that pin,
# and then looks for the pin's access points inside its worker's box. Where the wire lands on
# the pin away from every access point, a worker boundary between the two stops the whole run
# with DRT-1231. Only the preferred access point is stored in the database, so a contact
# farther than LIMIT_UM from it is counted, or farther than BAR_LIMIT_UM on a pin with an M2
# bar (a scan flop's D, SI and SE), where wires of the same net run along the bar.
import math
import sys

import odb

database, net_list = sys.argv[1], sys.argv[4]
limit_um, bar_limit_um = float(sys.argv[2]), float(sys.argv[3])
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
limit = limit_um * dbu
bar_limit = bar_limit_um * dbu

path_ops = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
            odb.dbWireDecoder.VWIRE)
point_ops = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
via_ops = (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA)


def wire_rects(wire):
    rects = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op in path_ops:
            layer = decoder.getLayer()
            last = None
        elif op in point_ops:
            x, y = decoder.getPoint()[:2]
            half = layer.getWidth() // 2
            start = last if last is not None else (x, y)
            rects.append((layer.getName(), min(start[0], x) - half, min(start[1], y) - half,
                          max(start[0], x) + half, max(start[1], y) + half))
            last = (x, y)
        elif op in via_ops:
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if last is not None:
                for box in via.getBoxes():
                    box_layer = box.getTechLayer()
                    if box_layer is not None and box_layer.getType() == "ROUTING":
                        rects.append((box_layer.getName(), last[0] + box.xMin(), last[1] + box.yMin(),
                                      last[0] + box.xMax(), last[1] + box.yMax()))
            if layer is not None and layer.getName() == via.getBottomLayer().getName():
                layer = via.getTopLayer()
            else:
                layer = via.getBottomLayer()
        op = decoder.next()
    return rects


def pin_shapes(iterm, transform):
    shapes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            box_layer = box.getTechLayer()
            if box_layer is None or box_layer.getType() != "ROUTING":
                continue
            low = odb.Point(box.xMin(), box.yMin())
            high = odb.Point(box.xMax(), box.yMax())
            transform.apply(low)
            transform.apply(high)
            shapes.append((box_layer.getName(), min(low.x(), high.x()), min(low.y(), high.y()),
                           max(low.x(), high.x()), max(low.y(), high.y())))
    return shapes


def distance(box, point):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return math.hypot(dx, dy)


far_nets = set()
far_pins = 0
contacts_read = 0
masters = {}
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    rects = None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            continue
        access_points = iterm.getPrefAccessPoints()
        if not access_points:
            continue
        if rects is None:
            rects = wire_rects(net.getWire())
        transform = inst.getTransform()
        points = []
        for access_point in access_points:
            point = odb.Point(*access_point.getPoint())
            transform.apply(point)
            points.append((point.x(), point.y()))
        contacts = []
        shapes = pin_shapes(iterm, transform)
        bar = any(shape[0] == "M2" for shape in shapes)
        for name, xl, yl, xh, yh in rects:
            for pin_layer, pxl, pyl, pxh, pyh in shapes:
                if name == pin_layer and xl < pxh and pxl < xh and yl < pyh and pyl < yh:
                    contacts.append((max(xl, pxl), max(yl, pyl), min(xh, pxh), min(yh, pyh)))
        if not contacts:
            continue
        contacts_read += 1
        nearest = min(distance(box, point) for box in contacts for point in points)
        if nearest > (bar_limit if bar else limit):
            far_pins += 1
            far_nets.add(net.getName())
            key = inst.getMaster().getName() + "/" + iterm.getMTerm().getName()
            masters[key] = masters.get(key, 0) + 1

if contacts_read == 0:
    raise SystemExit("far_contacts: no wire meets a cell pin in %s" % database)
with open(net_list, "w") as stream:
    for name in sorted(far_nets):
        stream.write(name + "\n")
common = ", ".join("%s %d" % item for item in sorted(masters.items(), key=lambda item: -item[1])[:4])
print("eco: %d of %d pin contacts lie over %.2f um (%.2f um on M2 bars) from the access point, on %d nets (%s)"
      % (far_pins, contacts_read, limit_um, bar_limit_um, len(far_nets), common))
