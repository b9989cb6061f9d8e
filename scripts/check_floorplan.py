"""Floorplan and scan targets of a placed level, run as: openroad -python -exit scripts/check_floorplan.py LEVEL ..."""

import argparse
import re
import sys
from pathlib import Path

import odb

CHAIN_LIMIT = 1000
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFFHQN")


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def package_constant(name):
    text = Path("rtl/nzc_pkg.sv").read_text()
    return int(re.search(rf"\b{name}\s*=\s*(\d+)\s*;", text).group(1))


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def cell_area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def buffered_fanout(net):
    """Input pins and output ports that net reaches through buffers."""
    pins, ports, todo = [], [], [net]
    while todo:
        current = todo.pop()
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in loads(current):
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("BUF"):
                todo.append(inst.findITerm("Y").getNet())
            else:
                pins.append(iterm)
    return pins, ports


def clock_root(iterm):
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return None
    return None


# checks, each returns a list of failures and a summary

def check_utilization(context):
    block = context["floorplan"]
    insts = list(block.getInsts())
    unswapped = [inst.getName() for inst in insts if PLAIN_FLOP.match(inst.getMaster().getName())]
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = sum(cell_area(block, inst) for inst in insts)
    share = used / core_area
    target, tolerance = context["utilization"]
    failures = []
    if unswapped:
        failures.append(f"{len(unswapped)} flops not swapped to scan, e.g. {unswapped[0]}")
    if abs(share - target) > tolerance:
        failures.append(f"utilization {share:.1%} outside {target:.0%} +- {tolerance:.0%}")
    return failures, f"utilization at the floorplan {share:.1%} ({used:.0f} of {core_area:.0f} um2)"


def check_pin_sides(context):
    block = context["placed"]
    die = block.getDieArea()
    pins = signal_bterms(block)
    off = []
    for bterm in pins:
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes or any(box.yMin() != die.yMin() for box in boxes):
            off.append(bterm.getName())
    failures = [f"{len(off)} signal pins off the south edge, e.g. {off[0]}"] if off else []
    return failures, f"{len(pins) - len(off)} of {len(pins)} signal pins on the south edge"


def check_layers(context):
    block = context["placed"]
    settings = context["settings"]
    failures = []
    top = settings.get("MAX_ROUTING_LAYER")
    if top != "M6":
        failures.append(f"MAX_ROUTING_LAYER is {top}, not M6")
    tech = block.getDataBase().getTech()
    top_level = tech.findLayer("M6").getRoutingLevel()
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if supply and layer.getName() != "M6":
                    failures.append(f"supply pin {bterm.getName()} on {layer.getName()}")
                if not supply and layer.getRoutingLevel() > top_level:
                    failures.append(f"pin {bterm.getName()} on {layer.getName()}")
    supplies = [b.getName() for b in block.getBTerms() if b.getSigType() in ("POWER", "GROUND")]
    if not supplies:
        failures.append("no supply pins")
    return failures, f"routing up to {top}, supply pins {' '.join(supplies)} on M6"


def check_scan_chains(context):
    block = context["placed"]
    expected = context["chains"]
    flops = {inst.getName() for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}
    failures = []
    seen = set()
    lengths = []
    for index in range(expected):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if scan_in is None or scan_in.getNet() is None:
            failures.append(f"chain {index}: scan_in[{index}] missing or unconnected")
            continue
        net = scan_in.getNet()
        clocks = set()
        length = 0
        while True:
            pins, ports = buffered_fanout(net)
            if f"scan_out[{index}]" in ports:
                break
            scan_inputs = [iterm for iterm in pins if iterm.getMTerm().getName() == "SI"]
            if len(scan_inputs) != 1:
                failures.append(f"chain {index}: broken after {length} flops")
                break
            flop = scan_inputs[0].getInst()
            if flop.getName() in seen:
                failures.append(f"chain {index}: {flop.getName()} appears twice")
                break
            seen.add(flop.getName())
            clocks.add(clock_root(flop.findITerm("CLK")))
            length += 1
            net = flop.findITerm("QN").getNet()
        lengths.append(length)
        if length > CHAIN_LIMIT:
            failures.append(f"chain {index}: {length} flops, over {CHAIN_LIMIT}")
        if len(clocks) != 1:
            failures.append(f"chain {index}: clocks {sorted(map(str, clocks))}")
    if block.findBTerm(f"scan_in[{expected}]") is not None:
        failures.append(f"more scan ports than {expected} chains")
    missing = flops - seen
    if missing:
        failures.append(f"{len(missing)} scan flops outside every chain, e.g. {sorted(missing)[0]}")
    return failures, f"{expected} chains of {', '.join(map(str, lengths))} flops ({len(flops)} in all)"


def check_taps(context):
    block = context["placed"]
    taps = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_WELLTAP"]
    rows = list(block.getRows())
    tapped = set()
    for tap in taps:
        x, y = tap.getLocation()
        tapped.add(y)
    bare = [row.getName() for row in rows if row.getOrigin()[1] not in tapped]
    failures = [f"{len(bare)} of {len(rows)} rows without a tap cell"] if bare or not taps else []
    return failures, f"{len(taps)} tap cells in {len(rows)} rows"


# top level: L outline, tile channels and orientations, SRAMs, pin groups, layers

CHANNEL_LIMIT = 12.0
SNAP_TOLERANCE = 0.05
NOTCH_SHARE = (0.20, 0.30)


def die_outline(block):
    points = [(microns(block, p.getX()), microns(block, p.getY())) for p in block.getDieAreaPolygon().getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return points, (min(xs), min(ys), max(xs), max(ys))


def notch_of(block):
    points, (x0, y0, x1, y1) = die_outline(block)
    inner = [p for p in points if x0 < p[0] < x1 and y0 < p[1] < y1]
    if len(points) != 6 or len(inner) != 1 or (x1, y0) in points:
        return None
    return (inner[0][0], y0, x1, inner[0][1])


def box_microns(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def macros(block, name):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == name]


def pin_side(block, inst):
    """Edge of the placed macro that its signal pins lie on."""
    x0, y0, x1, y1 = box_microns(block, inst.getBBox())
    centres = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        bx0, by0, bx1, by1 = box_microns(block, iterm.getBBox())
        centres.append(((bx0 + bx1) / 2, (by0 + by1) / 2))
    distance = {"west": max(c[0] - x0 for c in centres), "east": max(x1 - c[0] for c in centres),
                "south": max(c[1] - y0 for c in centres), "north": max(y1 - c[1] for c in centres)}
    return min(distance, key=distance.get)


def check_top_outline(context):
    block = context["placed"]
    points, (x0, y0, x1, y1) = die_outline(block)
    notch = notch_of(block)
    if notch is None:
        return [f"die outline {points} is not an L notched at the south-east corner"], "no L outline"
    share = (notch[2] - notch[0]) * (notch[3] - notch[1]) / ((x1 - x0) * (y1 - y0))
    failures = []
    if not NOTCH_SHARE[0] <= share <= NOTCH_SHARE[1]:
        failures.append(f"notch takes {share:.1%} of the bounding box, outside {NOTCH_SHARE[0]:.0%} to {NOTCH_SHARE[1]:.0%}")
    inside = [inst.getName() for inst in block.getInsts()
              if (lambda b: b[2] > notch[0] and b[1] < notch[3])(box_microns(block, inst.getBBox()))]
    if inside:
        failures.append(f"{len(inside)} instances reach into the notch, e.g. {inside[0]}")
    return failures, (f"L outline {x1 - x0:.1f} x {y1 - y0:.1f} um, notch {notch[2] - notch[0]:.1f} x "
                      f"{notch[3] - notch[1]:.1f} um, {share:.1%} of the box")


def check_top_channels(context):
    block = context["placed"]
    boxes = {inst.getName(): box_microns(block, inst.getBBox()) for inst in macros(block, "nzc_tile")}
    failures, widths = [], []
    for name, (x0, y0, x1, y1) in sorted(boxes.items()):
        smaller_side = min(x1 - x0, y1 - y0)
        east = [(b[0] - x1, other) for other, b in boxes.items() if b[0] >= x1 and min(y1, b[3]) > max(y0, b[1])]
        north = [(b[1] - y1, other) for other, b in boxes.items() if b[1] >= y1 and min(x1, b[2]) > max(x0, b[0])]
        for found in (east, north):
            if not found:
                continue
            gap, other = min(found)
            if gap >= smaller_side:
                continue
            widths.append(gap)
            if gap > CHANNEL_LIMIT + SNAP_TOLERANCE:
                failures.append(f"channel between {name} and {other} is {gap:.3f} um")
    if len(boxes) != 8:
        failures.append(f"{len(boxes)} tiles placed, not 8")
    summary = f"{len(widths)} channels between tiles, {min(widths, default=0):.3f} to {max(widths, default=0):.3f} um"
    return failures, summary


def check_top_tiles(context):
    block = context["placed"]
    _, (dx0, dy0, dx1, dy1) = die_outline(block)
    failures, sides = [], []
    for inst in sorted(macros(block, "nzc_tile"), key=lambda i: i.getName()):
        orient = inst.getOrient()
        if orient not in ("R0", "MX"):
            failures.append(f"{inst.getName()} placed {orient}, not R0 or MX")
        side = pin_side(block, inst)
        x0, y0, x1, y1 = box_microns(block, inst.getBBox())
        room = {"south": y0 - dy0, "north": dy1 - y1, "west": x0 - dx0, "east": dx1 - x1}[side]
        if side not in ("south", "north") or room <= CHANNEL_LIMIT / 2:
            failures.append(f"{inst.getName()} has its pins on its {side} edge, {room:.1f} um from the die edge")
        sides.append(f"{inst.getName()} {orient} {side}")
    return failures, ", ".join(sides)


def check_top_srams(context):
    block = context["placed"]
    depth = 6.0
    failures, sides = [], []
    cells = [box_microns(block, inst.getBBox()) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE"]
    others = [(inst.getName(), box_microns(block, inst.getBBox())) for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in sorted(macros(block, "fakeregfile_128x64"), key=lambda i: i.getName()):
        x0, y0, x1, y1 = box_microns(block, inst.getBBox())
        side = pin_side(block, inst)
        front = {"west": (x0 - depth, y0, x0, y1), "east": (x1, y0, x1 + depth, y1),
                 "south": (x0, y0 - depth, x1, y0), "north": (x0, y1, x1, y1 + depth)}[side]

        def overlaps(b):
            return b[0] < front[2] and b[2] > front[0] and b[1] < front[3] and b[3] > front[1]

        blocked = [name for name, b in others if name != inst.getName() and overlaps(b)]
        logic = sum(1 for b in cells if overlaps(b))
        if blocked:
            failures.append(f"{inst.getName()} faces {blocked[0]} across its pins")
        if not logic:
            failures.append(f"{inst.getName()} has no logic within {depth} um of its {side} pins")
        sides.append(f"{inst.getName()} {inst.getOrient()} pins {side}, {logic} cells in front")
    if len(sides) != 4:
        failures.append(f"{len(sides)} SRAMs, not 4")
    return failures, "; ".join(sides)


def pin_centre(block, bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None
    x0, y0, x1, y1 = box_microns(block, boxes[0])
    return ((x0 + x1) / 2, (y0 + y1) / 2, boxes[0].getTechLayer().getName())


def check_top_pin_sides(context):
    block = context["placed"]
    _, (dx0, dy0, dx1, dy1) = die_outline(block)
    notch = notch_of(block) or (dx1, dy0, dx1, dy0)
    middle = (dx0 + dx1) / 2
    near = SNAP_TOLERANCE + 0.3

    # the input stream enters the channel between the two northernmost tiles of the west column
    column = sorted((box_microns(block, inst.getBBox()) for inst in macros(block, "nzc_tile")
                     if abs(microns(block, inst.getBBox().xMin()) - dx0) < 2 * CHANNEL_LIMIT), key=lambda b: b[1])
    mouth = (column[-2][3] - 2.0, column[-1][1] + 2.0) if len(column) >= 2 else (dy0, dy1)

    def west(x, y):
        return abs(x - dx0) < near and mouth[0] <= y <= mouth[1]

    def notch_inner(x, y):
        return (abs(x - notch[0]) < near and y <= notch[3] + near) or (abs(y - notch[3]) < near and x >= notch[0] - near)

    def north_west(x, y):
        return abs(y - dy1) < near and x < middle

    def north_east(x, y):
        return abs(y - dy1) < near and x >= middle

    groups = [("input stream", re.compile(r"^in_"), west, "the mouth of the west channel"),
              ("output stream", re.compile(r"^(out_|clk$)"), notch_inner, "the notch's inner edges"),
              ("AXI4-Lite", re.compile(r"^(s_axi_|axi_)"), north_west, "the west half of the north edge"),
              ("test", re.compile(r"^scan_"), north_east, "the east half of the north edge")]
    failures, counts = [], []
    for label, pattern, rule, where in groups:
        members = [b for b in signal_bterms(block) if pattern.match(b.getName())]
        off = [b.getName() for b in members if pin_centre(block, b) is None or not rule(*pin_centre(block, b)[:2])]
        if off:
            failures.append(f"{len(off)} {label} pins off {where}, e.g. {off[0]}")
        counts.append(f"{label} {len(members) - len(off)}/{len(members)}")

    clock = pin_centre(block, block.findBTerm("clk"))
    if clock is None or abs(clock[0] - notch[0]) + abs(clock[1] - notch[3]) > 3.0:
        failures.append(f"clk at {clock} is not within 3 um of the notch's inner corner")

    # lanes in order along the notch's west edge going north, then its north edge going east
    def along(x, y):
        return y - notch[1] if abs(x - notch[0]) < near else (notch[3] - notch[1]) + (x - notch[0])

    order = [along(*pin_centre(block, block.findBTerm(f"out_data[{bit}]"))[:2]) for bit in range(128)]
    order.append(along(*pin_centre(block, block.findBTerm("out_valid"))[:2]))
    if any(b <= a for a, b in zip(order, order[1:])):
        failures.append("out_data and out_valid are not in lane order round the notch")
    return failures, ", ".join(counts)


def check_top_layers(context):
    block = context["placed"]
    settings = context["settings"]
    tech = block.getDataBase().getTech()
    failures = []
    top = settings.get("MAX_ROUTING_LAYER")
    if top != "M7":
        failures.append(f"MAX_ROUTING_LAYER is {top}, not M7")
    signal_top = tech.findLayer("M7").getRoutingLevel()
    supply_layers = set()
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if supply:
                    supply_layers.add(layer.getName())
                elif layer.getRoutingLevel() > signal_top:
                    failures.append(f"signal pin {bterm.getName()} on {layer.getName()}")
    if supply_layers != {"M9"}:
        failures.append(f"supply pins on {sorted(supply_layers)}, not M9 alone")
    return failures, f"signals up to {top}, supply pins on {' '.join(sorted(supply_layers))}"


LEVELS = {
    "tile": [check_utilization, check_pin_sides, check_layers, check_scan_chains, check_taps],
    "top": [check_top_outline, check_top_channels, check_top_tiles, check_top_srams, check_top_pin_sides,
            check_top_layers],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--floorplan", required=True, help="database after the floorplan stage")
    parser.add_argument("--placed", required=True, help="database after placement")
    parser.add_argument("--config", required=True, help="the level's ORFS configuration")
    parser.add_argument("--utilization", type=float, nargs=2, default=(0.60, 0.02),
                        metavar=("TARGET", "TOLERANCE"))
    args = parser.parse_args()

    context = {
        "floorplan": read_block(args.floorplan),
        "placed": read_block(args.placed),
        "settings": read_settings(args.config),
        "chains": package_constant("TILE_SCAN_CHAINS"),
        "utilization": tuple(args.utilization),
    }

    failed = 0
    for check in LEVELS[args.level]:
        name = check.__name__.removeprefix("check_")
        failures, summary = check(context)
        print(f"{'FAIL' if failures else 'pass'} {args.level} {name}: {summary}")
        for failure in failures:
            print(f"    {failure}")
        failed += bool(failures)
    print(f"{args.level}: {failed} of {len(LEVELS[args.level])} checks failed")
    sys.exit(1 if failed else 0)


main()
