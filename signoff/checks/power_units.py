#!/usr/bin/env python3
"""Standard-cell power of each window by unit, from power_units.tcl's reports.

usage: power_units.py POWER_DIR NETLIST

A cell counts to the unit whose instance name it starts with (u_front,
u_back, u_grid, u_seam, u_regs, u_raw); cells that the layout added carry
no unit in their names and are grouped by the name's stem (clock tree
buffers, hold buffers and the rest). The SRAM macros, found in NETLIST,
are left out, as in the power check's standard-cell figures. Power in mW.
"""

import collections
import re
import sys
from pathlib import Path

WINDOWS = ("full", "quarter", "idle")
ROW = re.compile(r"^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$")
MACRO = re.compile(r"^\s*fakeram_\w+\s+\\?(\S+)")


def group_of(name):
    match = re.match(r"(u_[a-z]+)[.\[]", name)
    if match:
        return match.group(1)
    stem = re.match(r"[A-Za-z_]*[A-Za-z]", name)
    return "added: " + (stem.group(0).rstrip("_") if stem else name)


def macros_of(netlist):
    names = set()
    with open(netlist) as handle:
        for line in handle:
            match = MACRO.match(line)
            if match:
                names.add(match.group(1))
    if not names:
        raise ValueError(f"no SRAM macro in {netlist}")
    return names


def read_window(folder, window, macros):
    groups = collections.Counter()
    rows = found = 0
    for line in (folder / f"{window}.cells.txt").read_text().splitlines():
        match = ROW.match(line)
        if not match:
            continue
        rows += 1
        name = match.group(5).replace("\\", "")
        if name in macros:
            found += 1
            continue
        groups[group_of(name)] += 1e3 * float(match.group(4))
    if not rows:
        raise ValueError(f"no cell rows in the {window} report")
    if found != len(macros):
        raise ValueError(f"{found} of the {len(macros)} macros in the {window} report")
    return groups, rows


def main():
    if len(sys.argv) != 3:
        print("usage: power_units.py POWER_DIR NETLIST")
        return 2
    folder = Path(sys.argv[1])
    try:
        macros = macros_of(sys.argv[2])
        data = {window: read_window(folder, window, macros) for window in WINDOWS}
    except (OSError, ValueError) as error:
        print(f"power by unit not reported: {error}")
        return 1
    names = sorted(set().union(*(groups for groups, _ in data.values())),
                   key=lambda name: -data["full"][0][name])
    print(f"{'group':32s} {'full':>8s} {'quarter':>8s} {'idle':>8s} {'q/full':>7s}")
    for name in names:
        values = [data[window][0][name] for window in WINDOWS]
        if max(values) < 0.01:
            continue
        ratio = f"{100 * values[1] / values[0]:6.1f}%" if values[0] > 0 else "      -"
        print(f"{name:32s} {values[0]:8.3f} {values[1]:8.3f} {values[2]:8.3f} {ratio}")
    totals = [sum(data[window][0].values()) for window in WINDOWS]
    print(f"{'standard cells':32s} {totals[0]:8.3f} {totals[1]:8.3f} {totals[2]:8.3f}")
    print(f"cell rows: " + ", ".join(f"{window} {data[window][1]}" for window in WINDOWS)
          + f"; {len(macros)} macros left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
