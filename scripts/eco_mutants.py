#!/usr/bin/env python3
"""Mutants of the release 1.1 logic, each of which the defeature test must catch."""
import argparse
import pathlib
import shutil
import subprocess
import sys

MUTANTS = {
    "slot7_move_mark": ("rtl/uoc_data_read.sv",
        "data_move_marks & ~{Slots{move_elim_disable}}",
        "data_move_marks & ~{1'b0, {(Slots-1){move_elim_disable}}}"),
    "bit2_as_bit1": ("rtl/uoc_apb_registers.sv",
        "zero_idiom_disable <= access_data[2];",
        "zero_idiom_disable <= access_data[1];"),
    "reset_kept": ("rtl/uoc_apb_registers.sv",
        "    if (!rst_n) begin\n      move_elim_disable <= 1'b0;",
        "    if (1'b0) begin\n      move_elim_disable <= 1'b0;"),
    "readback_swapped": ("rtl/uoc_apb_registers.sv",
        "{29'd0, zero_idiom_disable, move_elim_disable, lookup_disable}",
        "{29'd0, move_elim_disable, zero_idiom_disable, lookup_disable}"),
    "taken_in_scan": ("rtl/uoc_data_read.sv",
        "      line_zero_marks <= data_zero_marks & ~{Slots{zero_idiom_disable}};\n      line_move_marks <= data_move_marks & ~{Slots{move_elim_disable}};\n    end\n  end\n",
        "      stored_zero_marks <= data_zero_marks;\n      stored_move_marks <= data_move_marks;\n    end\n  end\n\n  logic [Slots-1:0] stored_zero_marks;\n  logic [Slots-1:0] stored_move_marks;\n  assign line_zero_marks = stored_zero_marks & ~{Slots{zero_idiom_disable}};\n  assign line_move_marks = stored_move_marks & ~{Slots{move_elim_disable}};\n"),
    "late_by_two": ("rtl/uoc_apb_registers.sv",
        "  always_ff @(posedge register_clk) begin\n    if (!rst_n) begin\n      move_elim_disable <= 1'b0;\n      zero_idiom_disable <= 1'b0;\n    end else if (write_ctrl) begin",
        "  logic [1:0] write_ctrl_late;\n  always_ff @(posedge clk) write_ctrl_late <= {write_ctrl_late[0], write_ctrl};\n  always_ff @(posedge clk) begin\n    if (!rst_n) begin\n      move_elim_disable <= 1'b0;\n      zero_idiom_disable <= 1'b0;\n    end else if (write_ctrl_late[1]) begin"),
    "written_by_every_access": ("rtl/uoc_apb_registers.sv",
        "    end else if (write_ctrl) begin\n      move_elim_disable",
        "    end else if (perform) begin\n      move_elim_disable"),
    "slot0_zero_mark_cleared": ("rtl/uoc_data_read.sv",
        "data_zero_marks & ~{Slots{zero_idiom_disable}}",
        "data_zero_marks & ~{{(Slots-1){zero_idiom_disable}}, 1'b1}"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="patched copy of the RTL, testbench and tests")
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", required=True, help="command that runs the bench in a copy and fails on a miss")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    survivors = []
    for name, (path, old, new) in MUTANTS.items():
        if args.names and name not in args.names:
            continue
        copy = work / name
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(args.source, copy)
        text = (copy / path).read_text()
        if text.count(old) != 1:
            sys.exit(f"mutants: {name} does not apply to {path}")
        (copy / path).write_text(text.replace(old, new))
        with open(copy / "run.log", "w") as log:
            status = subprocess.call(args.run, shell=True, cwd=copy, stdout=log, stderr=subprocess.STDOUT)
        failures = [line for line in (copy / "run.log").read_text().splitlines() if "BENCH FAIL" in line]
        if status != 0 and failures:
            print(f"mutants: {name} killed: {failures[0].strip()[:150]}")
        else:
            print(f"mutants: {name} SURVIVED (status {status})")
            survivors.append(name)
    if survivors:
        print(f"mutants: FAIL, {len(survivors)} survived: {' '.join(survivors)}")
        sys.exit(1)
    print(f"mutants: PASS, every mutant of the release 1.1 logic killed")


if __name__ == "__main__":
    main()
