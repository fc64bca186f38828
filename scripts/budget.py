#!/usr/bin/env python3
"""Sort the failing ends of a timing report into classes, for the budget of a speed grade.

Reads the full path reports that flow/uoc_1ghz/budget.tcl writes (one path per failing end) and
counts the ends by class: start and end unit, with ports, macro pins and clock gates apart. For
each class it gives the worst slack, the logic depth, the share of the data path that is wire, the
threshold mix of the path's cells, and the worst path. A report that cannot be read in full stops
the script with an error.
"""
import argparse
import collections
import re
import statistics
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("reports", nargs="+", help="path reports, paths_MODE_CORNER_KIND.rpt")
parser.add_argument("--summary", action="append", default=[], help="summary_MODE.txt with the counts of failing ends")
parser.add_argument("--tag-macro", default="fakeram7_64x256")
parser.add_argument("--op-macro", default="fakeram_256x64")
parser.add_argument("--near", type=float, required=True, help="setup margin in ps under which the reports list ends")
parser.add_argument("--near-hold", type=float, default=20.0, help="hold margin in ps under which ends are counted")
parser.add_argument("--output", required=True)
parser.add_argument("--target", default="uoc-1ghz-budget", help="make target named in the report's first line")
args = parser.parse_args()


def fail(message):
    print(f"budget: {message}")
    sys.exit(1)


ROW = re.compile(r"^\s*(?:(\d+)\s+([-\d.]+)\s+)?([-\d.]+)?\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
PORT_ROW = re.compile(r"^\s*(?:(\d+)\s+([-\d.]+)\s+)?([-\d.]+)?\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\((in|out)\)\s*$")


def unit(name):
    first = name.split(".")[0]
    return first[2:] if first.startswith("u_") else first


def bus(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def vt_of(cell):
    if cell.endswith("_SL"):
        return "SLVT"
    if cell.endswith("_L"):
        return "LVT"
    if cell.endswith("_R"):
        return "RVT"
    return "macro"


def parse(path_text, source):
    start = re.search(r"^Startpoint: (\S+)(?:\s+\((.*?)\))?", path_text, re.M | re.S)
    end = re.search(r"^Endpoint: (\S+)(?:\s+\((.*?)\))?", path_text, re.M | re.S)
    slack = re.search(r"^\s*([-\d.]+)\s+slack \((VIOLATED|MET)\)", path_text, re.M)
    arrival = re.search(r"^\s*([-\d.]+)\s+data arrival time", path_text, re.M)
    if not (start and end and slack and arrival):
        fail(f"{source}: a path without start, end, arrival or slack:\n{path_text[:400]}")
    start_name, start_kind = start.group(1), start.group(2) or ""
    end_name, end_kind = end.group(1), end.group(2) or ""
    lines = path_text.splitlines()
    # The data path starts at the launching register's clock pin, or at an input port.
    rows = []
    launch = None
    for line in lines:
        if "data arrival time" in line:
            break
        match = ROW.match(line) or PORT_ROW.match(line)
        if not match:
            continue
        fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
        rows.append((fanout is not None, float(delay), float(time), pin, cell))
    if not rows:
        fail(f"{source}: no rows in the path to {end_name}")
    if "input port" in start_kind:
        index = next((i for i, row in enumerate(rows) if row[3] == start_name), None)
        launch_time = None
        for line in lines:
            found = re.match(r"^\s+([-\d.]+)\s+([-\d.]+)\s+[v^]\s+input external delay", line)
            if found:
                launch_time = float(found.group(2)) - float(found.group(1))
        if index is None or launch_time is None:
            fail(f"{source}: input port {start_name} without its row or external delay")
    else:
        index = next((i for i, row in enumerate(rows) if row[3].startswith(start_name + "/")), None)
        if index is None:
            fail(f"{source}: no clock pin of {start_name}")
        launch_time = rows[index][2]
    launch = launch_time
    data = rows[index:]
    cells = [row for row in data if row[0]]
    loads = [row for row in data[1:] if not row[0]]
    wire = sum(row[1] for row in loads)
    total = float(arrival.group(1)) - launch
    capture_cell = rows[-1][4]
    return {
        "start": start_name, "start_kind": start_kind, "end": end_name, "end_kind": end_kind,
        "slack": float(slack.group(1)), "violated": slack.group(2) == "VIOLATED", "arrival": float(arrival.group(1)), "launch": launch,
        "depth": max(len(cells) - (0 if "input port" in start_kind else 1), 0),
        "wire": wire, "data": total,
        "vts": collections.Counter(vt_of(row[4]) for row in cells[(0 if "input port" in start_kind else 1):]),
        "end_cell": capture_cell, "end_pin": rows[-1][3],
    }


def start_class(path):
    if "input port" in path["start_kind"]:
        return f"port {bus(path['start'])}"
    return f"{unit(path['start'])} registers"


def end_class(path):
    if "output port" in path["end_kind"]:
        return f"port {bus(path['end'])}"
    cell = path["end_cell"]
    if cell == args.tag_macro:
        return f"tag macro pins ({bus(path['end_pin'].split('/')[-1])})"
    if cell == args.op_macro:
        return f"data macro pins ({bus(path['end_pin'].split('/')[-1])})"
    if cell.startswith("ICG"):
        return "clock gate enables"
    name = path["end"]
    if name.startswith("u_apb_registers.count["):
        return "apb_registers counters"
    return f"{unit(name)} registers"


classes = collections.defaultdict(list)
counts = {}
near = {}
for report in args.reports:
    found = re.search(r"paths_(\w+?)_(ss|ff)_(max|min)\.rpt$", report)
    if not found:
        fail(f"{report} is not named paths_MODE_CORNER_KIND.rpt")
    mode, corner, kind = found.groups()
    with open(report) as text:
        body = text.read()
    pieces = [piece for piece in re.split(r"(?=^Startpoint: )", body, flags=re.M) if piece.strip()]
    if pieces and not pieces[0].startswith("Startpoint: "):
        if pieces[0].strip() != "No paths found.":
            fail(f"{report}: text before the first path: {pieces[0][:200]}")
        pieces = pieces[1:]
    paths = [parse(piece, report) for piece in pieces]
    counts[(mode, corner, kind)] = sum(1 for path in paths if path["violated"])
    near[(mode, corner, kind)] = len(paths) - counts[(mode, corner, kind)]
    margin = args.near if kind == "max" else args.near_hold
    paths = [path for path in paths if path["violated"] or path["slack"] < margin]
    near[(mode, corner, kind)] = len(paths) - counts[(mode, corner, kind)]
    for path in paths:
        classes[(mode, corner, kind, start_class(path), end_class(path))].append(path)

# The summaries' counts of failing ends must equal the paths read.
for summary in args.summary:
    with open(summary) as text:
        body = text.read()
    mode = re.search(r"^mode (\w+)", body, re.M)
    if not mode:
        fail(f"{summary} names no mode")
    for corner, kind, number in re.findall(r"^(ss|ff) (max|min) failing (\d+)", body, re.M):
        key = (mode.group(1), corner, kind)
        if key not in counts:
            fail(f"{summary}: no report was given for {' '.join(key)}")
        if counts[key] != int(number):
            fail(f"{summary}: {number} failing ends at {' '.join(key)}, but {counts[key]} paths were read")

lines = [f"# Failing ends by class, generated by scripts/budget.py through make {args.target}; do not edit.", ""]
lines.append("Failing ends read: " + ", ".join(f"{mode} {corner.upper()} {'setup' if kind == 'max' else 'hold'} {count}"
                                               for (mode, corner, kind), count in sorted(counts.items())))
lines.append(f"Ends within {args.near:g} ps of failing setup or {args.near_hold:g} ps of failing hold: "
             + ", ".join(f"{mode} {corner.upper()} {'setup' if kind == 'max' else 'hold'} {count}"
                         for (mode, corner, kind), count in sorted(near.items())))
lines.append("A class's ends count those that fail, and those within the margin in brackets.")
lines.append("")
header = (f"{'mode':5} {'check':5} {'class (start -> end)':74} {'ends':>11} {'worst':>7} {'depth':>9} "
          f"{'wire%':>9} {'data ps':>7} {'RVT/LVT/SLVT %':>15}")
lines.append(header)
lines.append("-" * len(header))
order = sorted(classes.items(), key=lambda item: min(path["slack"] for path in item[1]))
for (mode, corner, kind, start, end), paths in order:
    worst = min(paths, key=lambda path: path["slack"])
    depths = [path["depth"] for path in paths]
    shares = [100.0 * path["wire"] / path["data"] for path in paths if path["data"] > 0]
    vts = collections.Counter()
    for path in paths:
        vts.update(path["vts"])
    total = sum(vts[vt] for vt in ("RVT", "LVT", "SLVT")) or 1
    mix = "/".join(f"{100.0 * vts[vt] / total:.0f}" for vt in ("RVT", "LVT", "SLVT"))
    check = "setup" if kind == "max" else f"hold {corner.upper()}"
    failing = sum(1 for path in paths if path["violated"])
    ends = f"{failing} ({len(paths) - failing})"
    lines.append(f"{mode:5} {check:5} {start + ' -> ' + end:74} {ends:>11} {worst['slack']:7.1f} "
                 f"{min(depths):3d}-{max(depths):<3d}  {min(shares):3.0f}-{max(shares):<3.0f} "
                 f"{worst['data']:7.1f} {mix:>15}")
lines.append("")
lines.append("Worst path of each class")
lines.append("")
for (mode, corner, kind, start, end), paths in order:
    worst = min(paths, key=lambda path: path["slack"])
    vts = worst["vts"]
    lines.append(f"{start} -> {end}: {worst['start']} -> {worst['end']}, slack {worst['slack']:.1f} ps, "
                 f"launch {worst['launch']:.1f} ps, data {worst['data']:.1f} ps of which wire {worst['wire']:.1f} ps, "
                 f"{worst['depth']} cells ({', '.join(f'{vt} {vts[vt]}' for vt in ('RVT', 'LVT', 'SLVT') if vts[vt])})")
with open(args.output, "w") as output:
    output.write("\n".join(lines) + "\n")
print("\n".join(lines[:len(order) + 8]))
