# Port timing of a Liberty view against the routed netlist at the same corner.
# Usage: views_compare.py CORNER REFERENCE MODEL
# Each file holds lines "port clock kind edge value_ps" from views_timing.tcl.

import sys

# write_timing_model fits each arc to the netlist's delays at the boundary
# loads and slews, so a few picoseconds of table interpolation remain
TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.03
ARC_KINDS = ("setup", "hold", "output_max", "output_min")
# The reset pins are bounded by a max delay and have no hold check, which the
# view does not express as arcs, so they are left out
EXCEPTION_PORTS = ("rst_n", "reg_rst_n")


def read(path):
    figures = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 5:
                raise ValueError(f"{path}:{number}: unparsed line '{line.strip()}'")
            port, clock, kind, edge, value = words
            figures[(port, clock, kind, edge)] = float(value)
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def main(corner, reference_path, model_path):
    reference = read(reference_path)
    model = read(model_path)
    arcs = {key: value for key, value in reference.items()
            if key[2] in ARC_KINDS and key[0] not in EXCEPTION_PORTS}
    faults = []
    worst = (0.0, None)
    for key, value in sorted(arcs.items()):
        if key not in model:
            faults.append(f"{' '.join(key)}: in the netlist, not in the view")
            continue
        difference = model[key] - value
        if abs(difference) > abs(worst[0]):
            worst = (difference, key)
        if abs(difference) > max(TOLERANCE_PS, TOLERANCE_SHARE * abs(value)):
            faults.append(f"{' '.join(key)}: view {model[key]:.1f} ps, netlist {value:.1f} ps")
    for key in sorted(model):
        if key[2] in ARC_KINDS and key[0] not in EXCEPTION_PORTS and key not in arcs:
            faults.append(f"{' '.join(key)}: in the view, not in the netlist")
    kinds = {kind: sum(1 for key in arcs if key[2] == kind) for kind in ARC_KINDS}
    counts = ", ".join(f"{count} {kind}" for kind, count in kinds.items())
    largest = f"{worst[0]:+.1f} ps at {' '.join(worst[1])}" if worst[1] else "none"
    if faults:
        for fault in faults[:20]:
            print(f"views_timing fault {corner}: {fault}")
        print(f"FAIL views_timing {corner}: {len(faults)} of {len(arcs)} arcs off ({counts}); largest difference {largest}")
        return 1
    print(f"PASS views_timing {corner}: {len(arcs)} arcs within {TOLERANCE_PS:.0f} ps or "
          f"{100 * TOLERANCE_SHARE:.0f}% ({counts}); largest difference {largest}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("FAIL views_timing usage: views_compare.py CORNER REFERENCE MODEL")
        sys.exit(1)
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, ValueError) as error:
        print(f"FAIL views_timing {error}")
        sys.exit(1)
