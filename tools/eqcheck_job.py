#!/usr/bin/env python3
import argparse
import os
import re
import shutil


def without_scan_outputs(source, target):
    """Copy a netlist with the scan_out port turned into a wire, as the reference lacks it."""
    text = open(source).read()
    header, body = text.split(");", 1)
    header = re.sub(r",\s*scan_out\b", "", header)
    header = re.sub(r"\bscan_out\s*,\s*", "", header)
    body = re.sub(r"\boutput\s+(\[15:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
    open(target, "w").write(header + ");" + body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--top", default="uoc")
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    # The checker refuses inputs in its working folder and paths through symbolic links, so the
    # job lives in the real path of the folder and its inputs one folder below.
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)
    for name in ("ref.v", "ref.v.boxes"):
        shutil.copyfile(os.path.realpath(args.reference if name == "ref.v" else args.reference + ".boxes"),
                        os.path.join(inputs, name))
    without_scan_outputs(os.path.realpath(args.netlist), os.path.join(inputs, "netlist.v"))
    hints = os.path.join(inputs, "hints")
    shutil.rmtree(hints, ignore_errors=True)
    shutil.copytree(os.path.realpath(args.hints), hints)

    libs = ", ".join("'%s'" % os.path.realpath(lib) for lib in args.lib)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % libs,
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk', 'apb_clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "reset: {rst_n: 0, apb_rst_n: 0}",
        "reset_cycles: 2",
        "clock_gates: as_enables",
        "hints: ['in/hints']",
        "threads: 8",
        "budget_wall_s: %d" % args.wall,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    open(os.path.join(folder, "job.yaml"), "w").write("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
