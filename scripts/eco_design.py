#!/usr/bin/env python3
"""Design description of a patched copy of the sources"""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the design description of the sources")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    prefix = args.copy.rstrip("/") + "/"

    # Point every source, bench file and data folder at the copy
    design["files"] = [prefix + path for path in design["files"]]
    design["inc"] = [prefix + path for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [prefix + path for path in bench["files"]]
    bench["inc"] = [prefix + path for path in bench["inc"]]
    bench["data"] = [prefix + path for path in bench["data"]]
    for key in ("model",):
        if design.get(key):
            design[key] = prefix + design[key]

    # Run the bench on the copy's vectors
    bench["plusargs"] = [f"{plusargs} +cases={prefix}tests/cases/" for plusargs in bench["plusargs"]]

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"eco-design: {args.out} points at {prefix}")


if __name__ == "__main__":
    main()
