#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

import speed_grade

parser = argparse.ArgumentParser(description="Standard-cell power of the idle run against the sustained workload, from the activity of a gate-level simulation.")
parser.add_argument("--netlist", required=True, help="placed or routed netlist of the block")
parser.add_argument("--def", dest="def_file", help="placement of that netlist, for wires estimated from it")
parser.add_argument("--spef", help="extracted parasitics of that netlist, used in place of the DEF")
parser.add_argument("--sdc", default="constraints/uoc_func.sdc")
parser.add_argument("--work", default="build/power")
parser.add_argument("--max-ratio", type=float, default=0.15, help="idle over full-load power")
parser.add_argument("--min-annotated", type=float, default=0.90, help="share of pins that the activity annotates")
parser.add_argument("--idle-activity", choices=["idle", "workload"], default="idle",
                    help="the run whose activity stands for idle")
parser.add_argument("--report", help="also write the report to this file")
parser.add_argument("--simulator", required=True, help="command that runs the bench from a file list and plusargs")
parser.add_argument("--scope", default="power_tb/bench/dut", help="the block's instance in the dump")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
library_dir = os.path.join(platform, "lib/NLDM")
work = args.work
os.makedirs(work, exist_ok=True)
started = time.time()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def digest(paths, extra=""):
    hashed = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as data:
            hashed.update(data.read())
    return hashed.hexdigest()


# TYPICAL LIBRARIES
# Every threshold flavour of every cell group, at the corner that the sign-off power uses.
groups = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
          "SIMPLE": "211120.lib.gz", "SEQ": "220123.lib"}
cell_libraries = [os.path.join(library_dir, f"asap7sc7p5t_{group}_{vt}_TT_nldm_{suffix}")
                  for vt in ("RVT", "LVT", "SLVT") for group, suffix in groups.items()]
macro_libraries = [os.path.join(library_dir, name) for name in ("fakeram_256x64.lib", "fakeram7_64x256.lib")]
macro_models = ["tb/macros/fakeram_256x64.sv", "tb/macros/fakeram7_64x256.sv"]


# CELL MODELS
# Zero-delay models written from the Liberty functions. The dump then names each instance pin,
# as the power analysis looks pins up by name.
def liberty_cells(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as data:
        text = data.read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        if match.group(1) not in wanted:
            continue
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        cells[match.group(1)] = text[match.end():position - 1]
    return cells


def groups_of(body, kind):
    found = []
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % kind, body):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(body, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        found.append((match.group(1).replace('"', "").strip(), body[match.end():position - 1]))
    return found


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^;\"]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def own_level(body):
    # Attributes of the group itself, without those of its subgroups.
    text, depth = [], 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            text.append(character)
    return "".join(text)


def expression(function):
    function = function.replace("!", "~").replace("*", "&").replace("+", "|")
    function = re.sub(r"\b([01])\b", r"1'b\1", function)
    return re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", function)


def cell_model(name, body):
    pins = []
    for pin_name, pin_body in groups_of(body, "pin"):
        level = own_level(pin_body)
        direction = attribute(level, "direction")
        if direction in ("input", "output"):
            pins.append((pin_name, direction, attribute(level, "function") or attribute(level, "state_function")))
    lines = [f"module {name} ({', '.join(pin for pin, _, _ in pins)});"]
    lines += [f"  {direction} {pin};" for pin, direction, _ in pins]

    gating = attribute(own_level(body), "clock_gating_integrated_cell")
    flops = groups_of(body, "ff")
    latches = groups_of(body, "latch")
    if gating:
        # The integrated clock gate is written by hand: its Liberty view is a state table.
        if gating != "latch_posedge_precontrol":
            fail(f"{name}: clock gate of kind {gating} has no model")
        lines += ["  reg IQ;", "  always_latch if (!CLK) IQ = ENA | SE;"]
    for state, group in flops:
        true_state, false_state = [part.strip() for part in state.split(",")]
        level = own_level(group)
        clock = attribute(level, "clocked_on")
        event = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
        clear, preset = attribute(level, "clear"), attribute(level, "preset")
        lines.append(f"  reg {true_state};")
        lines.append(f"  wire {false_state} = ~{true_state};")
        sensitivity, body_lines = [event], []
        if clear:
            lines.append(f"  wire clear_active = {expression(clear)};")
            sensitivity.append("posedge clear_active")
            body_lines.append(f"if (clear_active) {true_state} <= 1'b0; else")
        if preset:
            lines.append(f"  wire preset_active = {expression(preset)};")
            sensitivity.append("posedge preset_active")
            body_lines.append(f"if (preset_active) {true_state} <= 1'b1; else")
        body_lines.append(f"{true_state} <= {expression(attribute(level, 'next_state'))};")
        lines.append(f"  always @({' or '.join(sensitivity)}) " + " ".join(body_lines))
    for state, group in latches:
        true_state, false_state = [part.strip() for part in state.split(",")]
        level = own_level(group)
        lines.append(f"  reg {true_state};")
        lines.append(f"  wire {false_state} = ~{true_state};")
        lines.append(f"  always_latch if ({expression(attribute(level, 'enable'))}) {true_state} = "
                     f"{expression(attribute(level, 'data_in'))};")
    if not gating and (groups_of(body, "statetable") or len(flops) + len(latches) > 1):
        fail(f"{name}: sequential view not modelled")

    for pin, direction, function in pins:
        if direction == "output":
            if function is None:
                fail(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


with open(args.netlist) as netlist:
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist.read(), re.M))
models_file = os.path.join(work, "cells.v")
models_key = digest(cell_libraries, " ".join(sorted(used)) + open(__file__).read())
if not os.path.exists(models_file + ".key") or open(models_file + ".key").read() != models_key:
    models = {}
    for library in cell_libraries:
        for name, body in liberty_cells(library, used - set(models)).items():
            models[name] = cell_model(name, body)
    # Taps, fill and decaps have no Liberty view and no signal pin.
    for name in used - set(models):
        if re.match(r"(TAPCELL|FILLER|DECAP)", name):
            models[name] = f"module {name} ();\nendmodule\n"
    missing = used - set(models)
    if missing:
        fail(f"no Liberty view of {', '.join(sorted(missing))}")
    with open(models_file, "w") as output:
        output.write("`timescale 1ns/1ps\n\n")
        output.write("\n".join(models[name] for name in sorted(models)))
    with open(models_file + ".key", "w") as key:
        key.write(models_key)
print(f"cell models: {len(used)} cells from the typical Liberty in {models_file}")


# SIMULATION
# The bench runs its workload and idle tests on the netlist from a top of its own that dumps the
# block's pins over a window of each run, at the clock period of the SDC. The simulator is given
# as a command that takes the file list and the plusargs.
with open(args.sdc) as sdc:
    period = re.search(r"create_clock\s+-name\s+clk\s+-period\s+([\d.]+|\$\w+)", sdc.read())
if not period:
    fail(f"{args.sdc} gives no period for clk")
# A period named by the speed grade's table comes from the grade that UOC_GRADE names.
period_ns = speed_grade.resolve(period.group(1), speed_grade.figures()) / 1000.0

bench_files = ["tb/uoc_tb_pkg.sv", "tb/uoc_tb.sv", "tb/power_tb.sv"] + macro_models + [models_file, args.netlist]
file_list = os.path.join(work, "bench.f")
with open(file_list, "w") as listing:
    listing.write("\n".join(bench_files) + "\n")


def bench_run(test, extra):
    activity = os.path.join(work, f"{test}.vcd")
    log = os.path.join(work, f"{test}.log")
    with open(log, "w") as output:
        code = subprocess.run(shlex.split(args.simulator) + [file_list, f"+test={test}", f"+period_ns={period_ns}",
                               f"+activity={activity}"] + extra, stdout=output, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if code or "BENCH PASS" not in text or "BENCH FAIL" in text:
        fail(f"the {test} run failed on the netlist, see {log}")
    window = re.search(r"^ACTIVITY window ([\d.]+) ([\d.]+)", text, re.M)
    if not window:
        fail(f"the {test} run never closed its window, see {log}")
    figures = dict(re.findall(r"^FIGURE (\w+) ([\d.]+)", text, re.M))
    return activity, round(float(window.group(1)) * 1000), round(float(window.group(2)) * 1000), figures


# The dump runs on to the end of the test. It is cut at the window's end, where a last time stamp
# closes it, so that the analysis averages over the window alone.
def close_window(path, start_ps, end_ps):
    with open(path, "rb+") as dump:
        header = dump.read(1 << 24)
        first = re.search(rb"\$enddefinitions.*?\n#(\d+)\n", header, re.S)
        if not first or int(first.group(1)) != start_ps:
            fail(f"{path} does not open at the window's start {start_ps} ps")
        size = dump.seek(0, os.SEEK_END)

        def stamp_at_or_after(offset):
            while True:
                dump.seek(offset)
                chunk = dump.read(1 << 16)
                found = re.search(rb"\n#(\d+)\n", chunk)
                if found:
                    return int(found.group(1)), offset + found.start() + 1
                if len(chunk) < 1 << 16:
                    return None, size
                offset += len(chunk) - 32

        low, high = first.end(), size
        while low < high:
            middle = (low + high) // 2
            stamp, position = stamp_at_or_after(middle)
            if stamp is None or stamp >= end_ps:
                high = middle
            else:
                low = middle + 1
        _, cut = stamp_at_or_after(low)
        dump.truncate(cut)
        dump.seek(cut)
        dump.write(f"#{end_ps}\n".encode())


key_file = os.path.join(work, "runs.key")
runs_key = digest(bench_files, f"{args.simulator} {period_ns}")
if os.path.exists(key_file) and open(key_file).read() == runs_key:
    windows = json.load(open(os.path.join(work, "windows.json")))
else:
    workload_activity, start_ps, end_ps, figures = bench_run("workload", [])
    for name, value in (("stream_start_ns", start_ps), ("stream_end_ns", end_ps)):
        if abs(float(figures.get(name, -1.0)) * 1000 - value) > 100:
            fail(f"the dump window misses the bench's {name} {figures.get(name)}")
    close_window(workload_activity, start_ps, end_ps)
    idle_activity, idle_start_ps, idle_end_ps, _ = bench_run("idle", [f"+window_ns={(end_ps - start_ps) / 1000.0}"])
    close_window(idle_activity, idle_start_ps, idle_end_ps)
    windows = {"workload": [start_ps, end_ps], "idle": [idle_start_ps, idle_end_ps]}
    json.dump(windows, open(os.path.join(work, "windows.json"), "w"))
    with open(key_file, "w") as key:
        key.write(runs_key)
for test, (start_ps, end_ps) in windows.items():
    print(f"activity: {test} window {start_ps / 1000:.1f} to {end_ps / 1000:.1f} ns "
          f"({(end_ps - start_ps) / 1000 / period_ns:.0f} cycles of {period_ns * 1000:.0f} ps)")


# POWER
# One analysis script for both runs, on the same netlist, wires and typical corner.
def analysis(test):
    environment = dict(os.environ, POWER_LIBS=" ".join(cell_libraries + macro_libraries),
                       POWER_NETLIST=args.netlist, POWER_SDC=args.sdc, POWER_SCOPE=args.scope,
                       POWER_ACTIVITY=os.path.join(work, f"{test}.vcd"))
    inputs = [args.netlist, args.sdc, environment["POWER_ACTIVITY"], "scripts/power_ratio.tcl", "flow/settings.tcl",
              speed_grade.TABLE]
    if args.def_file:
        environment["POWER_DEF"] = args.def_file
        inputs.append(args.def_file)
    if args.spef:
        environment["POWER_SPEF"] = args.spef
        inputs.append(args.spef)

    # Results are kept under the hash of their inputs, so that a run on other inputs leaves them.
    analysis_key = digest(inputs, args.scope + " " + speed_grade.grade_name())
    output = environment["POWER_OUTPUT"] = os.path.join(work, f"power_{test}_{analysis_key[:12]}")
    if os.path.exists(output + ".done"):
        return output, None
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/power_ratio.tcl"]
    return output, subprocess.Popen(command, env=environment, stdout=open(output + ".log", "w"), stderr=subprocess.STDOUT)


jobs = {test: analysis(test) for test in {"workload", args.idle_activity}}
for test, (output, process) in jobs.items():
    if process is None:
        continue
    if process.wait():
        fail(f"the power analysis of the {test} run failed, see {output}.log")
    open(output + ".done", "w").close()


def results(test):
    output = jobs[test][0]
    summary = dict(line.rstrip("\n").split("\t") for line in open(output + ".summary.tsv"))
    groups = json.load(open(output + ".groups.json"))
    # Instance names come escaped, which JSON does not allow.
    text = re.sub(r"\\([\[\]./$])", r"\1", open(output + ".instances.json").read())
    instances = {entry["name"]: entry for entry in json.loads(text)}
    classes = {}
    for line in open(output + ".classes.tsv"):
        fields = line.rstrip("\n").split("\t")
        classes[re.sub(r"\\([\[\]./$])", r"\1", fields[0])] = " ".join(fields[1:])
    return summary, groups, instances, classes


with gzip.open(cell_libraries[0], "rt") as library:
    voltage = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", library.read()).group(1))
measured = {}
root_power = {}
failures = []
lines = []
for test in ("workload", "idle"):
    summary, groups, instances, classes = results(args.idle_activity if test == "idle" else "workload")
    annotated = int(summary.get("annotation_vcd", 0))
    share = annotated / max(1, annotated + int(summary.get("annotation_unannotated", 0)))
    cells = {field: sum(groups[group][field] for group in ("Sequential", "Combinational", "Clock")) * 1000
             for field in ("internal", "switching", "leakage", "total")}
    measured[test] = cells["total"]
    root_power[test] = 0.5 * float(summary["clock_root_farad"]) * voltage ** 2 * float(summary["clock_root_density"]) * 1000
    lines.append(f"{test:8s} standard cells {cells['total']:8.3f} mW (internal {cells['internal']:.3f}, "
                 f"switching {cells['switching']:.3f}, leakage {cells['leakage']:.3f}), "
                 f"macros {groups['Macro']['total'] * 1000:.3f} mW apart")
    lines.append(f"         clk port net {float(summary['clock_root_farad']) * 1e15:.1f} fF, {root_power[test]:.3f} mW "
                 f"at its activity, in neither figure")
    lines.append(f"         {annotated} pins annotated from the dump, {share:.1%} of all")
    if share < args.min_annotated:
        failures.append(f"{test}: the dump annotates {share:.1%} of the pins, under {args.min_annotated:.0%}")
    if abs(float(summary["clock_period_ps"]) - period_ns * 1000) > 0.5:
        failures.append(f"{test}: the analysis clock is {summary['clock_period_ps']} ps")

    # Breakdown by the cell's place in the clock structure
    totals = {}
    for name, entry in instances.items():
        kind, *detail = classes.get(name, "logic").split()
        if kind in ("macro", "physical"):
            continue
        if kind == "clock_tree":
            label = "clock tree behind gates" if detail == ["gated"] else \
                f"{detail[0]} tree to {detail[1].replace('+', ' and ')}"
        elif kind == "free_flop":
            label = f"free-running flops on {detail[0]}"
        else:
            label = {"clock_gate": "clock gates", "gated_flop": "flops behind clock gates"}.get(kind, kind)
        row = totals.setdefault(label, {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0})
        row["count"] += 1
        for field in ("internal", "switching", "leakage"):
            row[field] += entry[field] * 1000
    listed = 0.0
    for kind, row in sorted(totals.items(), key=lambda item: -sum(item[1][f] for f in ("internal", "switching", "leakage"))):
        power = row["internal"] + row["switching"] + row["leakage"]
        listed += power
        lines.append(f"         {kind:34s} {row['count']:6d} cells {power:8.3f} mW "
                     f"({power / max(cells['total'], 1e-12):5.1%}: internal {row['internal']:.3f}, "
                     f"switching {row['switching']:.3f}, leakage {row['leakage']:.3f})")
    if abs(listed - cells["total"]) > 0.01 * cells["total"] + 1e-6:
        failures.append(f"{test}: instances sum to {listed:.3f} mW against {cells['total']:.3f} mW by group")

ratio = measured["idle"] / measured["workload"] if measured["workload"] > 0 else float("inf")
lines.insert(0, f"netlist {args.netlist}, wires {summary['wires']}, typical corner, clk {period_ns * 1000:.0f} ps")
with_root = (measured["idle"] + root_power["idle"]) / (measured["workload"] + root_power["workload"])
lines.append(f"idle over full load {ratio:.1%} (limit {args.max_ratio:.0%}), {with_root:.1%} with the clk port net in both")
if args.idle_activity != "idle":
    lines.append(f"idle figure taken from the {args.idle_activity} run")
if ratio > args.max_ratio:
    failures.append(f"idle power is {ratio:.1%} of the full load, over {args.max_ratio:.0%}")
lines.append(f"run time {time.time() - started:.0f} s")
lines += [f"FAIL {failure}" for failure in failures] or ["PASS"]
text = "\n".join(lines) + "\n"
print(text, end="")
if args.report:
    with open(args.report, "w") as report:
        report.write(text)
sys.exit(1 if failures else 0)
