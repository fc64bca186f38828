#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--layer", default="M9")
parser.add_argument("--step", type=float, default=40.0, help="um between feed points along a strap")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
if not special:
    sys.exit("no SPECIALNETS section")

# STRAPS BY NET
straps = {}
for net_block in re.split(r"^\s*- ", special.group(0), flags=re.M)[1:]:
    net = net_block.split()[0]
    pattern = rf"{args.layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)"
    for x1, y1, x2, y2 in re.findall(pattern, net_block):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        straps.setdefault(net, []).append(tuple(int(v) / units for v in (x1, y1, x2, y2)))

if set(straps) != {"VDD", "VSS"}:
    sys.exit(f"expected VDD and VSS straps on {args.layer}, found {sorted(straps)}")

# POINTS EVERY STEP ALONG EACH STRAP
# The first point sits half a step in from the strap's end.
for net in ("VDD", "VSS"):
    points = []
    for x1, y1, x2, y2 in sorted(straps[net]):
        length = abs(x2 - x1) + abs(y2 - y1)
        count = int(length // args.step) + 1
        start = (length - (count - 1) * args.step) / 2
        for index in range(count):
            along = start + index * args.step
            if x1 == x2:
                points.append((x1, min(y1, y2) + along))
            else:
                points.append((min(x1, x2) + along, y1))
    entries = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
    print(f"sources.{net} = [{entries}]")
