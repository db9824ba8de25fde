#!/usr/bin/env python3
"""Hand-off GDS and LEF against the routed DEF"""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db

from check_floorplan import NOTCH_PORTS, SOUTH_PORTS, SUPPLY_LAYERS, WEST_PORTS, rotate
from layout_reader import Layout, read_lefs

# Positions agree to a quarter of the GDS grid
TOLERANCE = 0.0005


class Report:
    def __init__(self, name):
        self.name = name
        self.failures = 0

    def check(self, label, passed, detail):
        print(f"{self.name}: {'PASS' if passed else 'FAIL'} {label}: {detail}")
        self.failures += not passed


def def_pins(path):
    """Every pin of the DEF with its direction and its shapes in microns, as (layer, box) pairs."""
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for item in body.split(";"):
        words = item.split()
        if not words or words[0] != "-":
            continue
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        rects, place = [], None
        for index, word in enumerate(words):
            if word == "LAYER":
                values = [float(v) / scale for v in (words[index + 3], words[index + 4], words[index + 7],
                                                      words[index + 8])]
                rects.append((words[index + 1], values))
            elif word in ("PLACED", "FIXED", "FIRM"):
                place = (float(words[index + 2]) / scale, float(words[index + 3]) / scale, words[index + 5])
        if place is None:
            pins[words[1]] = (direction, [])
            continue
        shapes = [(layer, rotate(box, *place)) for layer, box in rects]
        pins[words[1]] = (direction, shapes)
    return pins


def layer_map(technology):
    """GDS layer and datatype of each LEF layer's pins and labels, from the technology's DEF layer map."""
    text = open(technology).read()
    found = {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'", text):
        found.setdefault(name, {})[purpose] = (int(layer), int(datatype))
    diearea = re.search(r"'DIEAREA : (\d+)/(\d+)'", text)
    return found, (int(diearea.group(1)), int(diearea.group(2))) if diearea else None


def rounded(box):
    return tuple(round(v / TOLERANCE) for v in box)


def compare_gds(args, layout, pins):
    report = Report("gds")
    gds = db.Layout()
    print(f"gds: reading {args.gds}")
    gds.read(args.gds)
    top = gds.top_cell()
    report.check("top cell", top.name == args.top, f"{top.name}, {len(gds.top_cells())} top cells")

    # Instances by master, vias aside
    placed = Counter()
    for instance in top.each_inst():
        if not instance.cell.name.startswith("VIA"):
            placed[instance.cell.name] += instance.size()
    expected = Counter(layout.components.values())
    differences = {name: (expected[name], placed[name]) for name in set(expected) | set(placed)
                   if expected[name] != placed[name]}
    detail = ", ".join(f"{name} {want} in DEF, {got} in GDS" for name, (want, got) in sorted(differences.items())[:5])
    report.check("cells", not differences,
                 detail or f"{sum(placed.values())} instances of {len(placed)} masters, as in the DEF")

    # Die box on its own layer and the extent of the top cell
    die = layout.die
    layers, diearea = layer_map(args.tech)
    boxes = []
    if diearea:
        index = gds.find_layer(*diearea)
        if index is not None:
            boxes = [shape.dbbox() for shape in top.shapes(index).each()]
    die_box = (die[0], die[1], die[2], die[3])
    report.check("die area", len(boxes) == 1 and rounded((boxes[0].left, boxes[0].bottom, boxes[0].right,
                                                           boxes[0].top)) == rounded(die_box),
                 f"{len(boxes)} die boxes, {boxes[0] if boxes else 'none'} against DEF {die_box}")
    extent = top.dbbox()
    inside = (extent.left >= die[0] - TOLERANCE and extent.bottom >= die[1] - TOLERANCE
              and extent.right <= die[2] + TOLERANCE and extent.top <= die[3] + TOLERANCE)
    report.check("extent", inside, f"top cell spans {extent}, die {die_box}")

    # Pin shapes and labels
    shapes_by_layer = {}
    labels_by_layer = {}
    for name, purposes in layers.items():
        if "PIN" in purposes:
            index = gds.find_layer(*purposes["PIN"])
            shapes_by_layer[name] = Counter() if index is None else Counter(
                rounded((b.left, b.bottom, b.right, b.top)) for b in
                (shape.dbbox() for shape in top.shapes(index).each() if shape.is_box() or shape.is_polygon()))
        if "LABEL" in purposes:
            index = gds.find_layer(*purposes["LABEL"])
            labels_by_layer[name] = [] if index is None else [
                (shape.text_string, shape.dtext.x, shape.dtext.y) for shape in top.shapes(index).each()
                if shape.is_text()]
    wrong = []
    count = 0
    for name, (_direction, shapes) in sorted(pins.items()):
        if not shapes:
            wrong.append(f"{name} has no shape in the DEF")
            continue
        for layer, box in shapes:
            count += 1
            if shapes_by_layer.get(layer, Counter())[rounded(box)] == 0:
                wrong.append(f"{name} {layer} {box} has no pin shape")
        labelled = any(text == name and any(box[0] - TOLERANCE <= x <= box[2] + TOLERANCE
                                            and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE
                                            for shape_layer, box in shapes if shape_layer == layer)
                       for layer, labels in labels_by_layer.items() for text, x, y in labels)
        if not labelled:
            wrong.append(f"{name} has no label on its shapes")
    report.check("pins", not wrong, "; ".join(wrong[:5]) + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else "")
                 if wrong else f"{len(pins)} pins, {count} shapes, each with its label")
    return report.failures


def read_abstract(path, top):
    """Size, pins and obstructions of the block in its LEF abstract."""
    macro = {"size": None, "pins": {}, "obstructions": []}
    inside = False
    pin = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == top
        elif not inside:
            continue
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": "", "use": "", "shapes": []}
        elif words[0] == "OBS":
            pin = "OBS"
        elif words[0] == "DIRECTION" and pin not in (None, "OBS"):
            macro["pins"][pin]["direction"] = words[1]
        elif words[0] == "USE" and pin not in (None, "OBS"):
            macro["pins"][pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            values = [float(v) for v in words[1:5]]
            box = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]),
                   max(values[1], values[3]))
            if pin == "OBS":
                macro["obstructions"].append((layer, box))
            else:
                macro["pins"][pin]["shapes"].append((layer, box))
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == top:
                inside = False
    return macro


def compare_lef(args, layout, pins):
    report = Report("lef")
    print(f"lef: reading {args.abstract}")
    macro = read_abstract(args.abstract, args.top)
    die = layout.die
    width, height = die[2] - die[0], die[3] - die[1]
    size = macro["size"]
    report.check("size", size is not None and abs(size[0] - width) < TOLERANCE and abs(size[1] - height) < TOLERANCE,
                 f"{size} against the DEF's die {width:.3f} x {height:.3f}")

    # Every DEF pin with the same shapes
    wrong = []
    for name, (direction, shapes) in sorted(pins.items()):
        if name not in macro["pins"]:
            wrong.append(f"{name} missing")
            continue
        expected = Counter((layer, rounded((box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1])))
                           for layer, box in shapes)
        found = Counter((layer, rounded(box)) for layer, box in macro["pins"][name]["shapes"])
        if expected != found:
            wrong.append(f"{name}: {sum(expected.values())} shapes in the DEF, {sum(found.values())} in the LEF, "
                         f"{sum((expected - found).values())} unmatched")
        if direction and macro["pins"][name]["direction"] != direction:
            wrong.append(f"{name} is {macro['pins'][name]['direction']} against {direction}")
    extra = sorted(set(macro["pins"]) - set(pins))
    wrong += [f"{name} only in the LEF" for name in extra]
    report.check("pins", not wrong, "; ".join(wrong[:5]) if wrong else f"{len(pins)} pins with the DEF's shapes")

    # Supply pins on M8 and M9, signal pins on their edges
    supplies = {name: {layer for layer, _ in pin["shapes"]} for name, pin in macro["pins"].items()
                if pin["use"] in ("POWER", "GROUND")}
    report.check("supply pins", sorted(supplies) == ["VDD", "VSS"] and all(
        layers and layers <= SUPPLY_LAYERS for layers in supplies.values()),
        ", ".join(f"{name} on {' '.join(sorted(layers))}" for name, layers in sorted(supplies.items())) or "none")
    notch_x, notch_y = width / 2, height / 2
    off_edge = []
    for name, pin in sorted(macro["pins"].items()):
        if name in supplies:
            continue
        for layer, box in pin["shapes"]:
            if name.startswith(WEST_PORTS):
                good = box[0] < TOLERANCE and box[3] < notch_y
            elif name.startswith(NOTCH_PORTS):
                good = abs(box[3] - notch_y) < 0.3 and box[0] >= notch_x - TOLERANCE
            elif name.startswith(SOUTH_PORTS):
                good = box[1] < TOLERANCE
            else:
                good = False
            if not good:
                off_edge.append(f"{name} {layer} {box}")
    report.check("pin edges", not off_edge, "; ".join(off_edge[:5]) or
                 f"{len(macro['pins']) - len(supplies)} signal pins on the west, south and notch edges")

    # Obstructions over the L and none over the encoder's quarter
    quarter = (notch_x, notch_y, width, height)
    covered = sorted({layer for layer, box in macro["obstructions"]
                      if box[0] < quarter[2] - TOLERANCE and quarter[0] + TOLERANCE < box[2]
                      and box[1] < quarter[3] - TOLERANCE and quarter[1] + TOLERANCE < box[3]})
    report.check("quarter", not covered, f"obstructions over the northeast quarter on {' '.join(covered)}"
                 if covered else "no obstruction over the northeast quarter")
    l_area = width * height - (width - notch_x) * (height - notch_y)
    routing = [f"M{n}" for n in range(1, 10)]
    area = {layer: sum((box[2] - box[0]) * (box[3] - box[1]) for name, box in macro["obstructions"] if name == layer)
            for layer in routing}
    open_layers = [f"{layer} {100 * area[layer] / l_area:.0f}%" for layer in routing if area[layer] < l_area - 0.01]
    report.check("obstructions", not open_layers, "L covered on " + ", ".join(open_layers) if open_layers
                 else "the whole L obstructed on M1 to M9")
    return report.failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--abstract", help="the block's LEF abstract")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--top", default="csic")
    args = parser.parse_args()

    print(f"compare-views: reading {args.def_file}")
    layout = Layout(args.def_file, read_lefs(args.lef))
    pins = def_pins(args.def_file)
    failures = 0
    if args.gds:
        failures += compare_gds(args, layout, pins)
    if args.abstract:
        failures += compare_lef(args, layout, pins)
    if failures:
        print(f"compare-views FAIL: {failures} comparisons differ")
        return 1
    print("compare-views PASS: " + " and ".join(v for v in ("GDS" if args.gds else "", "LEF" if args.abstract else "")
                                                if v) + " agree with the DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
