#!/usr/bin/env python3
"""Pin order along the edges of a block abstract"""

import argparse
import hashlib
import re
import sys

SIDES = ("west", "south", "east", "north")
STEP = 0.0005


def fail(message):
    sys.exit(f"pin-order FAIL: {message}")


def number(text):
    return f"{float(text):.3f}".rstrip("0").rstrip(".")


def shapes_of(body, where):
    """Layer and bounding box of every RECT and POLYGON in a PORT or OBS body."""
    shapes = []
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            values = [word for word in words[1:] if word not in ("MASK", "ITERATE")]
            if words[1] == "MASK":
                values = values[1:]
            try:
                coordinates = [float(value) for value in values]
            except ValueError:
                fail(f"{where}: cannot read '{' '.join(words)}'")
            if layer is None or len(coordinates) < 4 or len(coordinates) % 2:
                fail(f"{where}: cannot read '{' '.join(words)}'")
            xs, ys = coordinates[0::2], coordinates[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return shapes


def read_abstract(path, macro_name):
    """Size, obstructions and signal pins of one macro of a LEF file."""
    try:
        text = open(path, encoding="ascii", errors="replace").read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    # Pick the macro
    macros = re.findall(r"^\s*MACRO\s+(\S+)\s*$", text, re.M)
    if not macros:
        fail(f"{path} has no MACRO")
    if macro_name is None:
        if len(macros) > 1:
            fail(f"{path} has {len(macros)} macros, name one with --macro")
        macro_name = macros[0]
    block = re.search(rf"^\s*MACRO\s+{re.escape(macro_name)}\s*$(.*?)^\s*END\s+{re.escape(macro_name)}\s*$",
                      text, re.S | re.M)
    if not block:
        fail(f"{path}: macro {macro_name} is missing or has no END line")
    body = block.group(1)

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: macro {macro_name} has no SIZE")
    try:
        width, height = float(size.group(1)), float(size.group(2))
    except ValueError:
        fail(f"{path}: cannot read the SIZE of {macro_name}")

    # Read the pins
    opened = re.findall(r"^\s*PIN\s+(\S+)\s*$", body, re.M)
    blocks = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M)
    if len(blocks) != len(opened):
        fail(f"{path}: {len(opened)} PIN statements but {len(blocks)} complete pins")
    pins = {}
    for name, pin_body in blocks:
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\S+)", pin_body, re.M)
        shapes = []
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.S | re.M):
            shapes += shapes_of(port, f"pin {name}")
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
        pins[name] = (direction.group(1).lower() if direction else "unknown", shapes)
    if not pins:
        fail(f"{path}: macro {macro_name} has no signal pins")

    # Read the obstructions
    obstructions = {}
    for obs in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M):
        for layer, box in shapes_of(obs, "OBS"):
            obstructions.setdefault(layer, []).append(box)
    return macro_name, (width, height), pins, obstructions


def inside(boxes, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def edge_of(name, layer, box, size, obstructions):
    """Side that the pin shape faces, the edge's name and its coordinate."""
    width, height = size
    outline = obstructions.get(layer) or [(0.0, 0.0, width, height)]
    x0, y0, x1, y1 = box
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    beyond = {
        "west": (x0 - STEP, middle_y),
        "south": (middle_x, y0 - STEP),
        "east": (x1 + STEP, middle_y),
        "north": (middle_x, y1 + STEP),
    }
    facing = [side for side in SIDES if not inside(outline, *beyond[side])]
    if not facing:
        fail(f"pin {name} lies inside the outline, on no edge")

    # A pin at a corner faces the way its shape reaches into the block
    if len(facing) > 1:
        deep_in_x = (x1 - x0) >= (y1 - y0)
        facing = [side for side in facing if (side in ("west", "east")) == deep_in_x] or facing
    side = facing[0]
    coordinate = {"west": x0, "south": y0, "east": x1, "north": y1}[side]
    outer = {"west": 0.0, "south": 0.0, "east": width, "north": height}[side]
    axis = "x" if side in ("west", "east") else "y"
    if abs(coordinate - outer) < STEP:
        label = f"{side} edge ({axis} = {number(coordinate)})"
    else:
        label = f"inner edge facing {side} ({axis} = {number(coordinate)})"
    return side, label


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def common_pitch(edge_pins):
    """Most frequent spacing of adjacent pins on one edge."""
    spacings = [round(after["position"] - before["position"], 3) for before, after in zip(edge_pins, edge_pins[1:])]
    return max(set(spacings), key=spacings.count) if spacings else None


def runs_of(bits, pitch):
    """Runs of one bus on one edge: adjacent pins at the edge's pitch whose bits step by one."""
    runs = []
    for bit in bits:
        if runs:
            run = runs[-1]
            step = bit["index"] - run[-1]["index"]
            adjacent = bit["slot"] == run[-1]["slot"] + 1
            at_pitch = round(bit["position"] - run[-1]["position"], 3) == pitch
            same_way = len(run) == 1 or step == run[1]["index"] - run[0]["index"]
            if abs(step) == 1 and adjacent and at_pitch and same_way:
                run.append(bit)
                continue
        runs.append([bit])
    return runs


def describe_run(run):
    first, last = run[0]["index"], run[-1]["index"]
    if len(run) == 1:
        return [str(first), number(run[0]["position"]), "-"]
    return [f"{first} to {last}", number(run[0]["position"]), number(run[-1]["position"])]


def table(caption, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda cells: ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()
    return [f".. table:: {caption}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"pin-order: reading {args.lef}")
    macro, size, pins, obstructions = read_abstract(args.lef, args.macro)
    digest = hashlib.sha256(open(args.lef, "rb").read()).hexdigest()[:12]

    # Place every pin on its edge
    by_edge = {}
    for name, (direction, shapes) in pins.items():
        layers = sorted({layer for layer, _ in shapes})
        layer, box = shapes[0]
        side, label = edge_of(name, layer, box, size, obstructions)
        position = box[1] if side in ("west", "east") else box[0]
        base, index = split_name(name)
        by_edge.setdefault((side, label), []).append(
            {"name": name, "base": base, "index": index, "direction": direction,
             "layers": ", ".join(layers), "position": position})
    edge_order = sorted(by_edge, key=lambda key: (SIDES.index(key[0]), key[1]))
    print(f"pin-order: {len(pins)} signal pins on {len(edge_order)} edges of {macro}")

    lines = [
        ".. Generated by ``make pin-order`` (scripts/pin_order.py). Edit the script, not this file.",
        "",
        f"The tables below are generated by ``make pin-order`` (``scripts/pin_order.py``) from the LEF "
        f"view ``{args.lef.rsplit('/', 1)[-1]}`` (sha256 ``{digest}``) of ``{macro}``. Positions are in "
        f"µm from the lower left corner of the bounding box, at the start of each pin shape along its edge, "
        f"which is its south end on an edge that runs north and its west end on one that runs east. Each "
        f"edge is read from south to north or from west to east, and the bits of a bus are given in that "
        f"order. A run is a group of adjacent pins, at the pitch of their edge, whose bits step by one.",
        "",
    ]
    bus_runs = []
    for key in edge_order:
        side, label = key
        edge_pins = sorted(by_edge[key], key=lambda pin: pin["position"])
        for slot, pin in enumerate(edge_pins):
            pin["slot"] = slot
        pitch = common_pitch(edge_pins)
        ports = {}
        for pin in edge_pins:
            ports.setdefault(pin["base"], []).append(pin)
        rows = []
        for base, port_pins in ports.items():
            first = port_pins[0]
            span = [number(first["position"]), number(port_pins[-1]["position"])]
            if first["index"] is None:
                rows.append([base, first["direction"], first["layers"], span[0], "-", "single pin"])
                continue
            indices = [pin["index"] for pin in port_pins]
            runs = runs_of(port_pins, pitch)
            if len(runs) == 1 and len(port_pins) > 1:
                order = f"bits {describe_run(runs[0])[0]}"
            else:
                order = f"in {len(runs)} runs (below)"
                bus_runs.append((base, label, runs))
            layers = ", ".join(sorted({pin["layers"] for pin in port_pins}))
            rows.append([f"{base}[{max(indices)}:{min(indices)}]", first["direction"], layers] + span + [order])
        caption = f"Pins on the {label}" + (f", pitch {number(pitch)} µm" if pitch else "")
        lines += table(caption,
                       ["port", "direction", "layer", "first (µm)", "last (µm)", "bits along the edge"], rows)
        print(f"pin-order: {label}: {len(edge_pins)} pins of {len(ports)} ports")

    # Tabulate the buses that are not one run
    for base, label, runs in bus_runs:
        lines += table(f"Runs of {base} along the {label}",
                       ["bits", "first (µm)", "last (µm)"], [describe_run(run) for run in runs])
        print(f"pin-order: {base}: {len(runs)} runs")

    with open(args.out, "w", encoding="utf-8") as out:
        out.write("\n".join(lines).rstrip() + "\n")
    print(f"pin-order PASS: wrote {args.out}, {len(pins)} signal pins of {macro}")


if __name__ == "__main__":
    main()
