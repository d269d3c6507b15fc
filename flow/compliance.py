"""Manufacturability compliance of a routed database: reserved tracks, cell padding and clock trunks."""

import argparse
import bisect
import re
import sys

import odb
from openroad import Design, Tech

RULE_VARIABLES = {
    "level", "reserved_layer", "reserved_axis", "track_pitch", "track_width",
    "reserved_every", "trunk_layers", "padding_sites", "padded_masters",
}
RULE_PROCS = {"pad_cells", "reserved_tracks", "reserve_tracks", "free_track", "reserved_period"}

# Pin access
# A clock wire below the trunk layers is pin access when every part of it lies within this
# distance of a pin of its own net. That covers the via stack down to an M1 pin and the
# short M2 to M4 jogs that the router makes to reach it.
PIN_ACCESS_UM = 0.5

TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
GATE_CELL = re.compile(r"^ICG")
FILL_CELL = re.compile(r"^(FILLER|DECAP)")


class Report:
    def __init__(self, path):
        self.stream = open(path, "w")
        self.failed = []

    def line(self, text=""):
        print(text)
        self.stream.write(text + "\n")

    def verdict(self, name, passed, detail):
        self.line(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed.append(name)

    def close(self):
        self.line(f"compliance: {'PASS' if not self.failed else 'FAIL ' + ' '.join(self.failed)}")
        self.stream.close()


# Rule script

def tcl_commands(text):
    """Top-level commands of a Tcl script as word lists; braced words keep their text."""
    commands, words, word, depth, closed = [], [], "", 0, False
    index = 0
    while index < len(text):
        char = text[index]
        index += 1
        if depth == 0 and char == "#" and not words and not word:
            end = text.find("\n", index)
            index = len(text) if end < 0 else end
            continue
        if depth > 0:
            depth += {"{": 1, "}": -1}.get(char, 0)
            if depth == 0:
                words.append(word)
                word, closed = "", True
            else:
                word += char
            continue
        if char in " \t\n;":
            if word:
                words.append(word)
            word, closed = "", False
            if char in "\n;" and words:
                commands.append(words)
                words = []
        elif closed or (char == "{" and word):
            raise ValueError(f"brace joined to other text near {text[index - 30:index + 10]!r}")
        elif char == "{":
            depth = 1
        elif char in '}"[$\\':
            raise ValueError(f"quoting or substitution outside braces near {text[index - 30:index + 10]!r}")
        else:
            word += char
    if depth:
        raise ValueError("unbalanced braces")
    if word:
        words.append(word)
    if words:
        commands.append(words)
    return commands


def read_rules(path, level):
    settings = {}
    for command in tcl_commands(open(path).read()):
        if command[:2] == ["namespace", "eval"] and len(command) == 4 and command[2] == "rules":
            for inner in tcl_commands(command[3]):
                if inner[0] != "variable" or len(inner) != 3 or inner[1] not in RULE_VARIABLES:
                    raise ValueError(f"unexpected line in the rules namespace: {' '.join(inner)[:80]}")
                settings[inner[1]] = inner[2]
        elif command[0] == "proc" and len(command) == 4 and command[1].startswith("rules::"):
            name = command[1].removeprefix("rules::")
            if name not in RULE_PROCS:
                raise ValueError(f"unknown rule procedure {command[1]}")
            if name == "reserved_tracks" and not re.search(
                    r"for \{set index 0\} \{\$index < \[llength \$positions\]\} \{incr index \$reserved_every\}", command[3]):
                raise ValueError("rules::reserved_tracks no longer steps from the first track by reserved_every")
        else:
            raise ValueError(f"unexpected command in the rules: {' '.join(command)[:80]}")
    missing = RULE_VARIABLES - settings.keys()
    if missing:
        raise ValueError(f"rules lack {', '.join(sorted(missing))}")
    if settings["level"] != level:
        raise ValueError(f"rules are for the {settings['level']} level, not {level}")
    if settings["reserved_axis"] not in ("X", "Y"):
        raise ValueError(f"reserved_axis {settings['reserved_axis']} is neither X nor Y")
    rules = {
        "layer": settings["reserved_layer"],
        "axis": settings["reserved_axis"],
        "pitch": float(settings["track_pitch"]),
        "width": float(settings["track_width"]),
        "every": int(settings["reserved_every"]),
        "trunk": settings["trunk_layers"].split(),
        "padding": int(settings["padding_sites"]),
        "padded": set(settings["padded_masters"].split()),
    }
    if not rules["padded"] or len(rules["trunk"]) < 1 or rules["every"] < 1:
        raise ValueError("empty padded_masters or trunk_layers, or reserved_every below one")
    return rules


# Geometry helpers

def via_boxes(via, x, y):
    """Boxes (layer name, rect) of a tech or block via placed at x, y."""
    return [(box.getTechLayer().getName(), odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            for box in via.getBoxes() if box.getTechLayer() is not None]


def rect_of(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def inside(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and outer.xMax() >= inner.xMax() and outer.yMax() >= inner.yMax())


def wire_shapes(wire):
    """(layer name, rect, via, via origin) for every segment and via of a routed wire."""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            rect = odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                found.append((None, rect, shape.getTechVia() or shape.getVia(), tuple(shape.getViaXY())))
            else:
                found.append((shape.getTechLayer().getName(), rect, None, None))
    return found


class Tracks:
    """Reserved track footprints across one axis, as sorted centres and a half width."""

    def __init__(self, positions, half, axis):
        self.positions = positions
        self.half = half
        self.axis = axis

    def span(self, rect):
        return (rect.yMin(), rect.yMax()) if self.axis == "Y" else (rect.xMin(), rect.xMax())

    def hits(self, rect):
        low, high = self.span(rect)
        first = bisect.bisect_right(self.positions, low - self.half)
        return first < len(self.positions) and self.positions[first] < high + self.half


# Reserved tracks

def check_reserved(report, block, tech, rules):
    units = block.getDbUnitsPerMicron()
    layer_name = rules["layer"]
    layer = tech.findLayer(layer_name)
    if layer is None:
        report.verdict("reserved_tracks", False, f"layer {layer_name} is not in the technology")
        return
    grid = block.findTrackGrid(layer)
    if grid is None:
        report.verdict("reserved_tracks", False, f"no {layer_name} track grid in the block")
        return
    horizontal = layer.getDirection() == "HORIZONTAL"
    if (rules["axis"] == "Y") != horizontal:
        report.verdict("reserved_tracks", False, f"{layer_name} is {layer.getDirection()} but the rules reserve along {rules['axis']}")
        return
    positions = list(grid.getGridY() if rules["axis"] == "Y" else grid.getGridX())
    pitch = positions[1] - positions[0] if len(positions) > 1 else 0
    if pitch != round(rules["pitch"] * units):
        report.verdict("reserved_tracks", False, f"{layer_name} track pitch is {pitch} units, the rules say {rules['pitch']} um")
        return
    reserved = positions[::rules["every"]]
    half = round(rules["width"] * units) // 2
    tracks = Tracks(reserved, half, rules["axis"])
    die = block.getDieArea()
    report.line(f"reserved tracks: {len(reserved)} of {len(positions)} {layer_name} tracks, every {rules['every']} from "
                f"{reserved[0] / units:.3f} um, {2 * half / units:.3f} um wide")

    checked = {}
    clashes = []

    def judge(kind, owner, rect):
        checked[kind] = checked.get(kind, 0) + 1
        if tracks.hits(rect):
            clashes.append(f"{kind} {owner} ({rect.xMin() / units:.3f} {rect.yMin() / units:.3f} "
                           f"{rect.xMax() / units:.3f} {rect.yMax() / units:.3f})")

    # Reservation obstructions
    # Only an obstruction that is exactly one reserved track, across the whole die, is the
    # flow's own; every other obstruction on the layer is judged like any shape.
    reservations = 0
    reserved_set = set(reserved)
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None or box.getTechLayer().getName() != layer_name:
            continue
        rect = rect_of(box)
        low, high = tracks.span(rect)
        across = (rect.xMin() <= die.xMin() and rect.xMax() >= die.xMax()) if horizontal else \
                 (rect.yMin() <= die.yMin() and rect.yMax() >= die.yMax())
        if across and high - low == 2 * half and (low + high) // 2 in reserved_set:
            reservations += 1
        else:
            judge("obstruction", obstruction.getId(), rect)

    # Signal wires and vias
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        for layer_of, rect, via, origin in wire_shapes(wire):
            if via is None:
                if layer_of == layer_name:
                    judge("wire", net.getName(), rect)
                continue
            for via_layer, box in via_boxes(via, *origin):
                if via_layer == layer_name:
                    judge("via", net.getName(), box)

    # Supply wires and vias
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    for via_layer, rect in via_boxes(via, *box.getViaXY()):
                        if via_layer == layer_name:
                            judge("special via", net.getName(), rect)
                elif box.getTechLayer().getName() == layer_name:
                    judge("special wire", net.getName(), rect_of(box))

    # Block pins
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                    judge("pin", term.getName(), rect_of(box))

    # Instance pins and obstructions, macros and partitions included
    on_layer = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in on_layer:
            boxes = [("obstruction", box) for box in master.getObstructions()]
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    boxes += [(f"pin {mterm.getName()}", box) for box in mpin.getGeometry()]
            on_layer[master.getName()] = [(kind, rect_of(box)) for kind, box in boxes
                                          if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name]
        if not on_layer[master.getName()] or not inst.isPlaced():
            continue
        transform = inst.getTransform()
        for kind, box in on_layer[master.getName()]:
            rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            transform.apply(rect)
            judge(f"{master.getName()} {kind}", inst.getName(), rect)

    # Metal fill
    for fill in block.getFills():
        if fill.getTechLayer().getName() == layer_name:
            rect = odb.Rect()
            fill.getRect(rect)
            judge("fill", fill.getId(), rect)

    report.line(f"reserved tracks: {reservations} reservation obstructions skipped; shapes checked on {layer_name}: "
                + (", ".join(f"{kind} {count}" for kind, count in sorted(checked.items())) or "none"))
    for clash in clashes[:20]:
        report.line(f"  on a reserved track: {clash}")
    if len(clashes) > 20:
        report.line(f"  ... {len(clashes) - 20} more")
    report.verdict("reserved_tracks", not clashes and sum(checked.values()) > 0,
                   f"{len(clashes)} of {sum(checked.values())} {layer_name} shapes on a reserved track")


# Padding
# The neighbour's own padding is not added: two padded cells one site apart pass. Fill
# (FILLER and DECAP masters, inserted after placement) counts as free space, while taps,
# macros and every other cell count as neighbours.

def check_padding(report, block, rules):
    rows = block.getRows()
    if not rows:
        report.verdict("padding", False, "the block has no rows")
        return
    site = rows[0].getSite().getWidth()
    need = rules["padding"] * site
    units = block.getDbUnitsPerMicron()

    libraries = {master.getName() for library in block.getDataBase().getLibs() for master in library.getMasters()}
    absent = sorted(rules["padded"] - libraries)

    heights = sorted({row.getBBox().yMin() for row in rows})
    row_height = rows[0].getSite().getHeight()
    occupants = {y: [] for y in heights}
    padded = []
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        if FILL_CELL.match(master.getName()) or master.getType() == "CORE_SPACER":
            continue
        box = inst.getBBox()
        first = bisect.bisect_left(heights, box.yMin() - row_height + 1)
        for y in heights[first:]:
            if y >= box.yMax():
                break
            occupants[y].append((box.xMin(), box.xMax(), inst.getName()))
        if master.getName() in rules["padded"]:
            padded.append(inst)

    for cells in occupants.values():
        cells.sort()
    crowded = []
    tight = 0
    for inst in padded:
        box = inst.getBBox()
        cells = occupants.get(box.yMin())
        if cells is None:
            crowded.append(f"{inst.getName()} is off the rows")
            continue
        index = bisect.bisect_left(cells, (box.xMin(), box.xMax(), inst.getName()))
        left = cells[index - 1] if index > 0 else None
        right = cells[index + 1] if index + 1 < len(cells) else None
        for side, neighbour, gap in (("left", left, box.xMin() - left[1] if left else None),
                                     ("right", right, right[0] - box.xMax() if right else None)):
            if neighbour is None:
                continue
            if gap < need:
                crowded.append(f"{inst.getName()} has {gap / units:.3f} um to {neighbour[2]} on its {side}")
            elif gap < 2 * need and block.findInst(neighbour[2]).getMaster().getName() in rules["padded"]:
                tight += 1

    report.line(f"padding: {len(padded)} instances of {len(rules['padded'])} padded masters, "
                f"{need / units:.3f} um ({rules['padding']} site) needed on each side; "
                f"{tight} sides face a padded neighbour across exactly one free site, which is allowed")
    for item in crowded[:20]:
        report.line(f"  crowded: {item}")
    if len(crowded) > 20:
        report.line(f"  ... {len(crowded) - 20} more")
    if absent:
        report.line(f"  padded masters missing from the database's libraries: {' '.join(absent[:6])}")
    report.verdict("padding", not crowded and not absent and padded,
                   f"{len(crowded)} sides short of padding over {len(padded)} padded instances"
                   + ("" if padded else "; no padded instance found, so the check could not run"))


# Clock trunks

def tree_input(iterm):
    """True for the input that a clock buffer, inverter or gate passes on."""
    master = iterm.getInst().getMaster().getName()
    if not TREE_CELL.match(master) or not iterm.isInputSignal():
        return False
    return iterm.getMTerm().getName() == "CLK" if GATE_CELL.match(master) else True


def tree_outputs(iterm):
    return [other.getNet() for other in iterm.getInst().getITerms() if other.isOutputSignal() and other.getNet() is not None]


def clock_tree(block):
    """Clock ports, each with the nets of its tree through buffers, inverters and clock gates."""
    trees = {}
    for term in block.getBTerms():
        if term.getIoType() != "INPUT" or term.getNet() is None or term.getSigType() in ("POWER", "GROUND"):
            continue
        root = term.getNet()
        nets, pending, clocked = [], [root], False
        seen = set()
        while pending:
            net = pending.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            nets.append(net)
            for iterm in net.getITerms():
                if tree_input(iterm):
                    pending += tree_outputs(iterm)
                elif iterm.isInputSignal() and iterm.getMTerm().getSigType() == "CLOCK":
                    clocked = True
        if clocked:
            trees[term.getName()] = nets
    return trees


def check_trunks(report, block, tech, rules):
    units = block.getDbUnitsPerMicron()
    trunk = rules["trunk"]
    levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    missing = [name for name in trunk if name not in levels]
    if missing:
        report.verdict("clock_trunks", False, f"trunk layers {missing} are not routing layers")
        return
    low, high = min(levels[name] for name in trunk), max(levels[name] for name in trunk)
    reach = round(PIN_ACCESS_UM * units)

    trees = clock_tree(block)
    if not trees:
        report.verdict("clock_trunks", False, "no input port reaches a register clock pin, so no clock tree was found")
        return

    trunk_nets = []
    buffers = 0
    for port, nets in trees.items():
        for net in nets:
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            buffers += sum(1 for iterm in loads if tree_input(iterm) and not GATE_CELL.match(iterm.getInst().getMaster().getName()))
            if net.getBTerms() or (loads and all(tree_input(iterm) for iterm in loads)):
                trunk_nets.append((port, net))
        report.line(f"clock trunks: {port} has {len(nets)} tree nets")
    if buffers == 0:
        report.verdict("clock_trunks", False, "no clock tree: no buffer or inverter between the clock ports and their loads")
        return

    on_trunk, access, off = {}, {}, {}
    unrouted, strays = [], {}
    for port, net in trunk_nets:
        wire = net.getWire()
        if wire is None:
            unrouted.append(f"{net.getName()} ({port})")
            continue
        pins = [iterm.getBBox() for iterm in net.getITerms()] + [term.getBBox() for term in net.getBTerms()]
        pins = [odb.Rect(box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach) for box in pins]
        for layer_name, rect, via, _ in wire_shapes(wire):
            if via is None:
                level = levels[layer_name]
                length = (max(rect.dx(), rect.dy()) - min(rect.dx(), rect.dy())) / units
            else:
                layer_name = f"{via.getBottomLayer().getName()}-{via.getTopLayer().getName()}"
                level = via.getBottomLayer().getRoutingLevel()
                if low <= level and via.getTopLayer().getRoutingLevel() <= high:
                    on_trunk[layer_name] = on_trunk.get(layer_name, 0.0) + 1
                    continue
            if via is None and low <= level <= high:
                on_trunk[layer_name] = on_trunk.get(layer_name, 0.0) + length
            elif level < low and any(inside(pin, rect) for pin in pins):
                access[layer_name] = access.get(layer_name, 0.0) + (length if via is None else 1)
            else:
                off[layer_name] = off.get(layer_name, 0.0) + (length if via is None else 1)
                stray = strays.setdefault(f"{net.getName()} ({port})", [0.0, 0, set()])
                stray[0] += length if via is None else 0.0
                stray[1] += via is not None
                stray[2].add(layer_name)

    def layer_table(values):
        items = []
        for name, value in sorted(values.items()):
            items.append(f"{name} {int(value)} vias" if "-" in name else f"{name} {value:.1f} um")
        return ", ".join(items) or "none"

    report.line(f"clock trunks: {len(trunk_nets)} trunk nets (the port nets and every net whose loads are all clock "
                f"buffers, inverters or gates), trunk layers {'-'.join(trunk)}")
    report.line(f"clock trunks: on the trunk layers: {layer_table(on_trunk)}")
    report.line(f"clock trunks: pin access (below {trunk[0]}, within {PIN_ACCESS_UM} um of a pin of the net): "
                f"{layer_table(access)}")
    report.line(f"clock trunks: off the trunk layers beyond pin access: {layer_table(off)}")
    for name in unrouted[:20]:
        report.line(f"  not routed: {name}")
    for name, (length, vias, layers) in sorted(strays.items(), key=lambda item: -item[1][0])[:20]:
        report.line(f"  off the trunk layers: {name} {length:.3f} um and {vias} vias on {' '.join(sorted(layers))}")
    if len(strays) > 20:
        report.line(f"  ... {len(strays) - 20} more nets")
    report.verdict("clock_trunks", not unrouted and not strays and on_trunk,
                   f"{len(strays)} trunk nets with wire off the trunk layers beyond pin access "
                   f"({sum(item[0] for item in strays.values()):.1f} um, {sum(item[1] for item in strays.values())} vias), "
                   f"{len(unrouted)} not routed, of {len(trunk_nets)} trunk nets"
                   + ("" if on_trunk else "; no trunk wire found"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--level", required=True, choices=("partition", "top"))
    parser.add_argument("--report", required=True)
    options = parser.parse_args(sys.argv[1:])

    report = Report(options.report)
    report.line(f"compliance of {options.db} against {options.rules} ({options.level})")
    try:
        rules = read_rules(options.rules, options.level)
    except (OSError, ValueError) as error:
        report.verdict("rules", False, str(error))
        report.close()
        sys.exit(1)

    tech = Tech()
    design = Design(tech)
    try:
        design.readDb(options.db)
    except RuntimeError as error:
        report.verdict("database", False, str(error))
        report.close()
        sys.exit(1)
    block = design.getBlock()
    db_tech = block.getDataBase().getTech()
    report.line(f"block {block.getName()}, {len(block.getInsts())} instances, {len(block.getNets())} nets")

    for check in (lambda: check_reserved(report, block, db_tech, rules),
                  lambda: check_padding(report, block, rules),
                  lambda: check_trunks(report, block, db_tech, rules)):
        try:
            check()
        except Exception as error:
            report.verdict("crash", False, f"{type(error).__name__}: {error}")
    report.close()
    sys.exit(1 if report.failed else 0)


main()
