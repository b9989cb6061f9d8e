#!/usr/bin/env python3
"""Plant wrong clock tree paths in a copy of a hand-off, for scripts/check_handoff.tcl.

The top's Liberty of one corner gets the max_clock_tree_path of clk 100 ps below its
min_clock_tree_path, and the min_clock_tree_path of axi_clk 20 ps above its own. The
manifest row of that file takes the new sha256, so that only the clock check can fail.

Usage: handoff_clock_tree_paths.py HANDOFF CORNER
"""

import hashlib
import re
import sys


def timing_group(text, pin, side):
    """Start and end of the clock tree path group of one side on a pin."""
    start = text.index(f'pin("{pin}")')
    group = text.rindex("timing()", start, text.index(f"timing_type : {side}_clock_tree_path;", start))
    depth = 0
    for index in range(text.index("{", group), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return group, index + 1
    raise SystemExit(f"handoff_clock_tree_paths: unbalanced group on {pin}")


def plant(text, pin, side, value_of):
    begin, end = timing_group(text, pin, side)
    body = re.sub(r'values\("([-0-9.]+)"\)', lambda match: f'values("{value_of(float(match.group(1))):.5f}")',
                  text[begin:end])
    return text[:begin] + body + text[end:]


def path_value(text, pin, side, table):
    begin, end = timing_group(text, pin, side)
    return float(re.search(table + r'\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)', text[begin:end]).group(1))


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    handoff, corner = sys.argv[1:]
    name = f"nzc_{corner}.lib"
    path = f"{handoff}/nzc/{name}"
    with open(path) as handle:
        text = handle.read()

    clk_min = path_value(text, "clk", "min", "cell_rise")
    text = plant(text, "clk", "max", lambda value: clk_min - 100.0)
    text = plant(text, "axi_clk", "min", lambda value: value + 20.0)
    with open(path, "w") as handle:
        handle.write(text)

    digest = hashlib.sha256(text.encode()).hexdigest()
    manifest = f"{handoff}/manifest.tsv"
    with open(manifest) as handle:
        rows = handle.read().split("\n")
    changed = 0
    for index, row in enumerate(rows):
        fields = row.split("\t")
        if len(fields) == 9 and fields[0] == "nzc" and fields[1] == "lib" and fields[3] == name:
            fields[4] = digest
            rows[index] = "\t".join(fields)
            changed += 1
    if changed != 1:
        raise SystemExit(f"handoff_clock_tree_paths: {changed} manifest rows for {name}")
    with open(manifest, "w") as handle:
        handle.write("\n".join(rows))
    print(f"handoff_clock_tree_paths: {path} has clk max_clock_tree_path {clk_min - 100.0:.2f} ps "
          f"below its min {clk_min:.2f} ps, and axi_clk min_clock_tree_path 20 ps high")


if __name__ == "__main__":
    main()
