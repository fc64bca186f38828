import argparse
import csv
import sys

parser = argparse.ArgumentParser(description="Hold the Liberty model's port slacks at the test top to flat timing "
                                             "of the routed block.")
parser.add_argument("--model", action="append", required=True, help="port slacks at the test top, one file a corner")
parser.add_argument("--flat", action="append", required=True, help="flat port slacks with the standalone constraints")
parser.add_argument("--project", action="append", required=True,
                    help="flat port slacks with the project's constraints through the sign-off helper")
parser.add_argument("--optimism", type=float, default=2.0, help="ps the model may be above flat")
parser.add_argument("--pessimism", type=float, default=10.0, help="ps the model may be below flat")
parser.add_argument("--resolution", type=float, default=2.0,
                    help="ps between the standalone constraints and the project's")
parser.add_argument("--output", required=True, help="the comparison as a reStructuredText table")
args = parser.parse_args()


def read(paths):
    slacks = {}
    for path in paths:
        with open(path) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                key = (row["edge"], row["port"], row["direction"], row["check"], row["corner"])
                slacks[key] = None if row["slack_ps"] == "none" else float(row["slack_ps"])
    return slacks


model, flat, project = read(args.model), read(args.flat), read(args.project)
failures = []
if not model:
    failures.append("no model slack was read")
for name, other in (("flat", flat), ("project", project)):
    for key in sorted(set(model) ^ set(other)):
        failures.append(f"{' '.join(key)} is timed in only one of the model and the {name} run")

# CHECKS
# Setup is signed off at SS, hold at SS and FF.
columns = [("setup", "ss"), ("hold", "ss"), ("hold", "ff")]
rows = []
worst = {"optimism": 0.0, "pessimism": 0.0, "resolution": 0.0}
ports = list(dict.fromkeys(key[:3] for key in model))
for edge, port, direction in ports:
    cells = []
    for check, corner in columns:
        key = (edge, port, direction, check, corner)
        if key not in model:
            failures.append(f"{port} has no {check} slack at {corner.upper()}")
            cells.append("missing")
            continue
        values = (model[key], flat.get(key), project.get(key))
        if None in values:
            if any(value is not None for value in values):
                failures.append(f"{port} {check} at {corner.upper()}: a path in only some of the runs")
            cells.append("no path")
            continue
        own, reference, signed = values
        difference = own - reference
        worst["optimism"] = max(worst["optimism"], difference)
        worst["pessimism"] = max(worst["pessimism"], -difference)
        worst["resolution"] = max(worst["resolution"], abs(reference - signed))
        if difference > args.optimism:
            failures.append(f"{port} {check} at {corner.upper()}: model {own:.1f} ps above flat {reference:.1f} ps")
        if -difference > args.pessimism:
            failures.append(f"{port} {check} at {corner.upper()}: model {own:.1f} ps far below flat {reference:.1f} ps")
        if abs(reference - signed) > args.resolution:
            failures.append(f"{port} {check} at {corner.upper()}: standalone constraints give {reference:.1f} ps, "
                            f"the project's {signed:.1f} ps")
        cells.append(f"{reference:.1f} / {own:.1f}")
    rows.append([edge, port, direction, *cells])

# TABLE
header = ["Edge", "Port", "Direction", *[f"{check.capitalize()} {corner.upper()}, flat / model" for check, corner in columns]]
widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
rule = "  ".join("=" * width for width in widths)
lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)) for row in rows]
lines.append(rule)
with open(args.output, "w") as output:
    output.write("\n".join(line.rstrip() for line in lines) + "\n")
print("\n".join(lines))
print(f"model above flat by at most {worst['optimism']:.1f} ps, below by at most {worst['pessimism']:.1f} ps; "
      f"standalone and project constraints within {worst['resolution']:.1f} ps")
for failure in failures:
    print(f"FAIL {failure}")
print("views check: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
