#!/usr/bin/env python3
"""The constraints view of one mode against the constraints of that mode.

usage: views_sdc.py MODE VIEW REFERENCE SOURCE

VIEW is the mode's SDC view from the views stage. REFERENCE is the mode's
constraints read alone on the same database and written out again by the
same timer (views_sdc.tcl), so that both files are in one syntax. SOURCE is
the mode's constraints file as the project keeps it.

Both written files are cut into commands, every object list is expanded and
sorted, and a command on several targets becomes one entry a target. The
entries are compared by group: clocks, port delays, case analysis,
exceptions and the rest. Any entry in one file and not the other fails.
Two further tests do not rest on the timer's writer: every clock that
SOURCE creates must have the same period in VIEW, and every group of
commands that SOURCE (with the files it sources) holds must be present in
REFERENCE and VIEW.
"""

import collections
import os
import re
import sys

GROUPS = {
    "clocks": {"create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
               "set_propagated_clock", "set_clock_groups", "set_clock_transition"},
    "port delays": {"set_input_delay", "set_output_delay"},
    "case analysis": {"set_case_analysis"},
    "exceptions": {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
                   "group_path", "set_disable_timing"},
}
ORDER = ["clocks", "port delays", "case analysis", "exceptions", "other"]
# Commands whose last word is the list of objects they act on
PER_TARGET = {"create_clock", "set_input_delay", "set_output_delay", "set_case_analysis",
              "set_load", "set_driving_cell", "set_propagated_clock", "set_clock_uncertainty",
              "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout"}
# Lines that carry no constraint
SKIP = {"current_design", "set_units", "current_instance"}


class SdcError(Exception):
    pass


def group_of(command):
    for name, commands in GROUPS.items():
        if command in commands:
            return name
    return "other"


def commands_of(text, path):
    """Tcl commands of a file, continuation lines joined, comments dropped."""
    commands = []
    current = ""
    for number, line in enumerate(text.splitlines(), 1):
        if current == "" and line.strip().startswith("#"):
            continue
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        current += line
        if current.strip():
            commands.append((number, current.strip()))
        current = ""
    if current.strip():
        raise SdcError(f"{path}: the file ends inside a continued line")
    return commands


def words_of(command, where):
    """Split a command into Tcl words, keeping braces and brackets whole."""
    words = []
    index = 0
    length = len(command)
    while index < length:
        while index < length and command[index] in " \t":
            index += 1
        if index >= length:
            break
        start = index
        depth = 0
        while index < length:
            char = command[index]
            if char == "\\":
                index += 2
                continue
            if char in "{[":
                depth += 1
            elif char in "}]":
                depth -= 1
                if depth < 0:
                    raise SdcError(f"{where}: unbalanced '{char}'")
            elif char in " \t" and depth == 0:
                break
            index += 1
        if depth != 0:
            raise SdcError(f"{where}: unbalanced braces or brackets")
        words.append(command[start:index])
    return words


def number(word):
    try:
        return f"{float(word):.6g}"
    except ValueError:
        return None


def objects_of(word, where):
    """The sorted objects of an object word, or None for any other word."""
    text = word
    if text.startswith("[") and text.endswith("]"):
        inner = words_of(text[1:-1], where)
        if not inner:
            raise SdcError(f"{where}: empty command substitution {word}")
        if inner[0] == "list":
            found = []
            for part in inner[1:]:
                objects = objects_of(part, where)
                if objects is None:
                    raise SdcError(f"{where}: unparsed list member {part}")
                found.extend(objects)
            return tuple(sorted(found))
        match = re.fullmatch(r"get_(ports|pins|clocks|cells|nets|lib_cells|lib_pins)", inner[0])
        if not match:
            raise SdcError(f"{where}: unparsed command substitution {word}")
        kind = match.group(1)
        names = []
        for part in inner[1:]:
            if part.startswith("-"):
                kind += part
                continue
            if part.startswith("{") and part.endswith("}"):
                part = part[1:-1]
            names.extend(part.split())
        if not names:
            raise SdcError(f"{where}: {inner[0]} with no name")
        return tuple(sorted(f"{kind}:{name}" for name in names))
    return None


def entries_of(path):
    """Entries of a written SDC file: (group, command, words, target)."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SdcError(f"cannot read {path}: {error}")
    entries = collections.Counter()
    units = {}
    for number_, command in commands_of(text, path):
        where = f"{path}:{number_}"
        words = words_of(command, where)
        name = words[0]
        if name == "set_units":
            for flag, value in zip(words[1::2], words[2::2]):
                units[flag] = value
            continue
        if name in SKIP:
            continue
        if not re.fullmatch(r"[a-z_]+", name):
            raise SdcError(f"{where}: unparsed line: {command}")
        normal = []
        for word in words[1:]:
            objects = objects_of(word, where)
            if objects is not None:
                normal.append(objects)
            elif number(word) is not None:
                normal.append(number(word))
            else:
                normal.append(word.strip("{}") if word.startswith("{") else word)
        if name in PER_TARGET and normal and isinstance(normal[-1], tuple):
            rest = tuple(shown(word) for word in normal[:-1])
            for target in normal[-1]:
                entries[(group_of(name), name, rest, target)] += 1
        else:
            entries[(group_of(name), name, tuple(shown(word) for word in normal), "")] += 1
    return entries, units


def source_commands(path, seen=None):
    """Command names of a constraints file and of the project files it sources."""
    seen = seen or set()
    if path in seen:
        raise SdcError(f"{path} sources itself")
    seen.add(path)
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SdcError(f"cannot read {path}: {error}")
    names = collections.Counter()
    clocks = {}
    for number_, command in commands_of(text, path):
        words = command.split()
        if words[0] == "source" and len(words) == 2:
            if words[1].startswith("constraints/"):
                inner_names, inner_clocks = source_commands(words[1], seen)
                names.update(inner_names)
                clocks.update(inner_clocks)
            continue
        names[words[0]] += 1
        if words[0] == "create_clock":
            match = re.search(r"-name\s+(\S+)\s+-period\s+(\S+)", command)
            if not match or number(match.group(2)) is None:
                raise SdcError(f"{path}:{number_}: unparsed clock: {command}")
            clocks[match.group(1)] = float(match.group(2))
    return names, clocks


def time_scale(units, path):
    """Factor from the file's time unit to ps."""
    unit = units.get("-time", "ps")
    match = re.fullmatch(r"([0-9.]*)(ps|ns)", unit)
    if not match:
        raise SdcError(f"{path}: unparsed time unit {unit}")
    factor = float(match.group(1) or 1)
    return factor * (1.0 if match.group(2) == "ps" else 1000.0)


def view_periods(entries, units, path):
    scale = time_scale(units, path)
    periods = {}
    for (group, name, rest, _), _count in entries.items():
        if name != "create_clock":
            continue
        words = list(rest)
        if "-name" not in words or "-period" not in words:
            raise SdcError(f"{path}: clock without name or period: {rest}")
        clock = words[words.index("-name") + 1]
        periods[clock] = float(words[words.index("-period") + 1]) * scale
    return periods


def describe(entry):
    group, name, rest, target = entry
    return f"{name} {' '.join(rest)} {target}".strip()


def shown(word):
    """An entry's word as text: an object list as {kind:name ...}."""
    if isinstance(word, tuple):
        return "{" + " ".join(word) + "}"
    return word


def main():
    if len(sys.argv) != 5:
        print("FAIL views_sdc usage: views_sdc.py MODE VIEW REFERENCE SOURCE")
        return 2
    mode, view, reference, source = sys.argv[1:]
    try:
        if not os.path.isfile(view):
            raise SdcError(f"no constraints view of mode {mode}: {view}")
        view_entries, view_units = entries_of(view)
        reference_entries, reference_units = entries_of(reference)
        source_names, source_clocks = source_commands(source)
    except SdcError as error:
        print(f"FAIL views_sdc {mode}: {error}")
        return 1

    problems = []
    if time_scale(view_units, view) != time_scale(reference_units, reference):
        problems.append(f"time units differ: view {view_units.get('-time')}, "
                        f"reference {reference_units.get('-time')}")
    counts = {}
    for group in ORDER:
        mine = collections.Counter({k: v for k, v in view_entries.items() if k[0] == group})
        theirs = collections.Counter({k: v for k, v in reference_entries.items() if k[0] == group})
        counts[group] = sum(theirs.values())
        missing = theirs - mine
        extra = mine - theirs
        for label, found in (("missing from the view", missing), ("not in the mode's constraints", extra)):
            if found:
                shown = sorted(describe(entry) for entry in found)
                problems.append(f"{group}: {sum(found.values())} {label}, e.g. " + "; ".join(shown[:3]))

    # Groups that the mode's own files hold must reach the written files
    for group in ORDER[:-1]:
        held = sum(count for name, count in source_names.items() if name in GROUPS[group])
        if held and not counts[group]:
            problems.append(f"{group}: {held} commands in {source} but none in the reference")
        if held and not any(k[0] == group for k in view_entries):
            problems.append(f"{group}: {held} commands in {source} but none in the view")

    # Clocks and periods straight from the mode's file
    periods = view_periods(view_entries, view_units, view)
    for clock, period in sorted(source_clocks.items()):
        if clock not in periods:
            problems.append(f"clock {clock} of {source} is not created in the view")
        elif abs(periods[clock] - period) > 1e-3:
            problems.append(f"clock {clock}: period {periods[clock]:g} ps in the view, {period:g} ps in {source}")
    for clock in sorted(set(periods) - set(source_clocks)):
        problems.append(f"clock {clock} of the view is not created in {source}")

    summary = ", ".join(f"{group} {counts[group]}" for group in ORDER)
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"FAIL views_sdc {mode}: {len(problems)} differences ({view} against {source}; reference {summary})")
        return 1
    clocks = ", ".join(f"{clock} {period:g} ps" for clock, period in sorted(periods.items()))
    print(f"PASS views_sdc {mode}: {summary} entries agree; clocks {clocks}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
