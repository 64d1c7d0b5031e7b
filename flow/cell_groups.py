#!/usr/bin/env python3
"""Placed cells of a layout by group, read from its DEF and the synthesized netlist."""

import argparse
import re
import sys

GROUPS = (
    "synthesized cells",
    "tap cells",
    "hold buffers",
    "repair buffers and inverters",
    "clock tree buffers",
    "port buffers",
    "spare cells",
    "tie cells",
    "other added cells",
)
HOLD_CLASSES = ("scan input", "data input", "macro input", "other")


def read_statements(path, section):
    """The statements of one DEF section, each as its list of tokens."""
    statements = []
    inside = False
    tokens = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                break
            for word in words:
                if word == ";":
                    if tokens:
                        statements.append(tokens)
                    tokens = []
                else:
                    tokens.append(word)
    if not inside:
        raise ValueError(f"{path} has no {section} section")
    return statements


def read_components(path):
    cells = {}
    for tokens in read_statements(path, "COMPONENTS"):
        if tokens[0] != "-" or len(tokens) < 3:
            raise ValueError(f"unparsed component {' '.join(tokens[:6])}")
        cells[tokens[1].replace("\\", "")] = tokens[2]
    return cells


def read_nets(path):
    """Each net's pins as (instance, pin), routing left out."""
    nets = {}
    for tokens in read_statements(path, "NETS"):
        name = tokens[1]
        pins = []
        index = 2
        while index + 3 < len(tokens) and tokens[index] == "(":
            pins.append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
            index += 4
        nets[name] = pins
    return nets


def read_synthesized(path):
    """Instance names of the synthesized netlist."""
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                names.add(match.group(2).lstrip("\\"))
    return names


def group_of(name, master, synthesized, spare_prefix):
    if master.startswith("TAPCELL"):
        return "tap cells"
    if name.startswith(spare_prefix):
        return "spare cells"
    if name in synthesized:
        return "synthesized cells"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if name.startswith(("clkbuf", "clkload", "reg_clk_delay", "port_clock_delay")):
        return "clock tree buffers"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if master.startswith("TIE"):
        return "tie cells"
    if master.startswith(("BUF", "INV", "HB")) or re.match(r"(rebuffer|remap|split|wire|max_length|load_slew|max_cap|fanout)\d*", name):
        return "repair buffers and inverters"
    return "other added cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("synth_netlist")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    try:
        cells = read_components(args.def_file)
        nets = read_nets(args.def_file)
        synthesized = read_synthesized(args.synth_netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL cell_groups: {error}")
        return 1
    if not synthesized:
        print("FAIL cell_groups: no instance read from the synthesized netlist")
        return 1

    counts = dict.fromkeys(GROUPS, 0)
    groups = {}
    fill = 0
    for name, master in cells.items():
        if master.startswith(("FILLER", "DECAP")):
            fill += 1
            continue
        group = group_of(name, master, synthesized, args.spare_prefix)
        groups[name] = group
        counts[group] += 1

    # Hold buffers by what they end at, traced forward through other hold
    # buffers: a buffer that serves several classes counts under each
    loads = {}
    for pins in nets.values():
        drivers = [inst for inst, pin in pins if groups.get(inst) == "hold buffers" and pin == "Y"]
        for driver in drivers:
            loads[driver] = [(inst, pin) for inst, pin in pins if inst != driver]
    classes = dict.fromkeys(HOLD_CLASSES, 0)
    for buffer in (name for name, group in groups.items() if group == "hold buffers"):
        found = set()
        queue = [buffer]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if groups.get(inst) == "hold buffers":
                    queue.append(inst)
                elif inst == "PIN":
                    found.add("other")
                elif cells.get(inst, "").startswith("fakeram"):
                    found.add("macro input")
                elif pin == "SI":
                    found.add("scan input")
                elif pin == "D":
                    found.add("data input")
                else:
                    found.add("other")
        for kind in found or {"other"}:
            classes[kind] += 1

    label = f" {args.label}" if args.label else ""
    placed = sum(counts.values())
    print(f"cells{label}: {len(cells)} components, {fill} filler and decap cells")
    for group in GROUPS:
        print(f"  {group:32s} {counts[group]:7d}")
    print(f"  {'placed cells, taps included':32s} {placed:7d}")
    print(f"  {'placed cells, taps left out':32s} {placed - counts['tap cells']:7d}")
    print(f"hold buffers{label} by endpoint class (a buffer serving two classes counts in both)")
    for kind in HOLD_CLASSES:
        print(f"  {kind:32s} {classes[kind]:7d}")
    masters = {}
    for name, group in groups.items():
        if group == "other added cells":
            masters[cells[name]] = masters.get(cells[name], 0) + 1
    if masters:
        print("other added cells by master: " + ", ".join(f"{m} {n}" for m, n in sorted(masters.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
