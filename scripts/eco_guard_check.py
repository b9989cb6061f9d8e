#!/usr/bin/env python3
"""Timing guard of the ECO round: compares the start database with the ECO's, each timed
one corner a session by flow/nzc/eco_guard.tcl (files before_slow.txt, before_fast.txt,
after_slow.txt, after_fast.txt in one folder, one line each: corner setup_ps hold_ps
slew_misses).

The round fails where a slack at SS (setup, hold) or at FF (hold) falls below both its
start value and zero, or where slew misses at either corner grow. A missing file or a line
that does not parse fails the guard too."""
import sys
from pathlib import Path


def read(folder, label, corner):
    path = Path(folder) / f"{label}_{corner}.txt"
    if not path.is_file():
        raise SystemExit(f"eco guard: {path} is missing")
    fields = path.read_text().split()
    if len(fields) != 4 or fields[0] != corner:
        raise SystemExit(f"eco guard: {path} does not read 'corner setup hold slews': {fields}")
    try:
        return float(fields[1]), float(fields[2]), int(fields[3])
    except ValueError:
        raise SystemExit(f"eco guard: {path} has a figure that does not parse: {fields}")


def main(folder):
    failures = []
    for corner, checked in (("slow", ("setup", "hold")), ("fast", ("hold",))):
        before = read(folder, "before", corner)
        after = read(folder, "after", corner)
        for index, name in ((0, "setup"), (1, "hold")):
            old, new = before[index], after[index]
            state = "kept"
            if name in checked and new < min(old, 0.0):
                state = "LOST"
                failures.append(f"{name} at {corner} went from {old:.2f} to {new:.2f} ps")
            if name in checked:
                print(f"eco guard: {name:5s} {corner}: {old:8.2f} -> {new:8.2f} ps {state}")
        if after[2] > before[2]:
            failures.append(f"slew misses at {corner} went from {before[2]} to {after[2]}")
        print(f"eco guard: slew misses {corner}: {before[2]} -> {after[2]}")
    for failure in failures:
        print(f"eco guard: FAIL {failure}")
    print("eco guard: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: eco_guard_check.py FOLDER")
    sys.exit(main(sys.argv[1]))
