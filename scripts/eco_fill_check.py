#!/usr/bin/env python3
"""Fill taken out by an ECO round: python3 scripts/eco_fill_check.py START_ODB ECO_ODB [--out FILE]

Every instance of the start database that the ECO's database lacks must be a fill or
decap cell whose box overlaps a cell that the round added; every other start instance
must keep its master, place and orientation. Prints the cells added and the fill removed,
and fails on any other difference or on a database that cannot be read. Fill and decap
are told by their masters' names (FILLER*, DECAP*), as the flow places them."""
import argparse
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

FILL_PREFIXES = ("FILLER", "DECAP")


def dump(args):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, args.dump)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"eco_fill_check: {args.dump} holds no block")
    cells = {}
    for inst in chip.getBlock().getInsts():
        box = inst.getBBox()
        cells[inst.getName()] = [inst.getMaster().getName(), inst.getOrient(),
                                 box.xMin(), box.yMin(), box.xMax(), box.yMax()]
    Path(args.json).write_text(json.dumps(cells))


def read(database):
    if not Path(database).is_file():
        raise SystemExit(f"eco_fill_check: {database} does not exist")
    openroad = os.environ.get("OPENROAD_EXE", "openroad")
    with tempfile.NamedTemporaryFile(suffix=".json", delete=False) as handle:
        output = handle.name
    done = subprocess.run([openroad, "-python", "-exit", "-threads", "1", str(Path(__file__).resolve()),
                           "--dump", database, "--json", output], capture_output=True, text=True)
    text = Path(output).read_text() if Path(output).is_file() else ""
    Path(output).unlink(missing_ok=True)
    if done.returncode != 0 or not text:
        sys.stderr.write((done.stdout + done.stderr)[-2000:])
        raise SystemExit(f"eco_fill_check: {database} could not be read (openroad exit {done.returncode})")
    return json.loads(text)


def overlaps(a, b):
    return a[2] < b[4] and b[2] < a[4] and a[3] < b[5] and b[3] < a[5]


def compare(start, final):
    lines, failures = [], []
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    new_cells = [name for name in added if not final[name][0].startswith(FILL_PREFIXES)]
    new_fill = [name for name in added if final[name][0].startswith(FILL_PREFIXES)]
    removed_fill = []
    for name in removed:
        cell = start[name]
        if not cell[0].startswith(FILL_PREFIXES):
            failures.append(f"{name} ({cell[0]}) was removed and is no fill")
        elif not any(overlaps(cell, final[new]) for new in new_cells):
            failures.append(f"fill {name} was removed where no new cell stands")
        else:
            removed_fill.append(name)
    changed = [name for name in set(start) & set(final) if start[name] != final[name]]
    for name in sorted(changed):
        failures.append(f"{name} changed from {start[name]} to {final[name]}")
    lines.append(f"eco fill: {len(new_cells)} cells added, {len(new_fill)} fill cells added, "
                 f"{len(removed_fill)} fill cells removed under new cells, {len(changed)} start cells changed")
    lines += [f"eco fill: FAIL {failure}" for failure in failures]
    lines.append("eco fill: " + ("FAIL" if failures else "PASS"))
    return lines, failures, removed_fill


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("databases", nargs="*")
    parser.add_argument("--out", help="also write the lines and the removed fill to this file")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    parser.add_argument("--json", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.dump:
        dump(args)
        return 0
    if len(args.databases) != 2:
        parser.error("give START_ODB and ECO_ODB")
    lines, failures, removed_fill = compare(read(args.databases[0]), read(args.databases[1]))
    print("\n".join(lines))
    if args.out:
        Path(args.out).write_text("\n".join(lines + ["removed fill:"] + removed_fill) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
