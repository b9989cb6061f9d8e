"""Threshold-flavour shares and typical leakage of a level: python3 scripts/vt_report.py LEVEL ODB [ODB_AFTER]"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SLVT_MAX_PCT = 35.0
RVT_MIN_PCT = 30.0

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")

# fill, decap and tap cells carry no logic
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "CORE_FEEDTHRU",
                  "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT",
                  "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT", "COVER", "COVER_BUMP"}
PHYSICAL_NAMES = re.compile(r"^(DECAP|FILLER|TAPCELL)")
SPARE_NAMES = re.compile(r"^spare_")


def typical_libraries(flavours):
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    for flavour in flavours:
        for group in LIBERTY_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise SystemExit(f"vt_report: expected one {group} {FLAVOURS[flavour]} TT Liberty in {folder}, found {len(found)}")
            files.append(str(found[0]))
    return files


def count_cells(block):
    counts = {flavour: 0 for flavour in FLAVOURS}
    spares = {flavour: 0 for flavour in FLAVOURS}
    macros, physical, unknown, masters = {}, 0, set(), set()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            macros[name] = macros.get(name, 0) + 1
            continue
        if master.getType() in PHYSICAL_TYPES or PHYSICAL_NAMES.match(name):
            physical += 1
            continue
        match = FLAVOUR_SUFFIX.search(name)
        if match is None:
            unknown.add(name)
            continue
        masters.add(name)
        if SPARE_NAMES.match(inst.getName()):
            spares[match.group(1)] += 1
        else:
            counts[match.group(1)] += 1
    return counts, spares, macros, physical, sorted(unknown), masters


def tcl_string(design, command):
    return design.evalTclString(f"sta::redirect_string_begin; {command}; sta::redirect_string_end")


def measure(args):
    from openroad import Design, Tech

    import odb

    if not Path(args.measure).is_file():
        raise SystemExit(f"vt_report: {args.measure} does not exist")

    # flavours in use, from a database of its own
    scratch = odb.dbDatabase.create()
    odb.read_db(scratch, args.measure)
    if scratch.getChip() is None or scratch.getChip().getBlock() is None:
        raise SystemExit(f"vt_report: {args.measure} holds no block")
    counts, spares, macros, physical, unknown, masters = count_cells(scratch.getChip().getBlock())
    if unknown:
        raise SystemExit(f"vt_report: cells of no known flavour: {' '.join(unknown)}")
    odb.dbDatabase.destroy(scratch)

    tech = Tech()
    libraries = typical_libraries([flavour for flavour, count in counts.items() if count])
    for path in libraries + args.lib:
        tech.readLiberty(path)
    design = Design(tech)
    design.readDb(args.measure)

    missing = design.evalTclString(
        "set missing {}; foreach name {%s} { if {![llength [get_lib_cells -quiet */$name]]} { lappend missing $name } }; set missing"
        % " ".join(sorted(masters)))
    if missing.strip():
        raise SystemExit(f"vt_report: no typical Liberty cell for {missing}")

    total = json.loads(tcl_string(design, "report_power -format json -digits 6"))["Total"]["leakage"]
    macro_leakage = {}
    for name in macros:
        has_view = design.evalTclString(f"llength [get_lib_cells -quiet */{name}]") != "0"
        if not has_view:
            macro_leakage[name] = None
            continue
        rows = json.loads(tcl_string(design, f"report_power -instances [get_cells -filter {{ref_name == {name}}} *] -format json -digits 6"))
        macro_leakage[name] = sum(row["leakage"] for row in rows)

    result = {"database": args.measure, "counts": counts, "spares": spares, "macros": macros, "physical": physical,
              "leakage_uw": total * 1e6,
              "macro_leakage_uw": {name: None if value is None else value * 1e6 for name, value in macro_leakage.items()},
              "libraries": libraries + args.lib}
    Path(args.json).write_text(json.dumps(result))


def run_measure(database, libraries, log_folder):
    openroad = os.environ.get("OPENROAD_EXE", "openroad")
    with tempfile.NamedTemporaryFile(suffix=".json", delete=False) as handle:
        output = handle.name
    command = [openroad, "-python", "-exit", "-threads", "1", str(Path(__file__).resolve()), "--measure", database, "--json", output]
    for path in libraries:
        command += ["--lib", path]
    log = Path(log_folder) / (Path(database).stem + ".vt_report.log") if log_folder else None
    done = subprocess.run(command, capture_output=True, text=True)
    if log:
        log.parent.mkdir(parents=True, exist_ok=True)
        log.write_text(done.stdout + done.stderr)
    text = Path(output).read_text() if Path(output).is_file() else ""
    Path(output).unlink(missing_ok=True)
    if done.returncode != 0 or not text:
        lines = [line for line in (done.stdout + done.stderr).splitlines() if "STA-1212" not in line]
        sys.stderr.write("\n".join(lines[-15:]) + "\n")
        raise SystemExit(f"vt_report: {database} could not be read (openroad exit {done.returncode})")
    return json.loads(text)


def share(result, flavour):
    total = sum(result["counts"].values())
    return 100.0 * result["counts"][flavour] / total if total else 0.0


def table(rows):
    header = ["level", "cells counted", "RVT %", "LVT %", "SLVT %", "TT leakage uW", "of it macros uW"]
    body = []
    for label, result in rows:
        macro = sum(value for value in result["macro_leakage_uw"].values() if value is not None)
        body.append([label, f"{sum(result['counts'].values()):,}", f"{share(result, 'R'):.1f}",
                     f"{share(result, 'L'):.1f}", f"{share(result, 'SL'):.1f}",
                     f"{result['leakage_uw']:.2f}", f"{macro:.2f}" if result["macros"] else "-"])
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return lines


def notes(rows):
    lines = []
    label, result = rows[-1]
    for name, count in sorted(result["macros"].items()):
        value = result["macro_leakage_uw"].get(name)
        if value is None:
            lines.append(f"{count} instances of {name} are macros without a typical view here, so they are "
                         "neither counted nor in the leakage.")
        else:
            lines.append(f"{count} instances of {name} are macros and are not counted. Their {value:.2f} uW "
                         "come from a typical-only view and are an estimate.")
    spares = result["spares"]
    if sum(spares.values()):
        lines.append(f"{sum(spares.values()):,} spare cells are not counted ({spares['R']:,} RVT, {spares['L']:,} LVT, "
                     f"{spares['SL']:,} SLVT in {label}), and their leakage is in the total.")
    lines.append(f"Fill, decap and tap cells are not counted ({result['physical']:,} in {label}). "
                 "Leakage is OpenSTA's report_power at TT (0.70 V, 25 C) with default signal probabilities.")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", nargs="?")
    parser.add_argument("databases", nargs="*")
    parser.add_argument("--lib", action="append", default=[], help="typical Liberty of a macro")
    parser.add_argument("--out", help="also write the table to this file")
    parser.add_argument("--logs", help="folder for the openroad logs")
    parser.add_argument("--stages", default="before recovery,after recovery",
                        help="what the two databases are, comma-separated, for the row labels")
    parser.add_argument("--measure", help=argparse.SUPPRESS)
    parser.add_argument("--json", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.measure:
        measure(args)
        return 0

    if not args.level or len(args.databases) not in (1, 2):
        parser.error("give a level and one database, or two for before and after recovery")

    results = [run_measure(database, args.lib, args.logs) for database in args.databases]
    if len(results) == 1:
        rows = [(args.level, results[0])]
    else:
        stages = args.stages.split(",")
        if len(stages) != 2:
            parser.error("--stages takes two labels")
        rows = [(f"{args.level} {stages[0]}", results[0]), (f"{args.level} {stages[1]}", results[1])]

    lines = table(rows) + [""] + notes(rows)
    misses = []
    for label, result in rows:
        if share(result, "SL") > SLVT_MAX_PCT:
            misses.append(f"{label}: SLVT {share(result, 'SL'):.1f}% is over {SLVT_MAX_PCT:.0f}%")
        if share(result, "R") < RVT_MIN_PCT:
            misses.append(f"{label}: RVT {share(result, 'R'):.1f}% is under {RVT_MIN_PCT:.0f}%")
    lines += [""] + (misses or [f"Shares within SLVT {SLVT_MAX_PCT:.0f}% and RVT {RVT_MIN_PCT:.0f}%."])

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
