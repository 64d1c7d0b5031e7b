#!/usr/bin/env python3
"""Power window times of the workload run, from the last bench run's figures."""

import json
import os
import sys

WINDOWS = ("full", "quarter", "idle")


def main():
    found = []
    try:
        for path in sys.argv[1:]:
            with open(path) as handle:
                report = json.load(handle)
            if "bench" in report.get("checks", {}):
                found.append((os.path.getmtime(path), path, report))
        if not found:
            raise ValueError("no sign-off report with a bench run")
        _, path, report = max(found)
        figures = report["figures"]
        lines = []
        for window in WINDOWS:
            times = []
            for edge in ("from", "to"):
                spread = {figures[f"bench_{kind}{window}_{edge}_ns"] for kind in ("", "min_", "max_")}
                if len(spread) != 1:
                    raise ValueError(f"{window} window {edge} time differs between the bench runs")
                times.append(int(spread.pop()))
            if times[1] <= times[0]:
                raise ValueError(f"{window} window ends before it starts")
            lines.append(f"{window} {times[0]} {times[1]}")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"no power windows: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    print(f"windows of {path}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
