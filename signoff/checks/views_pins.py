# Pins of the abstract LEF against the routed DEF and the GDS: names, layers,
# shapes and die edges. Usage: views_pins.py LEF DEF GDS

import re
import sys

import klayout.db as kdb

TOLERANCE_UM = 0.001
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
SUPPLIES = ("VDD", "VSS")


class ViewError(Exception):
    pass


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ViewError(f"no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise ViewError(f"LEF pin {name}: RECT before LAYER")
                shapes.append((layer, tuple(float(w) for w in words[1:5])))
        if not shapes:
            raise ViewError(f"LEF pin {name} has no shape")
        pins[name] = shapes
    if not pins:
        raise ViewError(f"no pins in {path}")
    return (float(size.group(1)), float(size.group(2))), pins


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise ViewError(f"no units, die area or pins in {path}")
    scale = float(units.group(1))
    die_box = tuple(int(v) / scale for v in die.groups())
    pins = {}
    nets = {}
    for entry in section.group(2).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            if entry.strip():
                raise ViewError(f"unparsed DEF pin entry: {entry.strip()[:60]}")
            continue
        net = re.search(r"\+ NET (\S+)", entry)
        nets[name.group(1)] = net.group(1) if net else name.group(1)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not layers:
            raise ViewError(f"DEF pin {name.group(1)} has no shape")
        x = y = 0
        if place:
            if place.group(3) != "N":
                raise ViewError(f"DEF pin {name.group(1)}: orientation {place.group(3)} is not handled")
            x, y = int(place.group(1)), int(place.group(2))
        shapes = [(layer, ((x + int(a)) / scale, (y + int(b)) / scale, (x + int(c)) / scale, (y + int(d)) / scale))
                  for layer, a, b, c, d in layers]
        pins.setdefault(name.group(1), []).extend(shapes)
    if len(pins) != int(section.group(1)):
        raise ViewError(f"DEF declares {section.group(1)} pins and lists {len(pins)}")
    return die_box, pins, nets


def read_gds(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = {}
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        names = [layer for layer, number in LAYERS.items() if number == info.layer]
        if not names:
            continue
        for shape in top.shapes(index).each():
            if info.datatype == PIN_DATATYPE and shape.is_box():
                box = shape.box.to_dtype(layout.dbu)
                name = shape.property(1)
                boxes.setdefault(name, []).append((names[0], (box.left, box.bottom, box.right, box.top)))
            elif info.datatype == LABEL_DATATYPE and shape.is_text():
                point = shape.text.trans.disp.to_dtype(layout.dbu)
                labels.setdefault(shape.text.string, []).append((names[0], point.x, point.y))
    return boxes, labels


def side(rect, width, height):
    left, bottom, right, top = rect
    edges = []
    if abs(left) < TOLERANCE_UM:
        edges.append("west")
    if abs(right - width) < TOLERANCE_UM:
        edges.append("east")
    if abs(bottom) < TOLERANCE_UM:
        edges.append("south")
    if abs(top - height) < TOLERANCE_UM:
        edges.append("north")
    return "+".join(edges) or "inside"


def same(first, second):
    return all(abs(a - b) < TOLERANCE_UM for a, b in zip(first, second))


def main(lef_path, def_path, gds_path):
    (width, height), lef = read_lef(lef_path)
    die, placed, nets = read_def(def_path)
    net_boxes, labels = read_gds(gds_path)
    # GDS pin shapes carry their net's name, labels the pin's
    boxes = {name: net_boxes[nets[name]] for name in placed
             if name not in SUPPLIES and nets[name] in net_boxes}
    faults = []

    if not same((width, height), (die[2] - die[0], die[3] - die[1])):
        faults.append(f"LEF size {width} x {height} is not the DEF die {die}")

    signals = sorted(name for name in placed if name not in SUPPLIES)
    if sorted(name for name in lef if name not in SUPPLIES) != signals:
        missing = set(signals) ^ set(name for name in lef if name not in SUPPLIES)
        faults.append(f"LEF and DEF signal pins differ: {sorted(missing)[:5]}")
    if sorted(boxes) != signals:
        missing = set(signals) ^ set(boxes)
        faults.append(f"GDS and DEF signal pins differ: {sorted(missing)[:5]}")

    sides = {}
    for name in signals:
        if name not in lef or name not in boxes:
            continue
        want = sorted(placed[name])
        if sorted(lef[name]) != want and not all(
                a[0] == b[0] and same(a[1], b[1]) for a, b in zip(sorted(lef[name]), want)):
            faults.append(f"{name}: LEF shape {lef[name]} against DEF {placed[name]}")
        if len(boxes[name]) != len(want) or not all(
                a[0] == b[0] and same(a[1], b[1]) for a, b in zip(sorted(boxes[name]), want)):
            faults.append(f"{name}: GDS pin {boxes[name]} against DEF {placed[name]}")
        layer, rect = want[0]
        if not any(text_layer == layer and rect[0] - TOLERANCE_UM <= x <= rect[2] + TOLERANCE_UM
                   and rect[1] - TOLERANCE_UM <= y <= rect[3] + TOLERANCE_UM
                   for text_layer, x, y in labels.get(name, [])):
            faults.append(f"{name}: no GDS label on {layer} inside the pin")
        edge = side(lef[name][0][1], width, height)
        if edge != side(rect, width, height) or edge == "inside":
            faults.append(f"{name}: LEF side {edge}, DEF side {side(rect, width, height)}")
        sides[edge] = sides.get(edge, 0) + 1

    for net in SUPPLIES:
        lef_shapes = sorted(lef.get(net, []))
        def_shapes = sorted(placed.get(net, []))
        if not lef_shapes or len(lef_shapes) != len(def_shapes) or not all(
                a[0] == b[0] and same(a[1], b[1]) for a, b in zip(lef_shapes, def_shapes)):
            faults.append(f"{net}: {len(lef_shapes)} LEF shapes against {len(def_shapes)} in the DEF")

    summary = ", ".join(f"{count} {edge}" for edge, count in sorted(sides.items()))
    if faults:
        for fault in faults[:20]:
            print(f"views_pins fault: {fault}")
        print(f"FAIL views_pins {len(faults)} faults over {len(signals)} signal pins")
        return 1
    supplies = ", ".join(f"{net} {len(lef[net])} shapes" for net in SUPPLIES)
    print(f"PASS views_pins {len(signals)} signal pins agree in LEF, DEF and GDS ({summary}); {supplies}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("FAIL views_pins usage: views_pins.py LEF DEF GDS")
        sys.exit(1)
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, ViewError, ValueError) as error:
        print(f"FAIL views_pins {error}")
        sys.exit(1)
