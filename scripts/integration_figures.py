"""Tables of the integration notes that come from a run, written from the build folder
that make signoff and make handoff left.
Run as: python3 scripts/integration_figures.py BUILD LABEL [--out FILE]"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
FLAT_CORNERS = (("slow", "SS"), ("fast", "FF"))
MODES = ("func", "shift")
TOP_CLOCKS = ("clk", "axi_clk")
TILE_CLOCKS = ("clk",)
LEVELS = ("nzc_tile", "nzc")

# Sign-off writes the mean arrival to report.json and every sink to sta.tsv. The two
# must agree to this tolerance, or the sinks read are not the ones the mean was taken over.
MEAN_TOLERANCE_PS = 0.5


class FigureError(Exception):
    def __init__(self, path, problem):
        super().__init__(f"{path}: {problem}")


def read_text(path):
    if not path.is_file():
        raise FigureError(path, "missing")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise FigureError(path, "empty")
    return text


def match(path, pattern, text, what, flags=0):
    found = re.search(pattern, text, re.M | flags)
    if not found:
        raise FigureError(path, f"no {what}")
    return found


# sign-off reports

class Report:
    def __init__(self, build, level):
        self.path = build / "signoff" / level / "report.json"
        try:
            self.data = json.loads(read_text(self.path))
        except json.JSONDecodeError as error:
            raise FigureError(self.path, f"not JSON ({error})")
        for key in ("verdict", "figures", "checks"):
            if key not in self.data:
                raise FigureError(self.path, f"no {key}")

    def figure(self, name):
        value = self.data["figures"].get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise FigureError(self.path, f"no figure {name}")
        return float(value)

    def check(self, name):
        check = self.data["checks"].get(name)
        if not isinstance(check, dict) or "status" not in check or "items" not in check:
            raise FigureError(self.path, f"no check {name}")
        return check

    def item(self, check_name, item_name, pattern):
        for item in self.check(check_name)["items"]:
            if item.get("name") == item_name:
                found = re.fullmatch(pattern, item.get("text", ""))
                if not found:
                    raise FigureError(self.path, f"{check_name} {item_name} unparsed: {item.get('text')!r}")
                return found
        raise FigureError(self.path, f"no item {item_name} in check {check_name}")


PORT_SKEW = (r"([-+\d.e]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.]+), mean ([\d.]+); "
             r"(\d+) of (\d+) port registers over")
CLOCK_SLEW = r"([\d.]+) ps \(at most ([\d.]+)\), (\S+); (\d+) of (\d+) pins over"
IR_DROP = r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)"


# sign-off timing tables

class StaTable:
    def __init__(self, build, level, mode, corner):
        self.path = build / "signoff" / level / "timing" / mode / corner / "sta.tsv"
        self.rows = [line.split("\t") for line in read_text(self.path).splitlines()]

    def sinks(self, clock):
        arrivals = []
        for row in self.rows:
            if row[0] == "sink" and len(row) >= 4 and row[1] == clock:
                try:
                    arrivals.append(float(row[3]) * 1000)
                except ValueError:
                    raise FigureError(self.path, f"unparsed sink row {row!r}")
        if not arrivals:
            raise FigureError(self.path, f"no sink rows of {clock}")
        return arrivals

    def instances(self, master):
        for row in self.rows:
            if row[0] == "cell" and len(row) > 3 and row[1] == master:
                return row[3:]
        raise FigureError(self.path, f"no cell row of {master}")

    def clock_pin_slew(self, pin):
        # register row: pin, on a macro, tied, clocked, ideal, rise slew, fall slew (ns)
        for row in self.rows:
            if row[0] == "register" and len(row) >= 8 and row[1] == pin:
                try:
                    return max(float(row[6]), float(row[7])) * 1000
                except ValueError:
                    raise FigureError(self.path, f"unparsed register row {row!r}")
        raise FigureError(self.path, f"no register row of {pin}")


def arrival_row(report, table, clock, corner):
    arrivals = table.sinks(clock)
    mean = report.figure(f"clock_arrival_{clock}_func_{corner}_ns") * 1000
    own_mean = sum(arrivals) / len(arrivals)
    if abs(own_mean - mean) > MEAN_TOLERANCE_PS:
        raise FigureError(table.path, f"mean of the {clock} sinks {own_mean:.2f} ps disagrees with "
                          f"{report.path} ({mean:.2f} ps)")
    return mean, min(arrivals), max(arrivals), len(arrivals)


# formats

def ps(value):
    return f"{value:.1f} ps"


def slack(value_ns):
    return f"{value_ns * 1000:+.1f} ps"


def span(low, high):
    return f"{low:.1f} to {high:.1f} ps"


def literal(text):
    return f"``{text}``"


def pin_name(text):
    return literal(text.replace("/CLK", ""))


def table(title, header, rows):
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lead = "   * - " if index == 0 else "     - "
            lines.append(lead + str(cell) if str(cell) else lead.rstrip())
    return lines + [""]


# parts

def run_part(build, label, run):
    path = build / "handoff" / "manifest.tsv"
    text = read_text(path)
    views = match(path, r"^# tile views: (.+)$", text, "tile views line").group(1)
    commit, tree = match(path, r"^# commit ([0-9a-f]{7,40}), tree (clean|dirty(?::\S+)?)$", text, "commit line").groups()
    readback = []
    for level in LEVELS:
        log = build / "handoff" / f"check_{level}.log"
        count = match(log, rf"^check_handoff: {level} (\d+) failures$", read_text(log), "failure count").group(1)
        readback.append(f"{count} failures on {literal(level)}")
    rows = [["run", label],
            ["commit of the hand-off", f"{commit}, work tree {tree} (manifest)"],
            ["tile views", views],
            ["read-back of ``make handoff``", ", ".join(readback)]]
    return table(f"Run of the figures ({run})", ["item", "value"], rows)


def signoff_part(reports, run):
    rows, open_rows = [], []
    for level in LEVELS:
        report = reports[level]
        counts = {}
        for name, check in report.data["checks"].items():
            counts.setdefault(check.get("status"), []).append(name)
        failed = ", ".join(counts.get("fail", [])) or "none"
        still_open = ", ".join(counts.get("open", [])) or "none"
        rows.append([literal(level), report.data["verdict"], str(len(counts.get("pass", []))), failed, still_open])
        for name, check in report.data["checks"].items():
            if check.get("status") not in ("fail", "open"):
                continue
            for item in check["items"]:
                if item.get("status") == "pass":
                    continue
                text = item.get("text", "").splitlines()
                if not text:
                    raise FigureError(report.path, f"no text for {name} {item.get('name')}")
                open_rows.append([literal(level), name, item.get("status"), literal(item.get("name")),
                                  literal(text[0].split(". ")[0])])
    lines = table(f"Sign-off verdicts ({run}, ``signoff run``)",
                  ["level", "verdict", "checks passed", "checks failed", "checks open"], rows)
    if open_rows:
        lines += table(f"Sign-off items not passed ({run}, ``signoff run``)", ["level", "check", "status", "item", "result"], open_rows)
    return lines


def insertion_part(build, reports, run):
    report = reports["nzc"]
    rows = []
    for corner in CORNERS:
        sta = StaTable(build, "nzc", "func", corner)
        row = [corner]
        for clock in TOP_CLOCKS:
            mean, low, high, _ = arrival_row(report, sta, clock, corner)
            row += [ps(mean), span(low, high)]
        rows.append(row)
    lines = table(f"Clock arrival at the top's own registers ({run}, sign-off, ``func``)",
                  ["corner", "``clk`` mean", "``clk`` range", "``axi_clk`` mean", "``axi_clk`` range"], rows)

    rows = []
    for corner in CORNERS:
        row = [corner]
        for clock in TOP_CLOCKS:
            skew = report.item("clocks", f"port_skew/func/{corner}/{clock}", PORT_SKEW)
            value, limit, pin, _, _, over, count = skew.groups()
            row.append(f"{float(value) * 1000:.1f} ps at {pin_name(pin)}, limit {float(limit) * 1000:.0f} ps, "
                       f"{over} of {int(count):,} over")
        rows.append(row)
    lines += table(f"Port skew, farthest port register from the mean ({run}, sign-off, ``func``)",
                   ["corner", "``clk``", "``axi_clk``"], rows)

    rows = []
    for file_corner, corner in FLAT_CORNERS:
        path = build / "reports" / "flat_final" / f"func_{file_corner}.log"
        text = read_text(path)
        row = [corner]
        for clock in TOP_CLOCKS:
            found = match(path, rf"^flat_timing: func {file_corner} clock {clock} (\d+) registers, "
                          r"mean ([-+\d.]+) ps, earliest ([-+\d.]+) ps, latest ([-+\d.]+) ps$", text, f"clock line of {clock}")
            count, mean, low, high = found.groups()
            row += [f"{int(count):,}", ps(float(mean)), span(float(low), float(high))]
        rows.append(row)
    lines += table(f"Clock arrival at every register of the channel, tiles included ({run}, ``make flat-timing``, ``func``)",
                   ["corner", "``clk`` registers", "``clk`` mean", "``clk`` range",
                    "``axi_clk`` registers", "``axi_clk`` mean", "``axi_clk`` range"], rows)
    return lines


def tile_clock_part(build, reports, run):
    report = reports["nzc_tile"]
    rows = []
    for corner in CORNERS:
        sta = StaTable(build, "nzc_tile", "func", corner)
        for clock in TILE_CLOCKS:
            mean, low, high, count = arrival_row(report, sta, clock, corner)
            skew = report.item("clocks", f"port_skew/func/{corner}/{clock}", PORT_SKEW)
            value, limit = skew.group(1), skew.group(2)
            rows.append([corner, ps(mean), span(low, high), f"{count:,}",
                         f"{float(value) * 1000:.1f} ps, limit {float(limit) * 1000:.0f} ps"])
    lines = table(f"Clock arrival behind the tile's clock pin ({run}, sign-off of ``nzc_tile``, ``func``)",
                  ["corner", "mean", "range", "registers", "port skew"], rows)

    rows = []
    for level in LEVELS:
        slew = reports[level].item("clocks", "slew/func/TT", CLOCK_SLEW)
        value, limit, pin, over, count = slew.groups()
        rows.append([literal(level), f"{float(value):.1f} ps at {pin_name(pin)}", f"{float(limit):.0f} ps",
                     f"{over} of {int(count):,}"])
    lines += table(f"Clock-pin slew of the registers at TT ({run}, sign-off)",
                   ["level", "worst", "limit", "pins over"], rows)

    sta = StaTable(build, "nzc", "func", "TT")
    rows = [[literal(tile), ps(sta.clock_pin_slew(f"{tile}/clk"))] for tile in sta.instances("nzc_tile")]
    lines += table(f"Clock slew at each tile's ``clk`` pin at TT ({run}, sign-off of ``nzc``)",
                   ["instance", "slew"], rows)
    return lines


def timing_part(build, reports, run):
    rows = []
    for level in LEVELS:
        for mode in MODES:
            for check in ("setup", "hold"):
                rows.append([literal(level), literal(mode), check] +
                            [slack(reports[level].figure(f"{check}_slack_{mode}_{corner}_ns")) for corner in CORNERS])
    lines = table(f"Worst slack ({run}, sign-off, each level on its own)",
                  ["level", "mode", "check", "SS", "TT", "FF"], rows)

    rows = []
    for mode in MODES:
        for file_corner, corner in FLAT_CORNERS:
            path = build / "reports" / "flat_final" / f"{mode}_{file_corner}.log"
            text = read_text(path)
            wns = match(path, rf"^flat_timing: {mode} {file_corner} setup WNS ([-+\d.]+) ps TNS [-+\d.]+ ps, "
                        r"hold WNS ([-+\d.]+) ps TNS [-+\d.]+ ps$", text, "WNS line")
            skew = match(path, rf"^flat_timing: {mode} {file_corner} port skew clk \d+ port registers, "
                         r"worst ([-+\d.]+) ps from the mean at (\S+), limit ([\d.]+) ps, (\w+)$", text, "clk port skew line")
            verdict = match(path, r"^flat_timing: (MET|VIOLATED)$", text, "verdict line").group(1)
            rows.append([literal(mode), corner, f"{float(wns.group(1)):+.1f} ps", f"{float(wns.group(2)):+.1f} ps",
                         f"{float(skew.group(1)):+.1f} ps at {pin_name(skew.group(2))}, limit {float(skew.group(3)):.0f} ps",
                         verdict])
    lines += table(f"Flat timing of the channel with all eight tiles ({run}, ``make flat-timing``)",
                   ["mode", "corner", "setup WNS", "hold WNS", "``clk`` port skew from the mean", "result"], rows)
    return lines


def scan_part(build, run):
    rows = []
    for level, folder in (("nzc", "top"), ("nzc_tile", "tile")):
        log = build / "scan" / folder / "run.log"
        text = read_text(log)
        verdict = match(log, rf"^SCAN PASS {folder} (\d+) chains (\d+) flops$", text, "SCAN PASS line")
        chains = {int(index): int(length)
                  for index, length in re.findall(r"^chain (\d+): length (\d+) ", text, re.M)}
        if sorted(chains) != list(range(int(verdict.group(1)))):
            raise FigureError(log, f"chain lines {sorted(chains)} do not match {verdict.group(1)} chains")
        if level == "nzc_tile":
            rows.append([f"{literal('nzc_tile')} alone", f"0 to {len(chains) - 1}",
                         ", ".join(str(chains[index]) for index in sorted(chains))])
            tile_total = verdict.groups()
            continue
        sources = build / "scan" / folder / folder / "chains.txt"
        groups = {}
        for line in read_text(sources).splitlines():
            fields = line.split()
            if len(fields) < 4:
                raise FigureError(sources, f"unparsed line {line!r}")
            index, length, source = int(fields[0]), int(fields[1]), fields[3]
            if chains.get(index) != length:
                raise FigureError(sources, f"chain {index} is {length} long here and {chains.get(index)} in {log}")
            owner = source.split("/")[0] if source != "-" else "top"
            groups.setdefault(owner, []).append(index)
        if sorted(sum(groups.values(), [])) != sorted(chains):
            raise FigureError(sources, "does not list every chain of the run")
        for owner, indices in sorted(groups.items(), key=lambda group: min(group[1])):
            rows.append([literal(owner) if owner != "top" else "top", f"{min(indices)} to {max(indices)}",
                         ", ".join(str(chains[index]) for index in sorted(indices))])
        top_total = verdict.groups()
    lines = table(f"Scan chain lengths in flops ({run}, ``make scan-sim-top`` and ``make scan-sim-tile``)",
                  ["source", "chains", "lengths, in chain order"], rows)
    lines += [f"The top's shift passed on {top_total[0]} chains and {int(top_total[1]):,} flops, the tile's "
              f"alone on {tile_total[0]} chains and {int(tile_total[1]):,} flops.", ""]
    return lines


def power_part(reports, run):
    rows = []
    for level in LEVELS:
        report = reports[level]
        drops = []
        for net in ("VDD", "VSS"):
            percent, limit, millivolts, _, _, _ = report.item("ir", f"drop/{net}", IR_DROP).groups()
            drops.append(f"{float(percent):.3g}% ({millivolts} mV)")
        macro_power = report.figure("macro_power_mw")
        macros = f"{macro_power:.4g} mW" if macro_power else "none, no macros"
        rows.append([literal(level), drops[0], drops[1], f"{float(limit):g}%",
                     f"{report.figure('power_mw'):.4g} mW", f"{report.figure('workload_ns'):,.0f} ns",
                     f"{report.figure('clock_power_mw'):.3g} mW", macros])
    return table(f"Static IR drop at TT and power on the workload ({run}, sign-off)",
                 ["level", "IR drop, VDD", "IR drop, VSS", "limit", "power", "workload",
                  "of it clock", "of it macros"], rows)


def leakage_part(build, run):
    rows = []
    for level in LEVELS:
        path = build / "reports" / f"vt_{level}.rst"
        lines = read_text(path).splitlines()
        rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
        if len(rules) < 3:
            raise FigureError(path, "no table")
        starts = [m.start() for m in re.finditer(r"=+", lines[rules[0]])] + [None]
        header = [lines[rules[0] + 1][a:b].strip() for a, b in zip(starts, starts[1:])]
        if header != ["level", "cells counted", "RVT %", "LVT %", "SLVT %", "TT leakage uW", "of it macros uW"]:
            raise FigureError(path, f"unexpected columns {header}")
        body = [line for line in lines[rules[1] + 1:rules[2]] if line.strip()]
        if not body:
            raise FigureError(path, "no rows")
        for line in body:
            cells = [line[a:b].strip() for a, b in zip(starts, starts[1:])]
            if any(cell == "" for cell in cells):
                raise FigureError(path, f"blank cell in {line!r}")
            rows.append([cells[0].replace(level, literal(level), 1), cells[1]] +
                        [f"{cell}%" for cell in cells[2:5]] +
                        [f"{cell} uW" if cell != "-" else "none" for cell in cells[5:7]])
    return table(f"Threshold-voltage shares and TT leakage ({run}, ``make vt-report-tile`` and ``make vt-report-top``)",
                 ["database", "cells counted", "RVT", "LVT", "SLVT", "TT leakage", "of it macros"], rows)


def supply_part(build, run):
    path = build / "handoff" / "nzc" / "nzc.lef"
    text = read_text(path)
    rows = []
    for net in ("VDD", "VSS"):
        body = match(path, rf"^\s*PIN {net}\n(.*?)^\s*END {net}$", text, f"pin {net}", re.S).group(1)
        layers = set(re.findall(r"LAYER (\S+) ;", body))
        boxes = [tuple(map(float, box)) for box in
                 re.findall(r"RECT\s+([-+\d.]+) ([-+\d.]+) ([-+\d.]+) ([-+\d.]+)", body)]
        if not boxes or not layers:
            raise FigureError(path, f"no shapes on pin {net}")
        widths = sorted({round(x2 - x1, 3) for x1, _, x2, _ in boxes})
        lefts = sorted(x1 for x1, _, _, _ in boxes)
        pitches = sorted({round(b - a, 3) for a, b in zip(lefts, lefts[1:])})
        extents = {}
        for _, y1, _, y2 in boxes:
            extents[(y1, y2)] = extents.get((y1, y2), 0) + 1
        rows.append([net, ", ".join(sorted(layers)), str(len(boxes)), ", ".join(f"{w:g} um" for w in widths),
                     ", ".join(f"{p:g} um" for p in pitches),
                     ", ".join(f"{count} from y = {y1:.3f} to {y2:.3f}" for (y1, y2), count in sorted(extents.items()))])
    return table(f"Supply pins of the LEF abstract ({run}, ``make handoff``)",
                 ["net", "layer", "straps", "width", "pitch", "straps and extent (um)"], rows)


def views_part(build, run):
    path = build / "handoff" / "manifest.tsv"
    lines = [line for line in read_text(path).splitlines() if line and not line.startswith("#")]
    header = lines[0].split("\t")
    if header[:5] != ["level", "view", "corner", "file", "sha256"]:
        raise FigureError(path, f"unexpected columns {header}")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise FigureError(path, f"unparsed line {line!r}")
        level, view, corner, name, digest = fields[:5]
        delivered = build / "handoff" / level / name
        if not delivered.is_file():
            raise FigureError(delivered, "listed in the manifest but missing")
        hasher = hashlib.sha256()
        with delivered.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
        if hasher.hexdigest() != digest:
            raise FigureError(delivered, f"SHA-256 differs from {path}")
        rows.append([literal(level), view, corner if corner != "-" else "none", literal(name), literal(digest[:16])])
    if not rows:
        raise FigureError(path, "lists no file")
    return table(f"Files of the hand-off ({run}, ``build/handoff/manifest.tsv``)",
                 ["level", "view", "corner or mode", "file", "SHA-256, first 16 digits"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path)
    parser.add_argument("label")
    parser.add_argument("--out", type=Path,
                        default=Path(__file__).resolve().parent.parent / "doc" / "integration_figures.rst")
    args = parser.parse_args()
    if not args.label.strip():
        sys.exit("integration_figures: the run label is empty")
    run = args.label.split(" (")[0]

    try:
        reports = {level: Report(args.build, level) for level in LEVELS}
        parts = [("run", run_part(args.build, args.label, run)),
                 ("signoff", signoff_part(reports, run)),
                 ("insertion", insertion_part(args.build, reports, run)),
                 ("tileclock", tile_clock_part(args.build, reports, run)),
                 ("timing", timing_part(args.build, reports, run)),
                 ("scan", scan_part(args.build, run)),
                 ("supply", supply_part(args.build, run)),
                 ("power", power_part(reports, run)),
                 ("leakage", leakage_part(args.build, run)),
                 ("views", views_part(args.build, run))]
    except FigureError as error:
        sys.exit(f"integration_figures: {error}")

    # the notes include each part by its markers
    text = [f".. generated by scripts/integration_figures.py from {args.label}; do not edit", ""]
    for name, lines in parts:
        text += [f".. begin {name}", ""] + lines + [f".. end {name}", ""]
    args.out.write_text("\n".join(text).rstrip() + "\n")


if __name__ == "__main__":
    main()
