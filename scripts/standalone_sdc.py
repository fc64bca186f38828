import argparse
import csv
import re
import sys

import speed_grade

parser = argparse.ArgumentParser(description="Write a mode's constraints for a plain timing session, with the port "
                                             "budgets resolved to numbers from the routed block's clock arrivals.")
parser.add_argument("sdc", help="the project's constraints of one mode")
parser.add_argument("--arrivals", required=True, help="reference registers and their arrivals at one corner")
parser.add_argument("--mode", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--grade", help="speed grade of constraints/uoc_grades.tcl (default: UOC_GRADE, else 850mhz)")
args = parser.parse_args()


def fail(message):
    print(f"standalone sdc: {message}")
    sys.exit(1)


# REFERENCE ARRIVALS
with open(args.arrivals) as table:
    arrivals = {row["clock"]: row for row in csv.DictReader(table, delimiter="\t")}
if not arrivals:
    fail(f"{args.arrivals} holds no clock")
corners = {row["corner"] for row in arrivals.values()}
if len(corners) != 1:
    fail(f"{args.arrivals} mixes the corners {sorted(corners)}")
corner = corners.pop()

with open(args.sdc) as text:
    lines = text.read().splitlines()

# A delay that counts from a reference register becomes one that counts from the clock edge at the
# port. An input then arrives that much later, and an output is required that much later. OpenSTA
# takes the late arrival of the reference for every -max delay and the early one for every -min.
DELAY = re.compile(r"^(set_(input|output)_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[0-9.]+|\$\w+)\s+(.*)$")
REFERENCE = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
CELLS = re.compile(r"^set\s+(\w+)\s+\[get_cells\s+(.*)\]\s*$")

grade_figures = speed_grade.figures(args.grade)
references = {}
inner = set()
body = []
arrival_note_written = False
for number, line in enumerate(lines, 1):
    stripped = line.strip()
    if stripped == "source /opt/signoff/sdc.tcl":
        continue
    # The grade's figures are written out, so that the constraints stand alone.
    if stripped == speed_grade.SOURCE_LINE:
        body.extend(speed_grade.set_lines(args.grade))
        continue

    match = REFERENCE.match(stripped)
    if match:
        variable, clock = match.groups()
        if clock not in arrivals:
            fail(f"line {number}: no arrival of {clock} at {corner.upper()}")
        references[variable] = clock
        if not arrival_note_written:
            body.append("# CLOCK ARRIVALS")
            body.append(f"# Budgets count from the mean clock arrival at the block's registers. They are given here")
            body.append(f"# from the clock edge at the port, with the arrivals at {corner.upper()} of the register near the mean")
            body.append(f"# that sign-off counted from:")
            for name, row in sorted(arrivals.items()):
                body.append(f"# {name} at {row['pin']}, early {float(row['early_ps']):.1f} ps, "
                            f"late {float(row['late_ps']):.1f} ps.")
            body.append("# Clocks are propagated through the block's own tree.")
            body.append("set_propagated_clock [all_clocks]")
            arrival_note_written = True
        continue

    match = DELAY.match(stripped)
    if match:
        command, direction, variable, side, value, rest = match.groups()
        if variable not in references:
            fail(f"line {number}: ${variable} does not come from at_mean_arrival")
        clock = references[variable]
        early = float(arrivals[clock]["early_ps"])
        late = float(arrivals[clock]["late_ps"])
        latency = late if side == "-max" else early
        budget = speed_grade.resolve(value, grade_figures)
        delay = budget + latency if direction == "input" else budget - latency
        body.append(f"{command} -clock {clock} {side} {delay:.1f} {rest}")
        continue

    # The crossing exceptions name registers inside the block. Where the block is read as its
    # Liberty model those are missing, and an exception with an empty -from would cover every path,
    # so each one is applied only where its registers exist.
    match = CELLS.match(stripped)
    if match:
        variable, pattern = match.groups()
        inner.add(variable)
        body.append(f"set {variable} [get_cells -quiet {pattern}]")
        continue
    used = [name for name in re.findall(r"\$(\w+)", stripped) if name in inner]
    if used and not stripped.startswith("#"):
        condition = " && ".join(f"[llength ${name}]" for name in dict.fromkeys(used))
        body.append(f"if {{{condition}}} {{ {stripped} }}")
        continue

    if re.search(r"\$(\w+)", stripped) and any(f"${name}" in stripped for name in references):
        fail(f"line {number}: a use of a reference arrival that this script cannot resolve: {stripped}")
    body.append(line)

text = "\n".join(body) + "\n"
for leftover in ("at_mean_arrival", "mean_clock_arrival", "/opt/signoff", "{*}$"):
    if leftover in text:
        fail(f"'{leftover}' is still in the written constraints")
if not references:
    fail(f"{args.sdc} has no port budget that counts from a clock arrival")

header = (f"# Generated by make views from the {args.mode} constraints and the routed layout at {corner.upper()}; "
          "do not edit.\n")
with open(args.output, "w") as output:
    output.write(header + text)
print(f"standalone sdc: {args.mode} at {corner.upper()}, {len(references)} clock references resolved, "
      f"{len(inner)} groups of inner registers guarded, written to {args.output}")
