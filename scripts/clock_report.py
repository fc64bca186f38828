#!/usr/bin/env python3
"""Clock arrivals at every flop and macro clock pin of the routed block, held to the limits.

Insertion delay is the latest clock arrival at any flop or macro clock pin, held to its limit at
the corners named by --insertion-corners (SS by default); the other corners are reported beside
it. Skew is the spread of arrivals over the flops and macro clock pins together, at every corner.
The macros' Liberty views are read for clock-tree-path arcs, which would model clock insertion
inside a macro and would then be added to that macro's pin arrival.
"""
import argparse
import collections
import csv
import gzip
import re
import statistics
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("arrivals", help="table of clock, corner, kind, pin and arrival_ps")
parser.add_argument("--max-skew", type=float, default=80.0, help="ps, across flops and macro clock pins")
parser.add_argument("--max-insertion", type=float, default=350.0,
                    help="ps, latest arrival over flops and macro clock pins")
parser.add_argument("--insertion-corners", default="ss", help="comma-separated corners held to --max-insertion")
parser.add_argument("--macro-lib", action="append", default=[],
                    help="Liberty view of a macro, read for clock-tree-path arcs (at least one is required)")
parser.add_argument("--output", help="also write the report to this file")
args = parser.parse_args()
held_corners = set(args.insertion_corners.split(","))

lines, failures = [], []

# Clock insertion inside the macros, as their views model it.
if not args.macro_lib:
    failures.append("no macro Liberty view was given, so macro-internal insertion is unknown")
internal = {}
for path in args.macro_lib:
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as lib:
            text = lib.read()
    except OSError as error:
        failures.append(f"cannot read {path}: {error}")
        continue
    cell = re.search(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)", text)
    if not cell:
        failures.append(f"{path}: no cell found")
        continue
    arcs = re.findall(r"timing_type\s*:\s*\"?(min_clock_tree_path|max_clock_tree_path)", text)
    internal[cell.group(1)] = len(arcs)
for name, count in sorted(internal.items()):
    if count:
        lines.append(f"macro {name}: its Liberty view has {count} clock-tree-path arcs; "
                     "internal insertion is not added here")
        failures.append(f"{name} models clock insertion inside the macro, which this report does not add")
    else:
        lines.append(f"macro {name}: its Liberty view has no clock-tree-path arc, so no clock insertion "
                     "inside the macro is modelled; arrivals are taken at its clock pin")

arrivals = collections.defaultdict(lambda: collections.defaultdict(dict))
with open(args.arrivals) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        arrivals[row["clock"], row["corner"]][row["kind"]][row["pin"]] = float(row["arrival_ps"])
if not arrivals:
    failures.append(f"{args.arrivals} holds no arrivals")
corners = {corner for _, corner in arrivals}
for corner in held_corners - corners:
    failures.append(f"no arrivals at {corner.upper()}, where insertion is held")

for (clock, corner), kinds in sorted(arrivals.items()):
    flops = kinds["flop"]
    macros = kinds["macro"]
    if not flops:
        failures.append(f"{clock} at {corner.upper()}: no flop has an arrival")
        continue
    values = list(flops.values())
    low, mean, high = min(values), statistics.mean(values), max(values)
    every = {**flops, **macros}
    latest_pin = max(every, key=every.get)
    earliest_pin = min(every, key=every.get)
    latest, earliest = every[latest_pin], every[earliest_pin]
    skew = latest - earliest
    held = corner in held_corners
    lines.append(f"{clock} at {corner.upper()}: {len(flops)} flops, arrival min {low:.1f}, mean {mean:.1f}, "
                 f"max {high:.1f} ps")
    if macros:
        macro_values = list(macros.values())
        lines.append(f"    {len(macros)} macro clock pins, arrival min {min(macro_values):.1f}, "
                     f"mean {statistics.mean(macro_values):.1f}, max {max(macro_values):.1f} ps")
    for pin, time in sorted(macros.items()):
        lines.append(f"    {pin:60s} {time:7.1f} ps, {time - mean:+6.1f} ps from the flop mean")
    lines.append(f"    earliest {earliest:.1f} ps at {earliest_pin}")
    lines.append(f"    latest {latest:.1f} ps at {latest_pin}")
    lines.append(f"    skew across flops and macro clock pins {skew:.1f} ps (limit {args.max_skew:g})")
    if held:
        lines.append(f"    insertion, latest arrival {latest:.1f} ps (limit {args.max_insertion:g}); "
                     f"flop mean {mean:.1f} ps")
    else:
        lines.append(f"    insertion, latest arrival {latest:.1f} ps (reported, not held at {corner.upper()}); "
                     f"flop mean {mean:.1f} ps")
    if skew > args.max_skew:
        failures.append(f"{clock} at {corner.upper()}: skew {skew:.1f} ps over {args.max_skew:g}")
    if held and latest > args.max_insertion:
        failures.append(f"{clock} at {corner.upper()}: insertion {latest:.1f} ps at {latest_pin} "
                        f"over {args.max_insertion:g}")

lines += [f"FAIL {failure}" for failure in failures] or ["PASS"]
text = "\n".join(lines) + "\n"
print(text, end="")
if args.output:
    with open(args.output, "w") as report:
        report.write(text)
sys.exit(1 if failures else 0)
