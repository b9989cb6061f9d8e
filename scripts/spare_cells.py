"""Spare cells of the top: openroad -python -exit scripts/spare_cells.py ODB [--placed SPARES_RPT] [--table FILE]"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
SPARE = re.compile(r"^spare_([a-z]+[0-9]+)_([0-9]+)$")
FLAVOUR = "_ASAP7_75t_R"
DONT_USE = re.compile(r"x1?p")
ARCHITECTURE_ESTIMATE = 16000


def cluster_cells():
    text = (ROOT / "flow/nzc/spares.tcl").read_text()
    found = re.search(r"set cluster_cells \{([^}]*)\}", text)
    if not found:
        raise SystemExit("spare_cells: no cluster_cells list in flow/nzc/spares.tcl")
    return Counter(name + FLAVOUR for name in found.group(1).split())


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def root_port(net, through):
    """Port at the root of a net, through the cells whose masters match."""
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if not re.match(through, master):
            return None
        pin = inst.findITerm("A") or inst.findITerm("CLK")
        net = pin.getNet() if pin else None
    return None


def physical(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or master.isFiller() or \
        re.match(r"^(TAPCELL|FILLER|DECAP)", master.getName())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("--placed", help="spares.rpt of the place stage, whose places must still hold")
    parser.add_argument("--table", help="write the cluster table (reStructuredText) here")
    parser.add_argument("--label", help="run that made the database, for the table's first line")
    args = parser.parse_args()

    if not Path(args.odb).is_file():
        raise SystemExit(f"spare_cells: {args.odb} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise SystemExit(f"spare_cells: {args.odb} holds no block")
    block = database.getChip().getBlock()
    kit = cluster_cells()
    failures = []

    # spares by cluster, and the other cells by row for the overlap test
    clusters = defaultdict(list)
    by_row = defaultdict(list)
    macros = []
    own = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        found = SPARE.match(name)
        if found:
            clusters[found.group(1)].append(inst)
        elif name.startswith("spare_"):
            failures.append(f"{name}: not named spare_CLUSTER_N")
        if master.isBlock():
            macros.append(inst)
            continue
        if not found and not physical(master):
            own += 1
        by_row[inst.getBBox().yMin()].append(inst)
    if not clusters:
        failures.append("no spare cells")

    rows = {}
    for row in block.getRows():
        box = row.getBBox()
        rows.setdefault(box.yMin(), []).append(row)

    recorded = {}
    if args.placed:
        for line in Path(args.placed).read_text().splitlines():
            parts = line.split()
            if len(parts) != 4:
                failures.append(f"{args.placed}: unparsed line '{line}'")
                continue
            recorded[parts[0]] = (parts[1], float(parts[2]), float(parts[3]))
        names = {inst.getName() for cells in clusters.values() for inst in cells}
        for name in sorted(set(recorded) - names):
            failures.append(f"{name}: placed by spares.tcl, missing here")

    table = []
    for cluster in sorted(clusters):
        cells = clusters[cluster]
        masters = Counter(inst.getMaster().getName() for inst in cells)
        if masters != kit:
            failures.append(f"{cluster}: cells {dict(masters)} differ from the cluster list {dict(kit)}")
        ties = {}
        for inst in cells:
            master = inst.getMaster().getName()
            if master.startswith("TIE"):
                pin = inst.findITerm("L") or inst.findITerm("H")
                if pin.getNet() is not None:
                    ties[pin.getNet().getName()] = pin.getNet()

        for inst in cells:
            name = inst.getName()
            master = inst.getMaster().getName()
            box = inst.getBBox()
            if not master.endswith(FLAVOUR) or DONT_USE.search(master.split("_")[0]):
                failures.append(f"{name}: {master} is not an allowed RVT cell")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
                failures.append(f"{name}: placement status {inst.getPlacementStatus()}")
            if name in recorded:
                want_master, want_x, want_y = recorded[name]
                place = (round(microns(block, box.xMin()), 3), round(microns(block, box.yMin()), 3))
                if master != want_master or place != (want_x, want_y):
                    failures.append(f"{name}: {master} at {place}, placed as {want_master} at ({want_x}, {want_y})")

            # on a row site, in the row's orientation
            on_row = False
            for row in rows.get(box.yMin(), []):
                row_box = row.getBBox()
                site = row.getSite().getWidth()
                if row_box.xMin() <= box.xMin() and box.xMax() <= row_box.xMax() \
                        and (box.xMin() - row_box.xMin()) % site == 0 and row.getOrient() == inst.getOrient():
                    on_row = True
            if not on_row:
                failures.append(f"{name}: not on a row site in the row's orientation")

            for other in by_row[box.yMin()]:
                other_box = other.getBBox()
                if other is not inst and other_box.xMin() < box.xMax() and box.xMin() < other_box.xMax():
                    failures.append(f"{name}: overlaps {other.getName()}")
            for macro in macros:
                macro_box = macro.getBBox()
                if macro_box.xMin() < box.xMax() and box.xMin() < macro_box.xMax() \
                        and macro_box.yMin() < box.yMax() and box.yMin() < macro_box.yMax():
                    failures.append(f"{name}: overlaps {macro.getName()}")

            # supplies
            for iterm in inst.getITerms():
                kind = iterm.getSigType()
                if kind in ("POWER", "GROUND"):
                    net = iterm.getNet()
                    if net is None or net.getSigType() != kind:
                        failures.append(f"{name}/{iterm.getMTerm().getName()}: on no {kind.lower()} net")

            # connections
            if master.startswith("SDFH"):
                d_net = inst.findITerm("D").getNet()
                if d_net is None or d_net.getName() not in ties:
                    failures.append(f"{name}: D is not on a tie net of {cluster}")
                clock = root_port(inst.findITerm("CLK").getNet(), r"^(BUF|HB)")
                if clock != "clk":
                    failures.append(f"{name}: CLK reaches {clock or 'no port'}, not clk")
                enable = root_port(inst.findITerm("SE").getNet(), r"^(BUF|HB)")
                if enable != "scan_en":
                    failures.append(f"{name}: SE reaches {enable or 'no port'}, not scan_en")
                si_net = inst.findITerm("SI").getNet()
                if si_net is None or si_net == inst.findITerm("QN").getNet():
                    failures.append(f"{name}: SI is not stitched")
                continue
            if not inst.isDoNotTouch():
                failures.append(f"{name}: not dont_touch")
            for iterm in inst.getITerms():
                if iterm.isInputSignal():
                    net = iterm.getNet()
                    if net is None or net.getName() not in ties:
                        failures.append(f"{name}/{iterm.getMTerm().getName()}: not on a tie net of {cluster}")
                elif iterm.isOutputSignal() and not master.startswith("TIE"):
                    net = iterm.getNet()
                    if net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1:
                        failures.append(f"{name}/{iterm.getMTerm().getName()}: output drives {net.getName()}")

        # tie nets hold the cluster's own pins only, unbuffered
        for net_name, net in ties.items():
            if not net.isDoNotTouch():
                failures.append(f"{net_name}: tie net not dont_touch")
            strangers = [iterm.getInst().getName() for iterm in net.getITerms()
                         if not iterm.getInst().getName().startswith(f"spare_{cluster}_")]
            if strangers or net.getBTerms():
                failures.append(f"{net_name}: reaches {', '.join(strangers) or 'a port'} outside {cluster}")
        if len(ties) != 2:
            failures.append(f"{cluster}: {len(ties)} tie nets, expected 2")

        boxes = [inst.getBBox() for inst in cells]
        x0 = microns(block, min(box.xMin() for box in boxes))
        y0 = microns(block, min(box.yMin() for box in boxes))
        x1 = microns(block, max(box.xMax() for box in boxes))
        y1 = microns(block, max(box.yMax() for box in boxes))
        flops = sum(count for master, count in masters.items() if master.startswith("SDFH"))
        table.append((cluster, f"{(x0 + x1) / 2:.1f}", f"{(y0 + y1) / 2:.1f}", f"{x1 - x0:.1f} x {y1 - y0:.1f}",
                      str(len(cells)), str(flops)))

    spares = sum(len(cells) for cells in clusters.values())
    area = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
               for cells in clusters.values() for inst in cells)
    kinds = Counter(inst.getMaster().getName().replace(FLAVOUR, "") for cells in clusters.values() for inst in cells)
    lines = [f"spare cells: {spares} in {len(clusters)} clusters, {area:.1f} um2, "
             f"{', '.join(f'{count} {name}' for name, count in sorted(kinds.items()))}",
             f"spare cells: {own} own cells besides, taps and fill left out; spares are {100.0 * spares / max(own, 1):.2f}% of them, "
             f"{own / ARCHITECTURE_ESTIMATE:.2f} times the planned {ARCHITECTURE_ESTIMATE:,} without spares and "
             f"{(own + spares) / ARCHITECTURE_ESTIMATE:.2f} with them"]

    if args.table:
        header = ("cluster", "x um", "y um", "extent um", "cells", "flops")
        body = table + [("total", "", "", "", str(spares), str(sum(int(row[5]) for row in table)))]
        widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        source = f"{args.label} ({Path(args.odb).name})" if args.label else Path(args.odb).name
        text = [f".. generated by scripts/spare_cells.py from {source}; do not edit", "", rule,
                "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
        text += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
        text.append(rule)
        Path(args.table).write_text("\n".join(text) + "\n")

    print("\n".join(lines))
    for failure in failures:
        print(f"spare cells: FAIL {failure}")
    print("spare cells: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


sys.exit(main())
