#!/usr/bin/env python3
"""Plant faults in copies of the top's SS and FF Liberty views, for scripts/view_port_check.tcl.

The hold constraint of in_valid (rise) is lowered by 5 ps at every point of its table, which makes the view 5 ps
optimistic there, and the setup group of s_axi_wvalid is taken out, which leaves that
check without a figure in the view. Both must fail the comparison with flat timing.

Usage: view_ports_optimistic.py VIEWS_DIR OUT_DIR
"""

import pathlib
import re
import sys


def timing_group(text, pin, timing_type):
    """Start and end of the timing group of one type on a pin."""
    start = text.index(f'pin("{pin}")')
    end = text.index("pin(", start + 1)
    group = text.rindex("timing()", start, text.index(f"timing_type : {timing_type};", start, end))
    depth = 0
    for index in range(text.index("{", group), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return group, index + 1
    raise SystemExit(f"view_ports_optimistic: unbalanced group on {pin}")


def lower(values):
    """Every number of a values() list, 5 ps lower."""
    return re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda match: f"{float(match.group(0)) - 5.0:.5f}", values)


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    views, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    for corner in ("slow", "fast"):
        text = (views / f"nzc_{corner}.lib").read_text()

        begin, end = timing_group(text, "in_valid", "hold_rising")
        body, count = re.subn(r'(rise_constraint\([^)]*\)\s*\{[^}]*?values\()([^;]*)(\);)',
                              lambda match: match.group(1) + lower(match.group(2)) + match.group(3), text[begin:end])
        if count != 1:
            raise SystemExit(f"view_ports_optimistic: no rise hold constraint on in_valid at {corner}")
        text = text[:begin] + body + text[end:]

        begin, end = timing_group(text, "s_axi_wvalid", "setup_rising")
        text = text[:begin] + text[end:]

        (out / f"nzc_{corner}.lib").write_text(text)
        print(f"view_ports_optimistic: {out / f'nzc_{corner}.lib'} planted")


if __name__ == "__main__":
    main()
