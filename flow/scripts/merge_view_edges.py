#!/usr/bin/env python3
"""Merge the timing views of one block, written by write_timing_model from the same
database and corner, into the view that the parent reads.

write_timing_model gives each input pin scalar setup and hold constraints, computed at
the input transition that its session sets. A slower edge at the pin delays the data
inside the block, so it raises the setup constraint and lowers the hold constraint. The
merged view takes every setup constraint from the view written at the slow edge and
every hold constraint from the view written at the fast edge, so that both are
pessimistic for any edge up to the slow one. It gives each data input the slow edge as
its max_transition, so that the parent's repair and its slew check hold the drivers of
the block's pins to the edge at which the view was made.

The parent derates the block's delay arcs as those of any cell, but not its check arcs,
so the constraints must carry the derates of the block's own paths, which
write_timing_model leaves out. With --checks, a table of constraints measured plain and
with the derates (pin, check, transition, plain_ps, derated_ps), every constraint of a
check that the table lists must be in it, its plain value must match the view's within
0.05 ps, and the derated one replaces it.

write_timing_model gives each output a single arc from the latest path, which the parent
would also take for the earliest. With --early, a table of the earliest and latest
arrival at each output (pin, transition, early_ps, late_ps), a second arc is added to
each clocked output, with the delay tables shortened by the difference. The parent's
timer keeps the larger of two parallel arcs for setup and the smaller for hold. The
second arc carries an sdf_cond, without which OpenSTA merges it into the first.

With --tables, a table of constraints measured over the constrained pin's transition and
the related clock pin's transition (pin, check, transition, pin_edge_ps, clock_edge_ps,
constraint_ps), every constraint that it lists becomes a table over both transitions
(variable_1 constrained_pin_transition, variable_2 related_pin_transition), in place of
the scalar, and a template for it is added to the library. Every table must have the same
points, each one filled, and the scalar that it replaces (the derated one, with --checks)
must be one of its values within 0.05 ps, so that a table of another view or corner
stops the merge. A constraint that the table does not list stays scalar.

With --capacitance, a table of the smallest and largest capacitance of each listed
input's net (pin, min_ff, max_ff), each listed pin gets rise_capacitance_range and
fall_capacitance_range after its capacitance, which must be the largest within 0.001 fF
(write_timing_model writes the largest, which the parent then takes for early paths too).

The views must be equal line for line apart from their numbers, and the merge fails
otherwise.

A view written at one edge only is given as both views, with MAX_TRANSITION "-", which
leaves the input pins as they are.

Usage: merge_view_edges.py SLOW_EDGE_LIB FAST_EDGE_LIB MAX_TRANSITION OUT_LIB
       [--early TSV] [--checks TSV] [--tables TSV] [--capacitance TSV] [--clock PIN ...]
       [--supply PIN ...]
"""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
VALUES = re.compile(r'values\(\s*"([^"]*)"\s*\)')
EARLY_CONDITION = "early"
CHECK_TOLERANCE = 0.05
TABLE_TEMPLATE = "constraint_by_transitions"


def skeleton(line):
    return NUMBER.sub("#", line)


def read_early(path):
    table = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "transition", "early_ps", "late_ps"]:
        raise SystemExit(f"merge_view_edges: {path} has no table header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            pin, transition, early, late = fields
            early, late = float(early), float(late)
        except ValueError:
            raise SystemExit(f"merge_view_edges: {path} line {number} unparsed: {line}")
        if transition not in ("rise", "fall") or early > late:
            raise SystemExit(f"merge_view_edges: {path} line {number} is not an early and a late arrival: {line}")
        table[(pin, transition)] = early - late
    if not table:
        raise SystemExit(f"merge_view_edges: {path} lists no output")
    return table


def read_checks(path):
    table = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "check", "transition", "plain_ps", "derated_ps"]:
        raise SystemExit(f"merge_view_edges: {path} has no table header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            pin, check, transition, plain, derated = fields
            table[(pin, check, transition)] = (float(plain), float(derated))
        except ValueError:
            raise SystemExit(f"merge_view_edges: {path} line {number} unparsed: {line}")
        if check not in ("setup", "hold") or transition not in ("rise", "fall"):
            raise SystemExit(f"merge_view_edges: {path} line {number} unparsed: {line}")
    if not table:
        raise SystemExit(f"merge_view_edges: {path} lists no constraint")
    return table


def read_tables(path):
    """Constraint tables by (pin, check, transition): (pin edges, clock edges, rows)."""
    points = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = ["pin", "check", "transition", "pin_edge_ps", "clock_edge_ps", "constraint_ps"]
    if not lines or lines[0].split("\t") != header:
        raise SystemExit(f"merge_view_edges: {path} has no table header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            pin, check, transition, pin_edge, clock_edge, value = fields
            pin_edge, clock_edge, value = float(pin_edge), float(clock_edge), float(value)
        except ValueError:
            raise SystemExit(f"merge_view_edges: {path} line {number} unparsed: {line}")
        if check not in ("setup", "hold") or transition not in ("rise", "fall") or pin_edge < 0 or clock_edge < 0:
            raise SystemExit(f"merge_view_edges: {path} line {number} unparsed: {line}")
        key = (pin, check, transition)
        if (pin_edge, clock_edge) in points.setdefault(key, {}):
            raise SystemExit(f"merge_view_edges: {path} line {number} repeats a point: {line}")
        points[key][(pin_edge, clock_edge)] = value
    if not points:
        raise SystemExit(f"merge_view_edges: {path} lists no constraint")
    axes = None
    tables = {}
    for key, values in points.items():
        pin_edges = sorted({pin_edge for pin_edge, _ in values})
        clock_edges = sorted({clock_edge for _, clock_edge in values})
        if axes is None:
            axes = (pin_edges, clock_edges)
        if (pin_edges, clock_edges) != axes or len(values) != len(pin_edges) * len(clock_edges):
            raise SystemExit(f"merge_view_edges: {path}: the table of {' '.join(key)} does not have "
                             f"the points of the others")
        tables[key] = [[values[(pin_edge, clock_edge)] for clock_edge in clock_edges] for pin_edge in pin_edges]
    if len(axes[0]) < 2 or len(axes[1]) < 2:
        raise SystemExit(f"merge_view_edges: {path}: a table needs two points or more on each axis")
    return axes, tables


def index_text(values):
    return ", ".join(f"{value:.5f}" for value in values)


def tabulate(lines, axes, tables):
    """The lines with each listed constraint made a table, and the template added."""
    out = []
    pin = None
    timing_type = None
    template_end = None
    depth = 0
    template_depth = None
    used = set()
    pending = None
    for line in lines:
        text = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
        if match:
            pin = match.group(1)
        if text.startswith("timing()") or text.startswith("timing ()"):
            timing_type = None
        match = re.match(r"timing_type\s*:\s*(\w+)\s*;", text)
        if match:
            timing_type = match.group(1)
        check = None
        if timing_type is not None:
            check = "setup" if timing_type.startswith("setup") else "hold" if timing_type.startswith("hold") else None
        match = re.match(r"(rise|fall)_constraint\s*\(\s*scalar\s*\)\s*\{", text)
        if match and check and (pin, check, match.group(1)) in tables:
            pending = (pin, check, match.group(1))
            line = line.replace(match.group(0), f"{match.group(1)}_constraint({TABLE_TEMPLATE}) {{")
        elif pending and VALUES.search(text):
            numbers = VALUES.search(text).group(1).split(",")
            rows = tables[pending]
            if len(numbers) != 1 or not any(abs(float(numbers[0]) - value) <= CHECK_TOLERANCE
                                            for row in rows for value in row):
                raise SystemExit(f"merge_view_edges: {' '.join(pending)} is {text} in the view, "
                                 f"which is no point of its table")
            indent = line[:len(line) - len(line.lstrip())]
            out.append(f'{indent}index_1("{index_text(axes[0])}");\n')
            out.append(f'{indent}index_2("{index_text(axes[1])}");\n')
            line = (f'{indent}values(' + ", ".join('"' + ", ".join(f"{value:.5f}" for value in row) + '"'
                                                    for row in rows) + ");\n")
            used.add(pending)
            pending = None
        if re.match(r"lu_table_template\s*\(", text):
            template_depth = depth
        out.append(line)
        depth += line.count("{") - line.count("}")
        if template_depth is not None and depth <= template_depth:
            template_end = len(out)
            template_depth = None
    if pending:
        raise SystemExit(f"merge_view_edges: no value for {' '.join(pending)}")
    unused = sorted(set(tables) - used)
    if unused:
        raise SystemExit(f"merge_view_edges: {len(unused)} tables have no scalar constraint in the view, "
                         f"first {' '.join(unused[0])}")
    if template_end is None:
        raise SystemExit("merge_view_edges: the view has no lu_table_template to add the constraint template to")
    indent = out[template_end - 1][:len(out[template_end - 1]) - len(out[template_end - 1].lstrip())]
    template = [f"{indent}lu_table_template({TABLE_TEMPLATE}) {{\n",
                f"{indent}  variable_1 : constrained_pin_transition;\n",
                f"{indent}  variable_2 : related_pin_transition;\n",
                f'{indent}  index_1("{index_text(axes[0])}");\n',
                f'{indent}  index_2("{index_text(axes[1])}");\n',
                f"{indent}}}\n"]
    return out[:template_end] + template + out[template_end:], len(used)


def read_capacitance(path):
    ranges = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "min_ff", "max_ff"]:
        raise SystemExit(f"merge_view_edges: {path} has no table header")
    for number, line in enumerate(lines[1:], 2):
        try:
            pin, low, high = line.split("\t")
            low, high = float(low), float(high)
        except ValueError:
            raise SystemExit(f"merge_view_edges: {path} line {number} unparsed: {line}")
        if low < 0 or low > high or pin in ranges:
            raise SystemExit(f"merge_view_edges: {path} line {number} is no range: {line}")
        ranges[pin] = (low, high)
    if not ranges:
        raise SystemExit(f"merge_view_edges: {path} lists no pin")
    return ranges


def capacitance_ranges(lines, ranges):
    """The lines with a capacitance range after the capacitance of each listed pin."""
    out = []
    pin = None
    pin_depth = None
    depth = 0
    used = set()
    for line in lines:
        text = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
        if match:
            pin = match.group(1)
            pin_depth = depth
        out.append(line)
        match = re.match(r"capacitance\s*:\s*(" + NUMBER.pattern + r")\s*;", text)
        if match and pin is not None and depth == pin_depth + 1 and pin in ranges:
            low, high = ranges[pin]
            if abs(float(match.group(1)) - high) > 0.001:
                raise SystemExit(f"merge_view_edges: {pin} has {match.group(1)} fF in the view, "
                                 f"the largest of its range is {high:.5f}")
            indent = line[:len(line) - len(line.lstrip())]
            for edge in ("rise", "fall"):
                out.append(f"{indent}{edge}_capacitance_range ({low:.5f}, {high:.5f});\n")
            used.add(pin)
        depth += line.count("{") - line.count("}")
        if pin_depth is not None and depth <= pin_depth:
            pin = None
            pin_depth = None
    unused = sorted(set(ranges) - used)
    if unused:
        raise SystemExit(f"merge_view_edges: {len(unused)} pins of the capacitance table have no capacitance "
                         f"in the view, first {unused[0]}")
    return out, len(used)


def derated_line(line, key, checks):
    if key not in checks:
        raise SystemExit(f"merge_view_edges: no measured constraint for {' '.join(key)}")
    plain, derated = checks[key]
    match = VALUES.search(line)
    numbers = match.group(1).split(",") if match else []
    if len(numbers) != 1:
        raise SystemExit(f"merge_view_edges: {' '.join(key)} is not a scalar: {line.strip()}")
    if abs(float(numbers[0]) - plain) > CHECK_TOLERANCE:
        raise SystemExit(f"merge_view_edges: {' '.join(key)} is {float(numbers[0]):.3f} ps in the view, "
                         f"measured {plain:.3f} ps")
    return VALUES.sub(f'values("{derated:.5f}")', line)


def early_group(lines, pin, early):
    """The timing group in lines, with its delay tables moved by the early offsets."""
    out = []
    table = None
    for line in lines:
        text = line.strip()
        match = re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition)\b", text)
        if match:
            table = match.group(1)
        if table in ("cell_rise", "cell_fall") and VALUES.search(text):
            offset = early[(pin, "rise" if table == "cell_rise" else "fall")]
            numbers = [float(value) + offset for value in VALUES.search(text).group(1).split(",")]
            line = VALUES.sub('values("' + ",".join(f"{value:.5f}" for value in numbers) + '")', line)
        out.append(line)
        if re.match(r"timing_type\s*:", text):
            indent = line[:len(line) - len(line.lstrip())]
            out.append(f'{indent}sdf_cond : "{EARLY_CONDITION}";\n')
    return out


def merge(slow_lines, fast_lines, max_transition, clocks, supplies=(), early=None, checks=None):
    if len(slow_lines) != len(fast_lines):
        raise SystemExit(f"merge_view_edges: the views differ in length "
                         f"({len(slow_lines)} and {len(fast_lines)} lines)")
    out = []
    pin = None
    direction = None
    timing_type = None
    depth = 0
    pin_depth = None
    timing_depth = None
    group = None
    checked = {check for _, check, _ in checks} if checks else set()
    table = None
    counts = {"setup": 0, "hold": 0, "pins": 0, "early": 0, "derated": 0}
    early_pins = set()
    for number, (slow, fast) in enumerate(zip(slow_lines, fast_lines), 1):
        if skeleton(slow) != skeleton(fast):
            raise SystemExit(f"merge_view_edges: line {number} differs beyond its numbers:\n"
                             f"  {slow.rstrip()}\n  {fast.rstrip()}")
        text = slow.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
        if match:
            pin = match.group(1)
            pin_depth = depth
            direction = None
        if text.startswith("timing()") or text.startswith("timing ()"):
            timing_depth = depth
            timing_type = None
            group = []
        match = re.match(r"timing_type\s*:\s*(\w+)\s*;", text)
        if match:
            timing_type = match.group(1)
        match = re.match(r"(rise|fall)_constraint\b", text)
        if match:
            table = match.group(1)
        line = slow
        if timing_type is not None and text.startswith("values("):
            check = None
            if timing_type.startswith("hold"):
                line = fast
                check = "hold"
            elif timing_type.startswith("setup"):
                check = "setup"
            if check:
                counts[check] += 1
                if checks is not None and check in checked:
                    line = derated_line(line, (pin, check, table), checks)
                    counts["derated"] += 1
        out.append(line)
        if group is not None:
            group.append(line)
        match = re.match(r"direction\s*:\s*(\w+)\s*;", text)
        if match and pin is not None:
            direction = match.group(1)
            if (max_transition is not None and direction == "input"
                    and pin not in clocks and pin not in supplies):
                indent = slow[:len(slow) - len(slow.lstrip())]
                out.append(f"{indent}max_transition : {max_transition:.5f};\n")
                counts["pins"] += 1
        depth += slow.count("{") - slow.count("}")
        if timing_depth is not None and depth <= timing_depth:
            if (early is not None and direction == "output"
                    and timing_type in ("rising_edge", "falling_edge")):
                if (pin, "rise") not in early or (pin, "fall") not in early:
                    raise SystemExit(f"merge_view_edges: no early arrival for output {pin}")
                out.extend(early_group(group, pin, early))
                counts["early"] += 1
                early_pins.add(pin)
            timing_depth = None
            timing_type = None
            table = None
            group = None
        if pin_depth is not None and depth <= pin_depth:
            pin_depth = None
            pin = None
    if depth != 0:
        raise SystemExit("merge_view_edges: unbalanced braces")
    if early is not None:
        unused = sorted({pin for pin, _ in early} - early_pins)
        if unused:
            raise SystemExit(f"merge_view_edges: {len(unused)} outputs of the early table have no "
                             f"clocked arc in the view, first {unused[0]}")
    return out, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("slow_lib")
    parser.add_argument("fast_lib")
    parser.add_argument("max_transition", type=lambda text: None if text == "-" else float(text))
    parser.add_argument("out_lib")
    parser.add_argument("--early")
    parser.add_argument("--checks")
    parser.add_argument("--tables")
    parser.add_argument("--capacitance")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--supply", action="append", default=[])
    args = parser.parse_args()
    with open(args.slow_lib) as handle:
        slow = handle.readlines()
    with open(args.fast_lib) as handle:
        fast = handle.readlines()
    early = read_early(args.early) if args.early else None
    checks = read_checks(args.checks) if args.checks else None
    out, counts = merge(slow, fast, args.max_transition, set(args.clock), set(args.supply), early, checks)
    tabulated = None
    if args.tables:
        axes, tables = read_tables(args.tables)
        out, tabulated = tabulate(out, axes, tables)
    ranged = None
    if args.capacitance:
        out, ranged = capacitance_ranges(out, read_capacitance(args.capacitance))
    if (counts["setup"] == 0 or counts["hold"] == 0 or (args.max_transition is not None and counts["pins"] == 0)
            or (early and counts["early"] == 0)):
        raise SystemExit(f"merge_view_edges: nothing to merge ({counts})")
    edge = "as written" if args.max_transition is None else f"{args.max_transition:g}"
    header = (f"/* Generated by merge_view_edges.py from {args.slow_lib} (setup, input edge "
              f"{edge}) and {args.fast_lib} (hold)"
              + (f", early output arcs from {args.early}" if args.early else "")
              + (f", derated constraints from {args.checks}" if args.checks else "")
              + (f", constraint tables from {args.tables}" if args.tables else "")
              + (f", capacitance ranges from {args.capacitance}" if args.capacitance else "") + ". */\n")
    with open(args.out_lib, "w") as handle:
        handle.write(header)
        handle.writelines(out)
    print(f"merge_view_edges: {counts['setup']} setup and {counts['hold']} hold values, "
          f"max_transition {edge} on {counts['pins']} input pins, "
          f"{counts['early']} early output arcs, {counts['derated']} derated constraints"
          + (f", {tabulated} constraint tables" if tabulated is not None else "")
          + (f", capacitance ranges on {ranged} pins" if ranged is not None else ""))


if __name__ == "__main__":
    sys.exit(main())
