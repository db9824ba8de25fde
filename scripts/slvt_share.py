#!/usr/bin/env python3
"""SLVT share of the standard cells"""

import argparse
import sys
from collections import Counter

from layout_reader import Layout, flavour, is_physical, read_lefs

LIMIT_PCT = 35.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    # Count the logic cells by threshold flavour
    # Taps, fillers and decaps are left out, which can only raise the share.
    masters = read_lefs(args.lef)
    print(f"slvt-check: reading {args.def_file}")
    layout = Layout(args.def_file, masters)
    counts = Counter()
    left_out = 0
    unknown = []
    for name, master in layout.components.items():
        if masters.get(master) is not None and masters[master].block:
            continue
        if is_physical(master):
            left_out += 1
            continue
        kind = flavour(master)
        if kind is None:
            unknown.append(f"{name} ({master})")
        counts[kind] += 1
    total = sum(counts.values())
    for kind, label in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
        print(f"slvt-check: {label:4} {counts[kind]:7d} cells, {100.0 * counts[kind] / max(total, 1):5.1f}%")
    print(f"slvt-check: {left_out} taps, fillers and decaps left out")

    if unknown or total == 0:
        print(f"slvt-check FAIL: {len(unknown)} cells of no known flavour, such as {unknown[:3]}, "
              f"and {total} cells counted")
        return 1
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"slvt-check {verdict}: SLVT {share:.1f}% of {total} cells, limit {LIMIT_PCT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
