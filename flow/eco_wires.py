#!/usr/bin/env python3
"""Wires of nets that a metal-only ECO did not edit.

Usage: eco_wires.py BASE.def ECO.def ECO_REPORT OUT

Reads the NETS section of the base's filled DEF and of the ECO's, and the
ECO stage's report (the nets that it changed and the nets that it routed
again after a route). Writes OUT with every net whose routing differs, and
fails if any net that the report does not name differs, or if a net was
added or removed that the report does not name as new.
"""
import re
import sys


def nets_of(path):
    """Net name -> (connections, routing) from a DEF's NETS section."""
    nets = {}
    inside = False
    entry = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if re.match(r"NETS \d+ ;", text):
                    inside = True
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- ") and entry:
                raise SystemExit(f"FAIL eco-wires: {path}: net entry without ';' before: {text[:60]}")
            entry.append(text)
            if text.endswith(";"):
                body = " ".join(entry)
                entry = []
                name = body[2:].split()[0]
                head, plus, rest = body.partition(" + ")
                nets[name] = (head, plus + rest)
    if not inside:
        raise SystemExit(f"FAIL eco-wires: {path}: no NETS section")
    if entry:
        raise SystemExit(f"FAIL eco-wires: {path}: NETS section ends inside an entry")
    if not nets:
        raise SystemExit(f"FAIL eco-wires: {path}: NETS section holds no net")
    return nets


def report_lists(path):
    """Nets the ECO stage names as changed, new or routed again."""
    lists = {"changed": set(), "new": set(), "rerouted": set()}
    heads = {
        "nets changed, wires destroyed and routed again:": "changed",
        "new nets:": "new",
        "nets routed again after a route:": "rerouted",
    }
    current = None
    seen = set()
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                current = None
                continue
            key = next((heads[h] for h in heads if line.startswith(h)), None)
            if key:
                current = key
                seen.add(key)
                continue
            if line.startswith("  ") and current:
                lists[current].add(line.split()[0])
            elif not line.startswith("  "):
                current = None
    missing = set(heads.values()) - seen
    if missing:
        raise SystemExit(f"FAIL eco-wires: {path}: no list of {', '.join(sorted(missing))} nets")
    return lists


def unescape(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    base_def, eco_def, eco_report, out = sys.argv[1:]
    base = nets_of(base_def)
    eco = nets_of(eco_def)
    lists = report_lists(eco_report)
    named = {unescape(n) for n in lists["changed"] | lists["rerouted"]}
    new = {unescape(n) for n in lists["new"]}

    rows = []
    faults = []
    for name in sorted(set(base) | set(eco)):
        plain = unescape(name)
        if name not in eco:
            rows.append(f"{plain} removed")
            faults.append(f"{plain} removed")
            continue
        if name not in base:
            rows.append(f"{plain} added")
            if plain not in new:
                faults.append(f"{plain} added but not named new")
            continue
        if base[name][1] != eco[name][1] or base[name][0] != eco[name][0]:
            what = "connections and wires" if base[name][0] != eco[name][0] else "wires"
            if plain in named:
                rows.append(f"{plain} {what} differ (edited)")
            else:
                rows.append(f"{plain} {what} differ (NOT EDITED)")
                faults.append(f"{plain} {what} differ")
    with open(out, "w") as handle:
        handle.write(f"nets in the base: {len(base)}, in the ECO: {len(eco)}\n")
        handle.write(f"nets the ECO stage names as edited or routed again: {len(named)}\n")
        handle.write(f"nets whose connections or wires differ: {len(rows)}\n")
        for row in rows:
            handle.write(f"  {row}\n")
        handle.write(f"differences on nets the stage did not edit: {len(faults)}\n")
        for fault in faults:
            handle.write(f"  {fault}\n")
    if faults:
        print(f"FAIL eco-wires: {len(faults)} nets differ that the ECO did not edit, first {faults[0]}; see {out}")
        return 1
    print(f"PASS eco-wires: {len(rows)} nets differ from the base, each edited by the ECO ({out})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
