#!/usr/bin/env python3
"""Idle and one-in-four power against full load, standard cells at TT."""

import json
import re
import sys
from pathlib import Path

LIMITS = {"quarter": 40.0, "idle": 15.0}
MIN_ANNOTATED_PCT = 95.0


def window_power(folder, window):
    """Standard-cell power in mW and the share of pins with simulated activity."""
    power = json.loads((folder / f"{window}.power.json").read_text())
    cells = sum(power[group]["total"] for group in ("Sequential", "Combinational", "Clock", "Pad"))
    if cells <= 0:
        raise ValueError(f"no standard-cell power in the {window} window")

    # Lines of the annotation report: origin, pin count. Every origin other
    # than the dump, clock pins included, counts against the share.
    counts = {}
    for line in (folder / f"{window}.annotation.txt").read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"^\s*(\w+)\s+(\d+)\s*$", line)
        if not match:
            raise ValueError(f"line of the {window} annotation report not understood: {line!r}")
        counts[match.group(1)] = int(match.group(2))
    if "vcd" not in counts or "unannotated" not in counts:
        raise ValueError(f"annotation report of the {window} window not understood: {counts}")
    annotated = 100.0 * counts["vcd"] / sum(counts.values())
    return 1e3 * cells, annotated


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) == 2 else None
    try:
        if folder is None:
            raise ValueError("usage: power_ratios.py POWER_DIR")
        windows = {window: window_power(folder, window) for window in ("full", "quarter", "idle")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL power_ratios cannot read the power of a window: {error}")
        return 1

    full = windows["full"][0]
    failures = []
    parts = [f"full {full:.2f} mW"]
    for window, limit in LIMITS.items():
        ratio = 100.0 * windows[window][0] / full
        parts.append(f"{window} {windows[window][0]:.2f} mW ({ratio:.1f}% of full, limit {limit:g}%)")
        if ratio > limit:
            failures.append(window)
    for window, (_, annotated) in windows.items():
        if annotated < MIN_ANNOTATED_PCT:
            failures.append(f"{window} activity on {annotated:.1f}% of pins")
    parts.append("pins with activity " + ", ".join(f"{annotated:.1f}%" for _, annotated in windows.values()))

    figure = "; ".join(parts)
    if failures:
        print(f"FAIL power_ratios {figure}: {', '.join(failures)}")
        return 1
    print(f"PASS power_ratios {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
