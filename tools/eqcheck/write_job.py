#!/usr/bin/env python3
# Equivalence job file

import argparse
import string

parser = argparse.ArgumentParser()
parser.add_argument("--template", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--constant", action="append", default=[])
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--budget", type=int, required=True)
args = parser.parse_args()


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


# Fill the template
constants = {}
for item in args.constant:
    name, value = item.split("=")
    constants[name] = int(value)
with open(args.template) as source:
    template = string.Template(source.read())
text = template.substitute(
    top=args.top,
    libraries=quoted(args.lib),
    clocks=quoted(args.clock),
    constants="{" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
    threads=args.threads,
    budget=args.budget,
)

with open(args.output, "w") as target:
    target.write(text)
print(f"write_job: wrote {args.output} for {args.top} with clocks {' '.join(args.clock)}")
