#!/usr/bin/env python3
"""Utilization of the L"""

import argparse
import os
import sys

from layout_reader import Layout, is_physical, read_lefs

TARGET_PCT = 62.0
TOLERANCE_PCT = 1.5


def utilization(path, masters):
    """Cell and macro area over the L, with the L's size."""
    layout = Layout(path, masters)
    cells = macros = 0.0
    boxes = list(layout.rows)
    for name, master_name in layout.components.items():
        master = masters.get(master_name)
        if master is None:
            raise ValueError(f"no LEF for {master_name} ({name})")
        if master.block:
            macros += master.area
            x, y, orient = layout.places[name]
            width, height = (master.height, master.width) if orient in ("E", "W", "FE", "FW") else (master.width, master.height)
            boxes.append((x, y, x + width, y + height))
        elif not is_physical(master_name):
            cells += master.area

    # The core is the box around the rows and macros, and the L is all of it but the northeast quarter
    x0, y0 = min(b[0] for b in boxes), min(b[1] for b in boxes)
    x1, y1 = max(b[2] for b in boxes), max(b[3] for b in boxes)
    l_area = 0.75 * (x1 - x0) * (y1 - y0)
    return cells, macros, l_area, (x1 - x0, y1 - y0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True, help="the layout at the start of placement")
    parser.add_argument("--def", dest="def_files", action="append", default=[], help="later layouts to report")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    masters = read_lefs(args.lef)

    # Measure each layout
    figures = []
    for path in [args.start_def] + args.def_files:
        print(f"util-check: reading {path}")
        cells, macros, l_area, (width, height) = utilization(path, masters)
        share = 100.0 * (cells + macros) / l_area
        figures.append(share)
        print(f"util-check: {os.path.basename(path):14} cells {cells:9.1f} um2, macros {macros:7.1f} um2, "
              f"L {l_area:8.1f} um2 in a {width:.3f} x {height:.3f} um box, {share:5.1f}%")

    # Hold the start to the target
    start = figures[0]
    verdict = "PASS" if abs(start - TARGET_PCT) <= TOLERANCE_PCT else "FAIL"
    later = ", ".join(f"{figure:.1f}%" for figure in figures[1:])
    print(f"util-check {verdict}: {start:.1f}% at the start of placement (target {TARGET_PCT:.0f} "
          f"+/- {TOLERANCE_PCT}%)" + (f", then {later}" if later else ""))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
