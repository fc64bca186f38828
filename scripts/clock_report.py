#!/usr/bin/env python3
import argparse
import collections
import csv
import statistics
import sys

parser = argparse.ArgumentParser(description="Clock arrivals at the flops and macro clock pins, held to the skew and insertion limits.")
parser.add_argument("arrivals", help="table of clock, corner, kind, pin and arrival_ps")
parser.add_argument("--max-skew", type=float, default=80.0, help="ps, across flops and macro clock pins")
parser.add_argument("--max-insertion", type=float, default=350.0, help="ps, mean arrival at the flops")
parser.add_argument("--output", help="also write the report to this file")
args = parser.parse_args()

arrivals = collections.defaultdict(lambda: collections.defaultdict(dict))
with open(args.arrivals) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        arrivals[row["clock"], row["corner"]][row["kind"]][row["pin"]] = float(row["arrival_ps"])
if not arrivals:
    sys.exit(f"{args.arrivals} holds no arrivals")

lines, failures = [], []
for (clock, corner), kinds in sorted(arrivals.items()):
    flops = list(kinds["flop"].values())
    if not flops:
        failures.append(f"{clock} at {corner}: no flop has an arrival")
        continue
    low, mean, high = min(flops), statistics.mean(flops), max(flops)
    every = flops + list(kinds["macro"].values())
    skew = max(every) - min(every)
    lines.append(f"{clock} at {corner.upper()}: {len(flops)} flops, arrival min {low:.1f}, mean {mean:.1f}, max {high:.1f} ps")
    for pin, time in sorted(kinds["macro"].items()):
        lines.append(f"    {pin:60s} {time:7.1f} ps, {time - mean:+6.1f} ps from the flop mean")
    lines.append(f"    skew across flops and macro clock pins {skew:.1f} ps (limit {args.max_skew:g})")
    lines.append(f"    insertion, mean flop arrival {mean:.1f} ps (limit {args.max_insertion:g})")
    if skew > args.max_skew:
        failures.append(f"{clock} at {corner.upper()}: skew {skew:.1f} ps over {args.max_skew:g}")
    if mean > args.max_insertion:
        failures.append(f"{clock} at {corner.upper()}: insertion {mean:.1f} ps over {args.max_insertion:g}")

lines += [f"FAIL {failure}" for failure in failures] or ["PASS"]
text = "\n".join(lines) + "\n"
print(text, end="")
if args.output:
    with open(args.output, "w") as report:
        report.write(text)
sys.exit(1 if failures else 0)
