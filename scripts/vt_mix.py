#!/usr/bin/env python3
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="Standard cells by threshold flavour in a netlist or DEF, and the utilization of a DEF.")
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--def", dest="def_file")
source.add_argument("--netlist", help="Verilog netlist")
parser.add_argument("--lef", action="append", default=[], help="LEF files with the sizes and classes, needed with --def")
parser.add_argument("--max-slvt-percent", type=float, default=25.0)
parser.add_argument("--max-utilization", type=float, help="percent of the core, none by default")
args = parser.parse_args()

flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
failures = []

# CELL SIZES AND CLASSES
sizes, classes, sites = {}, {}, {}
for lef in args.lef:
    with open(lef) as text:
        content = text.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", content, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+([^;]+);", body)
        sizes[name] = float(size.group(1)) * float(size.group(2))
        classes[name] = kind.group(1).split() if kind else []
    for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", content, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        sites[name] = (float(size.group(1)), float(size.group(2)))

# INSTANCES
if args.def_file:
    with open(args.def_file) as text:
        content = text.read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", content, re.M | re.S)
    instances = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M) if section else []
    source_name = args.def_file
else:
    with open(args.netlist) as text:
        content = text.read()
    instances = [(name, master) for master, name in
                 re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", content, re.M) if master not in ("module", "input", "output", "wire")]
    source_name = args.netlist
if not instances:
    sys.exit(f"FAIL {source_name} holds no instances")


# Taps, fill, decaps and macros have no place in the mix. Without a LEF, they are told by name.
def kind_of(master):
    if master in classes:
        kind = classes[master]
        if kind[:1] != ["CORE"]:
            return "macro" if kind[:1] == ["BLOCK"] else "other"
        return "physical" if kind[1:] in (["SPACER"], ["WELLTAP"]) else "logic"
    if args.def_file:
        sys.exit(f"FAIL {master} is in none of the LEF files")
    if re.match(r"(TAPCELL|FILLER|DECAP)", master):
        return "physical"
    return "logic" if "_ASAP7_75t_" in master else "macro"


# THRESHOLD MIX
counts = collections.Counter()
kinds = collections.Counter()
for name, master in instances:
    kind = kind_of(master)
    kinds[kind] += 1
    if kind != "logic":
        continue
    suffix = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    if not suffix:
        failures.append(f"{master} of {name} has no threshold suffix")
        continue
    counts[flavours[suffix.group(1)]] += 1
total = sum(counts.values())
if total == 0:
    sys.exit(f"FAIL {source_name} holds no standard cells")
print(f"{source_name}: {total} standard cells, without {kinds['physical']} taps and fill and {kinds['macro']} macros")
for flavour in flavours.values():
    print(f"    {flavour:5s} {counts[flavour]:7d}  {100 * counts[flavour] / total:6.2f}%")
slvt = 100 * counts["SLVT"] / total
print(f"SLVT share {slvt:.2f}% (limit {args.max_slvt_percent:g}%)")
if slvt > args.max_slvt_percent:
    failures.append(f"SLVT is {slvt:.2f}% of the cells, over {args.max_slvt_percent:g}%")

# UTILIZATION
# Cells, taps and macros over the core, which is the box of the rows.
if args.def_file:
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", content, re.M)
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", content, re.M)
    if not units or not rows:
        failures.append(f"{args.def_file} has no rows, so the core is unknown")
    elif any(site not in sites for site, *_ in rows):
        failures.append("a row's site is in none of the LEF files")
    else:
        scale = float(units.group(1))
        boxes = []
        for site, x, y, across, up, step_x, step_y in rows:
            width, height = sites[site]
            x, y = int(x) / scale, int(y) / scale
            right = x + max(int(across) * int(step_x) / scale, width)
            top = y + max((int(up) - 1) * int(step_y) / scale, 0) + height
            boxes.append((x, y, right, top))
        core = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) * \
               (max(box[3] for box in boxes) - min(box[1] for box in boxes))
        used = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
        for name, master in instances:
            kind = classes[master]
            if kind[:1] == ["BLOCK"]:
                used["macros"] += sizes[master]
            elif kind[:2] == ["CORE", "WELLTAP"]:
                used["taps"] += sizes[master]
            elif kind[:1] == ["CORE"] and kind[1:] != ["SPACER"]:
                used["cells"] += sizes[master]
        utilization = 100 * sum(used.values()) / core
        print(f"core {core:.1f} um2: cells {used['cells']:.1f}, taps {used['taps']:.1f}, macros {used['macros']:.1f} um2")
        limit = f" (limit {args.max_utilization:g}%)" if args.max_utilization is not None else ""
        print(f"utilization {utilization:.2f}%{limit}")
        if args.max_utilization is not None and utilization > args.max_utilization:
            failures.append(f"utilization is {utilization:.2f}%, over {args.max_utilization:g}%")

for failure in failures:
    print(f"FAIL {failure}")
if not failures:
    print("PASS")
sys.exit(1 if failures else 0)
