#!/usr/bin/env python3
"""Layout picture by unit"""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

from layout_reader import Layout, connectivity, is_physical, read_lefs

# Units in legend order, matched on the instance name's leading scopes
UNITS = [
    ("ingress", r"u_ingress\.", "#d62728"),
    ("sequencer, stall, resets", r"u_(sequencer|stall|core_reset|fab_reset)[./]", "#17becf"),
    ("beam root and control", r"u_beam\.(?!u_arm_|u_select\.|u_power_mem\.)", "#8c564b"),
    ("beam selection", r"u_beam\.(u_select|u_power_mem)\.", "#ff7f0e"),
    ("u_arm_west lanes, squarers", r"u_beam\.u_arm_west\.", "#1f77b4"),
    ("u_arm_south lanes, squarers", r"u_beam\.u_arm_south\.", "#2ca02c"),
    ("frequency transform", r"u_transform\.", "#9467bd"),
    ("coefficient selection", r"u_select\.", "#e377c2"),
    ("report packer, egress", r"u_(packer|egress|fifo)\.", "#bcbd22"),
]
OTHER = ("clock tree, I/O buffers", "#9a9a9a")
MACRO_FILL = "#d9d9d9"
ENCODER_FILL = "#c8c8c8"
INK = "#000000"
FENCE = "#e6002e"
FONT_CAP_HEIGHT = 0.7

MACRO_LABELS = [
    (r"u_ev_bank(\d)", r"E\1"),
    (r"u_proj_bank(\d)", r"P\1"),
    (r"u_coef_bank(\d)", r"T\1"),
    (r"u_power_mem", "BP"),
    (r"u_twiddle_mem", "TW"),
    (r"u_report", "RM"),
    (r"u_fifo", "EF"),
]


def unit_of(name):
    for index, (_text, pattern, _color) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return None


def attribute(layout, masters):
    """Unit of every placed cell: its own scope if it has one, else the units that its outputs feed."""
    _driver, loads, pins_of = connectivity(layout, masters)
    outputs = {}
    for instance, pins in pins_of.items():
        directions = masters[layout.components[instance]].directions
        outputs[instance] = [net for pin, net in pins.items() if directions.get(pin) == "OUTPUT"]

    units = {}
    logic = []
    for name, master_name in layout.components.items():
        if is_physical(master_name):
            continue
        unit = unit_of(name)
        if unit is None:
            logic.append(name)
        else:
            units[name] = unit

    # Collect votes depth first through the fanout, so that a gate counts for the registers it feeds
    votes = {}
    for start in logic:
        if start in votes:
            continue
        votes[start] = None
        stack = [(start, iter(loads_after(start, outputs, loads, units)))]
        while stack:
            name, pending = stack[-1]
            for load in pending:
                if load not in votes:
                    votes[load] = None
                    stack.append((load, iter(loads_after(load, outputs, loads, units))))
                    break
            else:
                stack.pop()
                tally = Counter()
                for net in outputs.get(name, []):
                    for load, _pin in loads.get(net, []):
                        if load in units:
                            tally[units[load]] += 1
                        elif votes.get(load):
                            total = sum(votes[load].values())
                            for unit, count in votes[load].items():
                                tally[unit] += count / total
                votes[name] = tally

    # Keep the clock tree gray, because its upper levels feed every unit
    for name in logic:
        if votes[name] and not name.startswith("clkbuf"):
            units[name] = votes[name].most_common(1)[0][0]
    return units


def loads_after(name, outputs, loads, units):
    return [load for net in outputs.get(name, []) for load, _pin in loads.get(net, []) if load not in units]


def read_regions(path):
    """Boxes of every placement region of a DEF, in um."""
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    regions = {}
    for item in (match.group(1).split(";") if match else []):
        words = item.split()
        if words[:1] != ["-"]:
            continue
        numbers = [float(v) / scale for v in re.findall(r"\( (-?\d+) (-?\d+) \)", item) for v in v]
        regions[words[1]] = [numbers[i:i + 4] for i in range(0, len(numbers) - 3, 4)]
    return regions


def macro_label(name):
    for pattern, label in MACRO_LABELS:
        match = re.search(pattern + r"\.u_macro$", name)
        if match:
            return match.expand(label)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--regions-def", help="DEF whose unit regions are outlined, by default --def")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--highlight", help="pattern of instance names drawn in black on top, such as an ECO's cells")
    parser.add_argument("--highlight-label", default="new cells")
    parser.add_argument("--frame", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the die to draw, in um")
    args = parser.parse_args()

    print(f"picture: reading {args.def_file}")
    masters = read_lefs(args.lef)
    layout = Layout(args.def_file, masters, with_nets=True)
    units = attribute(layout, masters)
    counts = Counter(units.values())
    for index, (label, _pattern, _color) in enumerate(UNITS):
        print(f"picture: {counts[index]:6d} cells  {label}")

    # Keep one layer for each unit
    picture = db.Layout()
    picture.dbu = 0.001
    cell = picture.create_cell("csic")
    styles = []

    def layer(color, fill=True, pattern=0):
        index = picture.layer(len(styles), 0)
        styles.append((index, color, fill, pattern))
        return cell.shapes(index)

    # Add the layers from the bottom of the drawing up
    encoder = layer(ENCODER_FILL, pattern=5)
    panel_shapes = layer("#ffffff")
    other_shapes = layer(OTHER[1])
    unit_shapes = [layer(color) for _text, _pattern, color in UNITS]
    highlight_shapes = layer(INK)
    macro_shapes = layer(MACRO_FILL)
    outline = layer(INK, fill=False)
    fence = layer(FENCE, fill=False)
    ink = layer(INK)

    generator = db.TextGenerator.default_generator()

    def text(string, x, y, size, centered=False):
        """Text of the given cap height, from its lower left corner or around its center."""
        glyphs = generator.text(string, picture.dbu, size / FONT_CAP_HEIGHT)
        box = glyphs.bbox()
        anchor = box.center() if centered else box.p1
        glyphs.move(round(x / picture.dbu) - anchor.x, round(y / picture.dbu) - anchor.y)
        ink.insert(glyphs)
        return box.width() * picture.dbu

    # Place the cells and macros
    regions = [db.Region() for _unit in UNITS + [OTHER]]
    highlighted = 0
    for name, master_name in layout.components.items():
        if is_physical(master_name):
            continue
        master = masters[master_name]
        x, y, orient = layout.places[name]
        width, height = (master.height, master.width) if orient in ("E", "W", "FE", "FW") else (master.width, master.height)
        box = db.DBox(x, y, x + width, y + height)
        if master.block:
            macro_shapes.insert(box)
            outline.insert(box)
            text(macro_label(name), box.center().x, box.center().y, 4.0, centered=True)
        else:
            regions[units.get(name, -1)].insert(box.to_itype(picture.dbu))
            if args.highlight and re.search(args.highlight, name):
                highlight_shapes.insert(box)
                highlighted += 1

    # Close the gaps of fillers narrower than a pixel, so that each unit reads as an area
    gap = round(0.4 / picture.dbu)
    for region, shapes in zip(regions, unit_shapes + [other_shapes]):
        shapes.insert(region.sized(gap).sized(-gap))

    # Outline each unit region and name it in its largest box
    regions = read_regions(args.regions_def or args.def_file)
    for name, boxes in regions.items():
        merged = db.Region()
        for box in boxes:
            merged.insert(db.DBox(*box).to_itype(picture.dbu))
        merged.merge()
        fence.insert(merged)
        largest = db.DBox(*max(boxes, key=lambda b: (b[2] - b[0]) * (b[3] - b[1])))
        text(name.replace("_", " "), largest.center().x, largest.center().y, 2.6, centered=True)
    print(f"picture: {len(regions):6d} regions outlined")

    # Draw the L and hatch the encoder's quarter
    left, bottom, right, top_edge = layout.die
    middle_x, middle_y = (left + right) / 2, (bottom + top_edge) / 2
    encoder.insert(db.DBox(middle_x, middle_y, right, top_edge))
    outline.insert(db.DPolygon([db.DPoint(left, bottom), db.DPoint(right, bottom), db.DPoint(right, middle_y),
                                db.DPoint(middle_x, middle_y), db.DPoint(middle_x, top_edge),
                                db.DPoint(left, top_edge)]))

    # Write the legend in the encoder's quarter
    size = 2.8
    pitch = 5.0
    entries = [(label, shapes) for (label, _pattern, _color), shapes in zip(UNITS, unit_shapes)]
    entries += [(OTHER[0], other_shapes), ("SRAM macro", macro_shapes)]
    if regions:
        entries.append(("unit region", fence))
    if args.highlight:
        entries.append((args.highlight_label, highlight_shapes))
        print(f"picture: {highlighted:6d} cells  {args.highlight_label}")
    notes = ["E eigenvector, P projection, T coefficient", "BP beam power, TW twiddle, RM report", "EF egress FIFO"]
    x = middle_x + 8
    y = top_edge - 6
    widest = 0.0
    for string, shapes in entries:
        y -= pitch
        swatch = db.DBox(x, y, x + 2 * size, y + size)
        shapes.insert(swatch)
        outline.insert(swatch)
        widest = max(widest, 3 * size + text(string, swatch.right + size, y, size))
    for string in notes:
        y -= pitch
        widest = max(widest, size + text(string, x + size, y, size))
    panel = db.DBox(x - 4, y - 3, x + widest + 4, top_edge - 4)
    panel_shapes.insert(panel)
    outline.insert(panel)

    # Render with solid fills on white
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for index, color, fill, pattern in styles:
        properties = lay.LayerProperties()
        properties.source = f"{picture.get_info(index).layer}/0"
        properties.frame_color = int(color[1:], 16)
        properties.fill_color = int(color[1:], 16)
        properties.dither_pattern = pattern if fill else 1
        properties.width = 1 if fill else 2
        view.insert_layer(view.end_layers(), properties)
    frame = db.DBox(left, bottom, right, top_edge).enlarged(1.0, 1.0)
    if args.frame:
        frame = db.DBox(*args.frame)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.png, args.width, height, 1, 2, 0, frame, False)
    print(f"picture: wrote {args.png}, {args.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
