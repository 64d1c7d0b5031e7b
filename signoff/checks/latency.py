#!/usr/bin/env python3
"""Pixel and pass-through latency from the figures of the last bench run."""

import json
import os
import sys

PIXEL_MAX_CYCLES = 20
RAW_CYCLES = 3


def newest_bench_report(paths):
    """The most recent sign-off report in which the bench ran."""
    found = []
    for path in paths:
        with open(path) as handle:
            report = json.load(handle)
        if "bench" in report.get("checks", {}):
            found.append((os.path.getmtime(path), path, report))
    if not found:
        raise OSError("no sign-off report with a bench run")
    return max(found)[1:]


def main():
    try:
        path, report = newest_bench_report(sys.argv[1:])
        bench = report["checks"]["bench"]["status"]
        figures = report["figures"]
        pixel = [figures[f"bench_{kind}pixel_latency_cycles"] for kind in ("", "min_", "max_")]
        raw = [figures[f"bench_{kind}raw_latency_cycles"] for kind in ("", "min_", "max_")]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL latency cannot read the bench figures: {error!r}")
        return 1

    # The bench prints the largest latency it saw, and min and max span the runs
    failures = []
    if bench != "pass":
        failures.append(f"bench {bench}")
    if pixel[2] > PIXEL_MAX_CYCLES:
        failures.append(f"pixel latency above {PIXEL_MAX_CYCLES}")
    if pixel[1] != pixel[2]:
        failures.append("pixel latency not fixed across the runs")
    if raw[1] != RAW_CYCLES or raw[2] != RAW_CYCLES:
        failures.append(f"raw latency not exactly {RAW_CYCLES}")

    figure = (f"pixel {pixel[0]:g} cycles (min {pixel[1]:g}, max {pixel[2]:g}, limit {PIXEL_MAX_CYCLES}); "
              f"raw {raw[0]:g} cycles (min {raw[1]:g}, max {raw[2]:g}, exactly {RAW_CYCLES}); "
              f"bench {bench} in {path}")
    if failures:
        print(f"FAIL latency {figure}: {', '.join(failures)}")
        return 1
    print(f"PASS latency {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
