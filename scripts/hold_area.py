#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser(description="Area of the hold-repair buffers against the standard-cell area of a DEF.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="LEF files with the cells' sizes and classes")
parser.add_argument("--pattern", default="hold*", help="instance names of the hold-repair buffers")
parser.add_argument("--max-percent", type=float, default=10.0)
args = parser.parse_args()

# CELL SIZES AND CLASSES
sizes, classes = {}, {}
for lef in args.lef:
    with open(lef) as text:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text.read(), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            sizes[name] = float(size.group(1)) * float(size.group(2))
            classes[name] = kind.group(1).split() if kind else []

# COMPONENTS
with open(args.def_file) as text:
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text.read(), re.M | re.S)
if not section:
    sys.exit(f"{args.def_file} has no COMPONENTS section")
components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)

# Fill, decap and taps are left out of the cell area, as are the macros.
cell_area = hold_area = 0.0
hold_count = 0
for name, master in components:
    if master not in sizes:
        sys.exit(f"{master} of {name} is in none of the LEF files")
    kind = classes[master]
    if kind[:1] != ["CORE"] or kind[1:] in (["SPACER"], ["WELLTAP"]):
        continue
    cell_area += sizes[master]
    if fnmatch.fnmatchcase(name, args.pattern):
        hold_area += sizes[master]
        hold_count += 1
if cell_area == 0:
    sys.exit("no standard cells found")

share = 100 * hold_area / cell_area
print(f"hold buffers: {hold_count}, {hold_area:.1f} um2")
print(f"standard-cell area without fill, decap and taps: {cell_area:.1f} um2")
verdict = "PASS" if share <= args.max_percent else "FAIL"
print(f"hold-buffer share: {share:.2f}% against {args.max_percent:g}%: {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
