#!/usr/bin/env python3
import argparse
import os
import re
import shutil


def without_scan_outputs(text):
    """Turn the scan_out port into a wire, as the reference lacks it."""
    header, body = text.split(");", 1)
    header = re.sub(r",\s*scan_out\b", "", header)
    header = re.sub(r"\bscan_out\s*,\s*", "", header)
    body = re.sub(r"\boutput\s+(\[15:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
    return header + ");" + body


def with_one_gate_changed(text):
    """Turn the first two-input AND of the netlist into an OR, for the check's own failure."""
    match = re.search(r"^(\s*)AND2x2_ASAP7_75t_R(\s+)(\S+)", text, re.M)
    if not match:
        raise SystemExit("no AND2x2 cell to change")
    print("changed %s from AND2x2 to OR2x2" % match.group(3))
    return text[:match.start()] + match.group(1) + "OR2x2_ASAP7_75t_R" + text[match.start(2):]


def write_job(folder, name, golden, candidate, settings, top, libs, wall):
    for output in (name + ".json", name + ".log"):
        if os.path.exists(os.path.join(folder, output)):
            os.remove(os.path.join(folder, output))
    job = [
        "input_paths:",
        "  - ['in/%s', 'in/ref.v.boxes']" % golden,
        "  - ['in/%s', 'in/ref.v.boxes']" % candidate,
        "verilog_design1_top: '%s'" % top,
        "verilog_design2_top: '%s'" % top,
        "liberty_files: [%s]" % ", ".join("'%s'" % lib for lib in libs),
    ] + settings + [
        "clock: ['clk', 'apb_clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "threads: 8",
        "budget_wall_s: %d" % wall,
        "budget_rss_gb: 8",
        "report_json: '%s.json'" % name,
        "log_file: '%s.log'" % name,
    ]
    open(os.path.join(folder, name + ".yaml"), "w").write("\n".join(job) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--synthesis", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--top", default="uoc")
    parser.add_argument("--rtl-wall", type=int, default=240)
    parser.add_argument("--layout-wall", type=int, default=60)
    parser.add_argument("--fault", action="store_true")
    args = parser.parse_args()

    # The checker refuses inputs in its working folder and paths through symbolic links, so the
    # jobs live in the real path of the folder and their inputs one folder below.
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)

    # INPUTS
    reference = os.path.realpath(args.reference)
    shutil.copyfile(reference, os.path.join(inputs, "ref.v"))
    shutil.copyfile(reference + ".boxes", os.path.join(inputs, "ref.v.boxes"))
    synthesis = without_scan_outputs(open(os.path.realpath(args.synthesis)).read())
    open(os.path.join(inputs, "synthesis.v"), "w").write(synthesis)
    placed = without_scan_outputs(open(os.path.realpath(args.placed)).read())
    if args.fault:
        placed = with_one_gate_changed(placed)
    open(os.path.join(inputs, "placed.v"), "w").write(placed)
    hints = os.path.join(inputs, "hints")
    shutil.rmtree(hints, ignore_errors=True)
    shutil.copytree(os.path.realpath(args.hints), hints)
    libs = [os.path.realpath(lib) for lib in args.lib]

    # SYNTHESIS AGAINST RTL
    # The reference holds x where the RTL reads an array past its last entry and in unused arms
    # of some selects. Under golden_x: free the search has to show that none of these is ever
    # reached, and found no relation between the registers in 10 minutes. Synthesis may fill
    # them in as it likes, so they are taken as don't-care.
    rtl = [
        "mode: replace",
        "golden_x: dont_care",
        "coarse_cells: true",
        "reset: {rst_n: 0, apb_rst_n: 0}",
        "reset_cycles: 2",
        "clock_gates: as_enables",
        "hints: ['in/hints']",
    ]
    write_job(folder, "rtl", "ref.v", "synthesis.v", rtl, args.top, libs, args.rtl_wall)

    # PLACED AGAINST SYNTHESIS
    # Layout keeps every register and clock gate under its name, so the netlists are compared
    # register by register from any state. A changed gate then shows at once as a difference,
    # where the search against the RTL needs a run from reset that reaches it.
    write_job(folder, "layout", "synthesis.v", "placed.v", ["mode: strict"], args.top, libs,
              args.layout_wall)


if __name__ == "__main__":
    main()
