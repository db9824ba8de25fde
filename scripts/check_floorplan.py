#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import re
import sys
from collections import defaultdict

SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
WEST_PORTS = ("ev_",)
NOTCH_PORTS = ("rpt_", "clk_fab")
SOUTH_PORTS = ("clk_core", "rst_core_n", "rst_fab_n", "slot_hold", "scan_", "test_mode")
CORE_CHAINS = 16
FAB_CHAINS = 1
TARGET_UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 1.5
MAX_HALO = 4.0
REPEATERS = ("BUF", "INV", "CKINV", "HB")
UNIT_REGIONS = ("hub", "arm_west", "arm_south", "beam_select", "transform", "select", "packer")
MIN_REGION_SHARE = 90.0


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [item.split() for item in match.group(1).split(";") if item.strip().startswith("-")]


def points(words):
    found = []
    for index, word in enumerate(words):
        if word == "(" and index + 2 < len(words):
            found.append((words[index + 1], words[index + 2]))
    return found


def overlaps(box, other, slack=0.0):
    return (box[0] < other[2] - slack and other[0] + slack < box[2]
            and box[1] < other[3] - slack and other[1] + slack < box[3])


def rotate(rect, x, y, orient):
    x1, y1, x2, y2 = rect
    corners = {
        "N": [(x1, y1), (x2, y2)], "S": [(-x1, -y1), (-x2, -y2)],
        "E": [(y1, -x1), (y2, -x2)], "W": [(-y1, x1), (-y2, x2)],
        "FN": [(-x1, y1), (-x2, y2)], "FS": [(x1, -y1), (x2, -y2)],
    }[orient]
    xs = [x + cx for cx, _ in corners]
    ys = [y + cy for _, cy in corners]
    return (min(xs), min(ys), max(xs), max(ys))


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    report = Report()

    # Read the settings, cell sizes and the placed design
    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    print(f"Reading {args.def_file}")
    text = open(args.def_file).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    margin = float(settings["CORE_MARGIN"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    notch_x = (core[0] + core[2]) / 2
    notch_y = (core[1] + core[3]) / 2
    quarter = (notch_x, notch_y, die[2], die[3])
    l_area = 0.75 * (core[2] - core[0]) * (core[3] - core[1])
    print(f"Core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, L {l_area:.1f} um2, "
          f"notch at ({notch_x:.3f}, {notch_y:.3f})")

    # Collect the components
    components = {}
    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        place = next((i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM")), None)
        if place is None:
            components[name] = (master, None, None)
            continue
        x, y = float(words[place + 2]) / scale, float(words[place + 3]) / scale
        orient = words[place + 5]
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        components[name] = (master, (x, y, x + width, y + height), orient)
    macros = {n: c for n, c in components.items() if c[0].startswith(("fakeram", "fakeregfile"))}

    # Utilization of the L at the start of placement
    start = open(args.start_def).read()
    start_area = 0.0
    for words in statements(start, "COMPONENTS"):
        width, height = sizes.get(words[2], (0.0, 0.0))
        if not words[2].startswith("TAPCELL"):
            start_area += width * height
    utilization = 100.0 * start_area / l_area
    report.check("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.1f}% of the L at the start of placement, target {TARGET_UTILIZATION}%")

    # Northeast quarter: no rows, cells, pins or grid, and blockages over it
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count, _, step, _ = (float(v) for v in match.groups())
        x, y, step = x / scale, y / scale, step / scale
        rows.append((x, y, x + count * step, y + 0.27))
    report.check("quarter rows", not any(overlaps(r, quarter, 0.01) for r in rows),
                 f"{len(rows)} rows, none in the northeast quarter")
    inside = [n for n, c in components.items() if c[1] and overlaps(c[1], quarter, 0.01)]
    report.check("quarter cells", not inside, f"{len(inside)} cells in the northeast quarter")
    placement_blocked = False
    routing_blocked = set()
    for words in statements(text, "BLOCKAGES"):
        box = [float(a) / scale for pair in points(words) for a in pair]
        covers = box[0] <= notch_x + 0.2 and box[1] <= notch_y + 0.2 and box[2] >= die[2] and box[3] >= die[3]
        if covers and words[1] == "PLACEMENT":
            placement_blocked = True
        elif covers and words[1] == "LAYER":
            routing_blocked.add(words[2])
    report.check("quarter placement blockage", placement_blocked, "hard blockage over the quarter")
    missing = sorted((SIGNAL_LAYERS | SUPPLY_LAYERS) - routing_blocked)
    report.check("quarter routing blockages", not missing, f"missing on {missing or 'no layer'}")
    grid_shapes = 0
    for words in statements(text, "SPECIALNETS"):
        layer, width = None, 0.0
        for index, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "NEW") and index + 2 < len(words):
                layer, width = words[index + 1], float(words[index + 2]) / scale
            if layer and word == "(" and words[index + 4:index + 5] == ["("]:
                a = [float(v) / scale if v != "*" else None for v in words[index + 1:index + 3]]
                b = [float(v) / scale if v != "*" else None for v in words[index + 5:index + 7]]
                b = [b[0] if b[0] is not None else a[0], b[1] if b[1] is not None else a[1]]
                across_x = width / 2 if a[0] == b[0] else 0.0
                across_y = width / 2 if a[1] == b[1] else 0.0
                box = (min(a[0], b[0]) - across_x, min(a[1], b[1]) - across_y,
                       max(a[0], b[0]) + across_x, max(a[1], b[1]) + across_y)
                if overlaps(box, quarter, 0.05):
                    grid_shapes += 1
    report.check("quarter grid", grid_shapes == 0, f"{grid_shapes} supply shapes in the northeast quarter")

    # Pins on their edges
    pins = {}
    for words in statements(text, "PINS"):
        layers = {words[i + 1] for i, w in enumerate(words) if w == "LAYER"}
        layer = min(layers) if len(layers) == 1 else " ".join(sorted(layers))
        shape = [float(a) / scale for pair in points(words)[:2] for a in pair]
        place = next((i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM")), None)
        if place is None or len(shape) < 4:
            pins[words[1]] = (layer, None)
            continue
        x, y = float(words[place + 2]) / scale, float(words[place + 3]) / scale
        pins[words[1]] = (layer, rotate(shape, x, y, words[place + 5]))
    p3_right = max((c[1][2] for n, c in macros.items() if "u_proj_bank" in n
                    and abs(c[1][3] - notch_y) < 0.01), default=notch_x)
    wrong = []
    for name, (layer, box) in sorted(pins.items()):
        if name in ("VDD", "VSS"):
            if not set(layer.split()) <= SUPPLY_LAYERS:
                wrong.append(f"{name} on {layer}")
            continue
        if box is None:
            wrong.append(f"{name} unplaced")
        elif layer not in SIGNAL_LAYERS:
            wrong.append(f"{name} on {layer}")
        elif name.startswith(WEST_PORTS):
            if abs(box[0] - die[0]) > 0.01 or box[3] > notch_y:
                wrong.append(f"{name} off the west edge of the hub")
        elif name.startswith(NOTCH_PORTS):
            if abs(box[3] - notch_y) > 0.2 or box[0] < p3_right:
                wrong.append(f"{name} off the south arm's notch edge east of the projection banks")
        elif name.startswith(SOUTH_PORTS):
            if abs(box[1] - die[1]) > 0.01 or box[2] > core[2]:
                wrong.append(f"{name} off the south edge")
        else:
            wrong.append(f"{name} has no edge")
    report.check("pin sides", not wrong, "; ".join(wrong[:5]) or f"{len(pins)} pins on their edges")

    # Macros: count, orientation, keep-outs
    report.check("macro count", len(macros) == 17, f"{len(macros)} macros")
    turned = [f"{n} {c[2]}" for n, c in macros.items() if c[2] not in ("N", "FN")]
    report.check("macro orientation", not turned, ", ".join(turned) or "all N or FN")
    halo = float(settings["MACRO_PLACE_HALO"])
    crowded = [n for n, c in macros.items()
               if any(overlaps(r, (c[1][0] - halo, c[1][1] - halo, c[1][2] + halo, c[1][3] + halo), 0.01)
                      for r in rows)]
    report.check("macro keep-outs", halo <= MAX_HALO and not crowded,
                 f"halo {halo} um, rows inside it at {crowded or 'no macro'}")
    outside = [n for n, c in macros.items() if overlaps(c[1], quarter, 0.01) or c[1][0] < core[0] - 0.01
               or c[1][1] < core[1] - 0.01 or c[1][2] > core[2] + 0.01 or c[1][3] > core[3] + 0.01]
    report.check("macros in the L", not outside, ", ".join(outside) or "all inside the L")

    # Unit regions: share of each unit's cell area placed inside its region
    # The placement stage frees the units before repair, so the regions and their members
    # come from the start of placement and the places from the checked layout.
    region_boxes = {}
    for words in statements(start, "REGIONS"):
        corners = [(float(x) / scale, float(y) / scale) for x, y in points(words)]
        region_boxes[words[1]] = [corners[i] + corners[i + 1] for i in range(0, len(corners) - 1, 2)]
    members = {}
    for words in statements(start, "GROUPS"):
        end = words.index("+") if "+" in words else len(words)
        region = words[words.index("REGION") + 1] if "REGION" in words else None
        members[words[1]] = (region, words[2:end])
    for unit in UNIT_REGIONS:
        region, names = members.get(unit, (None, []))
        boxes = region_boxes.get(region, [])
        total = inside = 0.0
        for name in names:
            _master, box, _orient = components.get(name, (None, None, None))
            if box is None:
                continue
            area = (box[2] - box[0]) * (box[3] - box[1])
            middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            total += area
            if any(b[0] <= middle[0] <= b[2] and b[1] <= middle[1] <= b[3] for b in boxes):
                inside += area
        share = 100.0 * inside / total if total else 0.0
        report.check(f"region {unit}", bool(boxes) and total > 0 and share >= MIN_REGION_SHARE,
                     f"{share:.1f}% of {total:.0f} um2 of cells inside {len(boxes)} boxes, "
                     f"at least {MIN_REGION_SHARE:.0f}%")

    # Routing layers of the flow
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    supply = set(settings["PDN_PIN_LAYERS"].split())
    report.check("routing layers", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and supply == SUPPLY_LAYERS,
                 f"signals {low} to {high}, supply pins on {' '.join(sorted(supply))}")
    routed = set(re.findall(r"(?:ROUTED|NEW) (M\d)", text.split("\nNETS ")[-1])) if "\nNETS " in text else set()
    report.check("signal wiring", routed <= SIGNAL_LAYERS, f"signal wires on {sorted(routed) or 'no layer yet'}")

    # Scan chains, traced from scan_in to scan_out through buffers
    net_of = defaultdict(dict)
    loads = defaultdict(list)
    port_net = {}
    for words in statements(text, "NETS"):
        net = words[1]
        connections = words[:words.index("+")] if "+" in words else words
        for instance, pin in points(connections):
            if instance == "PIN":
                port_net[pin] = net
            else:
                net_of[instance][pin] = net
                loads[net].append((instance, pin))
    clock_of = {}
    for port in ("clk_core", "clk_fab"):
        pending = [port_net.get(port)]
        while pending:
            net = pending.pop()
            for instance, pin in loads.get(net, []):
                master = components[instance][0]
                if pin == "CLK" and master.startswith("SDF"):
                    clock_of[instance] = port
                elif master.startswith(("ICG", "BUF", "CKINV", "INV")) and pin in ("A", "CLK"):
                    pending.extend(n for p, n in net_of[instance].items() if p in ("Y", "GCLK"))
    flops = {n for n, c in components.items() if c[0].startswith("SDF")}

    def next_hop(net, end):
        """Nearest scan input or the chain's end, looking through buffers and inverters."""
        queue, seen = [net], {net}
        while queue:
            current = queue.pop(0)
            if current == end:
                return "end"
            for instance, pin in loads.get(current, []):
                if pin == "SI":
                    return instance
            for instance, pin in loads.get(current, []):
                if components[instance][0].startswith(REPEATERS) and net_of[instance].get("Y") not in seen:
                    seen.add(net_of[instance].get("Y"))
                    queue.append(net_of[instance].get("Y"))
        return None

    chained = {}
    lengths = []
    for index in range(CORE_CHAINS + FAB_CHAINS):
        clock = "clk_core" if index < CORE_CHAINS else "clk_fab"
        end = port_net.get(f"scan_out[{index}]")
        hop = next_hop(port_net.get(f"scan_in[{index}]"), end)
        chain = []
        while hop not in (None, "end") and hop not in chained:
            chained[hop] = index
            chain.append(hop)
            hop = next_hop(net_of[hop].get("QN"), end)
        foreign = [f for f in chain if clock_of.get(f) != clock]
        last_stage = bool(chain) and "first_stage" in chain[-1]
        lengths.append(len(chain))
        report.check(f"chain {index}", hop == "end" and chain and not foreign and not last_stage,
                     f"{len(chain)} flops on {clock}, {'reaches' if hop == 'end' else 'misses'} scan_out, "
                     f"{len(foreign)} on another clock, "
                     f"{'ends' if last_stage else 'does not end'} on a first stage")
    loose = len(flops - set(chained))
    report.check("chain coverage", loose == 0, f"{len(chained)} of {len(flops)} scan flops in chains")
    if lengths[:CORE_CHAINS]:
        spread = max(lengths[:CORE_CHAINS]) - min(lengths[:CORE_CHAINS])
        report.check("chain balance", spread <= 0.02 * max(lengths), f"core chains differ by {spread} flops")

    if report.failures:
        print(f"{report.failures} of the checks failed")
    else:
        print("All floorplan and scan checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
