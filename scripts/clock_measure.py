import argparse
import collections
import csv
import glob
import json
import os
import re
import statistics
import sys

parser = argparse.ArgumentParser(description="Clock network and hold margin of a routed layout, from the tables of "
                                             "scripts/clock_measure.tcl and the power ratio's work files.")
parser.add_argument("--tables", required=True, help="folder of the router sessions' tables")
parser.add_argument("--corners", default="ss,ff", help="corners timed for insertion and hold")
parser.add_argument("--modes", default="func,shift")
parser.add_argument("--power-corner", default="tt", help="corner of the tree table whose loads split the power")
parser.add_argument("--power-work", required=True, help="work folder of the power ratio")
parser.add_argument("--hold-goal", type=float, default=10.0, help="ps")
parser.add_argument("--worst", type=int, default=20, help="hold ends listed per mode and corner")
parser.add_argument("--output", required=True)
args = parser.parse_args()
corners = args.corners.split(",")
modes = args.modes.split(",")
failures = []
lines = []


def fail(message):
    print(f"clock measure: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_table(path, numbers):
    if not os.path.exists(path):
        fail(f"no table {path}")
    rows = []
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                for key in numbers:
                    row[key] = float(row[key])
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: cannot read line {row}")
            rows.append(row)
    if not rows:
        fail(f"{path} is empty")
    return rows


def table(header, rows, align=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    out = ["  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                     for index, (cell, width) in enumerate(zip(line, widths))) for line in [header] + rows]
    out.insert(1, "  ".join("-" * width for width in widths))
    return out


TREE_NUMBERS = ["level", "fanout", "wire_um", "wire_ff", "pin_ff", "cell_pin_ff", "gate_pin_ff", "sink_pin_ff", "arrival_ps"]
trees = {corner: read_table(f"{args.tables}/tree_{corner}.tsv", TREE_NUMBERS)
         for corner in corners + [args.power_corner]}
sinks = {corner: read_table(f"{args.tables}/sinks_{corner}.tsv", ["level", "arrival_ps"]) for corner in corners}

# TREE
for clock in sorted({row["clock"] for row in trees[corners[0]]}):
    buffers = [row for row in trees[corners[0]] if row["clock"] == clock and row["kind"] in ("buffer", "inverter")]
    if not buffers:
        failures.append(f"{clock} has no clock buffer, so the layout has no clock tree")
if not any(row["region"] == "root_gate" for row in trees[corners[0]]):
    failures.append("no root clock gate was found on any clock")

REGIONS = {"ungated": "ungated", "root_gate": "root gates", "gated": "gated", "load_gate": "load-enable gates",
           "leaf": "leaf", "macro": "macro tree"}
lines.append(f"CLOCK CELLS AND WIRE BY LEVEL (routed wires, extraction at {corners[0].upper()})")
lines.append("Each row counts the cells at one level from the port and the nets they drive; the port row is the "
             "net of the port itself.")
rows = []
totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
for clock in sorted({row["clock"] for row in trees[corners[0]]}):
    groups = collections.defaultdict(list)
    for row in trees[corners[0]]:
        if row["clock"] == clock:
            groups[int(row["level"]), row["region"]].append(row)
    for (level, region), members in sorted(groups.items()):
        masters = collections.Counter(plain(row["master"]).replace("_ASAP7_75t_R", "") for row in members)
        kinds = collections.Counter(row["kind"] for row in members)
        wire = sum(row["wire_um"] for row in members)
        wire_ff = sum(row["wire_ff"] for row in members)
        pin_ff = sum(row["pin_ff"] for row in members)
        rows.append([clock, level, REGIONS.get(region, region),
                     " ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())),
                     ", ".join(f"{count} {master}" for master, count in masters.most_common()),
                     f"{wire:.1f}", f"{wire_ff:.1f}", f"{pin_ff:.1f}"])
        total = totals[clock, REGIONS.get(region, region)]
        total[0] += 0 if region == "ungated" and level == 0 else len(members)
        total[1] += wire
        total[2] += wire_ff
        total[3] += pin_ff
lines += table(["clock", "level", "part", "cells", "cell types", "wire um", "wire fF", "pin fF"], rows)
lines.append("")
lines.append("Totals by part")
lines += table(["clock", "part", "cells", "wire um", "wire fF", "pin fF"],
               [[clock, part, count, f"{wire:.1f}", f"{wire_ff:.1f}", f"{pin_ff:.1f}"]
                for (clock, part), (count, wire, wire_ff, pin_ff) in totals.items()])
lines.append("")

# INSERTION BY ROOT GATE
cells_by_name = {corner: {row["cell"]: row for row in trees[corner]} for corner in corners}


def path_above(corner, name):
    above = []
    row = cells_by_name[corner][name]
    while row["parent"] and row["parent"] in cells_by_name[corner]:
        row = cells_by_name[corner][row["parent"]]
        if row["kind"] != "port":
            above.append(row)
    return list(reversed(above))


for corner in corners:
    lines.append(f"INSERTION AND SPREAD BY ROOT GATE AT {corner.upper()} (arrival midway between early and late, ps)")
    branches = collections.defaultdict(list)
    for row in sinks[corner]:
        branches[row["clock"], row["branch"]].append(row)
    clk_flops = [row["arrival_ps"] for row in sinks[corner] if row["clock"] == "clk" and row["kind"] == "flop"]
    if not clk_flops:
        failures.append(f"no clk flop has an arrival at {corner.upper()}")
        continue
    flop_mean = statistics.mean(clk_flops)
    rows = []
    for (clock, branch), members in sorted(branches.items(), key=lambda item: (item[0][0], item[0][1])):
        times = [row["arrival_ps"] for row in members]
        latest = max(members, key=lambda row: row["arrival_ps"])
        levels = sorted({int(row["level"]) for row in members})
        if branch in cells_by_name[corner]:
            gate = cells_by_name[corner][branch]
            above = path_above(corner, branch)
            gate_clock = above[-1]["arrival_ps"] if above else 0.0
            padding = len(above) - 1
            label = plain(branch).removesuffix(".u_icg")
            below = "-".join(str(level - int(gate["level"])) for level in (levels[0], levels[-1]))
            gate_cells = f"{gate_clock:.1f} / {gate['arrival_ps']:.1f}"
            above_text = f"{len(above)} ({padding} padding)"
        else:
            label = f"free-running {clock}" if branch == "free" else f"{branch} ({clock})"
            gate_cells = "-"
            above_text = "-"
            below = "-".join(str(level) for level in (levels[0], levels[-1]))
        rows.append([label, len(members), gate_cells, above_text, below, f"{min(times):.1f}",
                     f"{statistics.mean(times):.1f}", f"{max(times):.1f}", f"{max(times) - min(times):.1f}",
                     plain(latest["pin"])])
    if not rows:
        failures.append(f"no clock sinks at {corner.upper()}")
    lines += table(["branch", "sinks", "gate CLK / GCLK", "cells above", "levels below", "min", "mean", "max",
                    "spread", "latest pin"], rows)
    macros = [row["arrival_ps"] for row in sinks[corner] if row["kind"] == "macro"]
    if not macros:
        failures.append(f"no macro clock pin has an arrival at {corner.upper()}")
    else:
        leads = [flop_mean - time for time in macros]
        lines.append(f"macro clock pins ahead of the clk flop mean {flop_mean:.1f} ps: {len(macros)} pins, lead min "
                     f"{min(leads):.1f}, mean {statistics.mean(leads):.1f}, max {max(leads):.1f} ps")
    every = [row for row in sinks[corner] if row["clock"] == "clk"]
    latest = max(every, key=lambda row: row["arrival_ps"])
    chain = path_above(corner, latest["parent"]) + [cells_by_name[corner][latest["parent"]]]
    lines.append(f"latest clk pin {plain(latest['pin'])} at {latest['arrival_ps']:.1f} ps, "
                 f"{len(chain)} cells from the port:")
    lines.append("    " + ", ".join(f"{plain(row['cell'])} ({row['master'].replace('_ASAP7_75t_R', '')}) "
                                    f"{row['arrival_ps']:.1f}" for row in chain))
    lines.append("")

# HOLD ENDS
CLASSES = ["scan, other leaf", "scan, same leaf", "macro input", "clock gate enable", "data", "from input port",
           "to output port"]


def read_checks(path):
    if not os.path.exists(path):
        fail(f"no hold report {path}")
    text = re.sub(r"\\([\[\]./$])", r"\1", open(path).read())
    try:
        checks = json.loads(text)["checks"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: cannot read the report: {error}")
    ends = []
    for check in checks:
        try:
            end = {"slack": check["slack"] * 1e12, "endpoint": check["endpoint"], "startpoint": check["startpoint"],
                   "crpr": check.get("crpr", 0.0) * 1e12}
            capture_path = check.get("target_clock_path") or []
            launch_path = check.get("source_clock_path") or []
            end["capture"] = capture_path[-1]["arrival"] * 1e12 if capture_path else None
            end["launch"] = launch_path[-1]["arrival"] * 1e12 if launch_path else None
            data = check["source_path"]
            end_cell = data[-1].get("cell", "")
            if "/" not in check["endpoint"]:
                kind = "to output port"
            elif "/" not in check["startpoint"]:
                kind = "from input port"
            elif end_cell.startswith("fakeram"):
                kind = "macro input"
            elif end_cell.startswith("ICG"):
                kind = "clock gate enable"
            elif check["endpoint"].endswith("/SI"):
                same = capture_path and launch_path and capture_path[-1]["net"] == launch_path[-1]["net"]
                kind = "scan, same leaf" if same else "scan, other leaf"
            else:
                kind = "data"
            end["class"] = kind
        except (KeyError, IndexError, TypeError) as error:
            fail(f"{path}: cannot read a check ({error}): {str(check)[:200]}")
        ends.append(end)
    return ends


counts = {}
for mode in modes:
    for corner in corners:
        worst = read_checks(f"{args.tables}/hold_{mode}_{corner}_worst.json")
        if not worst:
            failures.append(f"no hold check in {mode} at {corner.upper()}")
            continue
        worst.sort(key=lambda end: end["slack"])
        lines.append(f"WORST HOLD ENDS, {mode} at {corner.upper()} (ps; skew is capture less launch, CRPR credit apart)")
        rows = []
        for end in worst[:args.worst]:
            launch = "-" if end["launch"] is None else f"{end['launch']:.1f}"
            capture = "-" if end["capture"] is None else f"{end['capture']:.1f}"
            skew = "-" if None in (end["launch"], end["capture"]) else f"{end['capture'] - end['launch']:.1f}"
            rows.append([f"{end['slack']:.1f}", end["endpoint"], end["startpoint"], launch, capture, skew,
                         f"{-end['crpr']:.1f}", end["class"]])
        lines += table(["slack", "endpoint", "startpoint", "launch", "capture", "skew", "CRPR", "class"], rows)
        lines.append("")
        below = read_checks(f"{args.tables}/hold_{mode}_{corner}_below.json")
        if worst[0]["slack"] < args.hold_goal and not below:
            failures.append(f"{mode} at {corner.upper()}: the worst end is under {args.hold_goal:g} ps, "
                            "but the list of ends under it is empty")
        counts[mode, corner] = (collections.Counter(end["class"] for end in below),
                                collections.Counter(end["class"] for end in below if end["slack"] < 0),
                                worst[0]["slack"])

lines.append(f"HOLD ENDS BELOW +{args.hold_goal:g} PS (one path to an end; below 0 ps in parentheses)")
rows = []
for (mode, corner), (under, violating, slack) in counts.items():
    rows.append([mode, corner.upper(), f"{slack:.1f}"] +
                [f"{under[kind]} ({violating[kind]})" for kind in CLASSES] + [sum(under.values())])
lines += table(["mode", "corner", "worst"] + CLASSES + ["all"], rows)
lines.append("")

# CLOCK POWER
# The power ratio's per-instance figures of its workload run, with the switching of each clock
# cell split by the wire and pin load of the net it drives, at the power corner.
report_path = os.path.join(args.power_work, "power_ratio.rpt")
if not os.path.exists(report_path):
    fail(f"no power report {report_path}")
report = open(report_path).read()
parts = {}
run = None
for line in report.splitlines():
    if line.startswith("workload") or line.startswith("idle"):
        run = line.split()[0]
    found = re.match(r"^(?:workload|idle)?\s+(.+?)\s+(\d+) cells\s+([\d.]+) mW \(\s*[\d.]+%: internal ([\d.]+), "
                     r"switching ([\d.]+), leakage ([\d.]+)\)$", line)
    if found and run:
        parts[run, found.group(1)] = [int(found.group(2))] + [float(value) for value in found.groups()[2:]]
clock_parts = [name for (run, name) in parts if run == "workload" and ("tree" in name or "clock" in name or
                                                                      "flops" in name)]
if not clock_parts or ("workload", "clock tree behind gates") not in parts:
    fail(f"{report_path} holds no clock parts")

instance_files = sorted(glob.glob(os.path.join(args.power_work, "power_workload_*.instances.json")),
                        key=os.path.getmtime)
class_files = sorted(glob.glob(os.path.join(args.power_work, "power_workload_*.classes.tsv")), key=os.path.getmtime)
if not instance_files or not class_files:
    fail(f"no per-instance power of the workload run in {args.power_work}")
text = re.sub(r"\\([\[\]./$])", r"\1", open(instance_files[-1]).read())
instances = {entry["name"]: entry for entry in json.loads(text)}
classes = {}
with open(class_files[-1]) as file:
    for line in file:
        fields = line.rstrip("\n").split("\t")
        classes[fields[0]] = fields[1:]
loads = {plain(row["cell"]): row for row in trees[args.power_corner] if row["kind"] != "port"}

split = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
for name, entry in classes.items():
    if entry[0] not in ("clock_tree", "clock_gate"):
        continue
    label = "clock gates" if entry[0] == "clock_gate" else (
        "clock tree behind gates" if entry[1:] == ["gated"] else f"{entry[1]} tree to {entry[2].replace('+', ' and ')}")
    if name not in instances:
        fail(f"no power figure for clock cell {name}")
    if name not in loads:
        fail(f"clock cell {name} of the power run is not in the tree of the layout")
    load = loads[name]
    total = load["wire_ff"] + load["pin_ff"]
    switching = instances[name]["switching"] * 1000
    share = load["wire_ff"] / total if total else 0.0
    cell_share = load["cell_pin_ff"] / total if total else 0.0
    part = split[label]
    part[0] += 1
    part[1] += instances[name]["internal"] * 1000
    part[2] += switching * share
    gate_share = load["gate_pin_ff"] / total if total else 0.0
    part[3] += switching * gate_share
    part[4] += switching * (cell_share - gate_share)
    part[5] += switching * (1 - share - cell_share)
    part[6] += switching

lines.append(f"CLOCK NETWORK POWER ({report.splitlines()[0]})")
rows = []
for name in clock_parts:
    full = parts["workload", name]
    idle = parts.get(("idle", name))
    if idle is None:
        failures.append(f"{report_path}: no idle figure for {name}")
        continue
    rows.append([name, full[0], f"{full[1]:.3f}", f"{full[2]:.3f}", f"{full[3]:.3f}", f"{idle[1]:.3f}"])
lines += table(["part", "cells", "full load mW", "internal", "switching", "idle mW"], rows)
lines.append("")
lines.append(f"Switching of the clock cells at full load split by the load of the nets they drive "
             f"(extraction at {args.power_corner.upper()}, pin loads at their largest)")
rows = []
for name, (count, internal, wire, gate_pins, buffer_pins, sink_pins, switching) in split.items():
    reported = parts["workload", name]
    if count != reported[0] or abs(switching - reported[3]) > 0.002:
        failures.append(f"{name}: {count} cells and {switching:.3f} mW switching from the instances, "
                        f"the report has {reported[0]} and {reported[3]:.3f}")
    rows.append([name, count, f"{internal:.3f}", f"{wire:.3f}", f"{gate_pins:.3f}", f"{buffer_pins:.3f}",
                 f"{sink_pins:.3f}", f"{switching:.3f}"])
lines += table(["part", "cells", "internal", "wire", "gate pins", "buffer pins", "sink pins", "switching mW"], rows)
lines.append(f"per-instance figures from {os.path.basename(instance_files[-1])}")

lines += [f"FAIL {failure}" for failure in failures] or ["PASS"]
text = "\n".join(lines) + "\n"
print(text, end="")
with open(args.output, "w") as output:
    output.write(text)
sys.exit(1 if failures else 0)
