import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Clock and standard-cell power of a layout against a reference layout, "
                                             "from the reports of the power ratio.")
parser.add_argument("--reference", required=True, help="power ratio report of the reference layout")
parser.add_argument("--layout", required=True, help="power ratio report of the layout under test")
parser.add_argument("--max-clock-share", type=float, default=0.85)
parser.add_argument("--output")
args = parser.parse_args()

CLOCK_PARTS = re.compile(r"^(clock tree behind gates|clock gates|\S+ tree to .+)$")
ROW = re.compile(r"^\s+(\S.*?)\s+(\d+) cells\s+([\d.]+) mW \(")
TOTAL = re.compile(r"^(workload|idle)\s+standard cells\s+([\d.]+) mW")


def fail(message):
    print(f"clock power: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[-1] != "PASS":
        fail(f"{path} does not end in the power ratio's PASS")
    totals, parts, run = {}, {"workload": {}, "idle": {}}, None
    for line in lines:
        total = TOTAL.match(line)
        if total:
            run = total.group(1)
            totals[run] = float(total.group(2))
            continue
        row = ROW.match(line)
        if row and run:
            parts[run][row.group(1)] = (int(row.group(2)), float(row.group(3)))
    for run in ("workload", "idle"):
        if run not in totals:
            fail(f"{path} has no {run} total")
        if not any(CLOCK_PARTS.match(label) for label in parts[run]):
            fail(f"{path} lists no clock part for the {run} run")
    return totals, parts


reference_totals, reference_parts = read(args.reference)
layout_totals, layout_parts = read(args.layout)

lines = [f"reference {args.reference}", f"layout    {args.layout}", "",
         f"{'part at full load':42s} {'reference':>16s} {'layout':>16s}"]
labels = sorted({label for parts in (reference_parts["workload"], layout_parts["workload"]) for label in parts
                 if CLOCK_PARTS.match(label)})
clock = {}
for name, parts in (("reference", reference_parts), ("layout", layout_parts)):
    clock[name] = sum(power for label, (_, power) in parts["workload"].items() if CLOCK_PARTS.match(label))
for label in labels:
    cells = []
    for parts in (reference_parts, layout_parts):
        count, power = parts["workload"].get(label, (0, 0.0))
        cells.append(f"{count:5d} {power:7.3f} mW")
    lines.append(f"{label:42s} {cells[0]:>16s} {cells[1]:>16s}")
share = clock["layout"] / clock["reference"]
lines.append(f"{'clock network':42s} {clock['reference']:13.3f} mW {clock['layout']:13.3f} mW  "
             f"{share:.1%} (limit {args.max_clock_share:.0%})")
lines.append(f"{'standard cells, full load':42s} {reference_totals['workload']:13.3f} mW "
             f"{layout_totals['workload']:13.3f} mW")
lines.append(f"{'standard cells, idle':42s} {reference_totals['idle']:13.3f} mW {layout_totals['idle']:13.3f} mW")

failures = []
if share > args.max_clock_share:
    failures.append(f"clock network power is {share:.1%} of the reference's, over {args.max_clock_share:.0%}")
if layout_totals["workload"] >= reference_totals["workload"]:
    failures.append("standard-cell power at full load is not below the reference's")
if layout_totals["idle"] > reference_totals["idle"]:
    failures.append("standard-cell power in idle is above the reference's")
lines += [f"FAIL {failure}" for failure in failures] or ["PASS"]
text = "\n".join(lines) + "\n"
print(text, end="")
if args.output:
    open(args.output, "w").write(text)
sys.exit(1 if failures else 0)
