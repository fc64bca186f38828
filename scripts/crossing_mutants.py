#!/usr/bin/env python3
"""Mutants of the APB crossing's open level, each of which the APB test must catch."""
import argparse
import pathlib
import shutil
import subprocess
import sys

REGISTERS = "rtl/uoc_apb_registers.sv"

HOLD = "reset_seen <= !rst_n || (reset_seen && (request_synced || open_synced || !(&reset_delayed)));"
OPEN_SET = "end else if (apb_psel && !apb_pready) begin\n        access_open <= 1'b1;"
OPEN_CLEAR = "if (complete) begin\n        access_open <= 1'b0;"

MUTANTS = {
    "hold_without_open": (REGISTERS, HOLD, HOLD.replace("open_synced || ", "")),
    "hold_on_unsynchronized_open": (REGISTERS, HOLD, HOLD.replace("open_synced", "access_open")),
    "open_set_at_start": (REGISTERS, OPEN_SET, OPEN_SET.replace("apb_psel && !apb_pready", "start")),
    "open_set_with_penable": (REGISTERS, OPEN_SET,
        OPEN_SET.replace("apb_psel && !apb_pready", "apb_psel && apb_penable && !apb_pready")),
    "open_set_while_ready": (REGISTERS, OPEN_SET, OPEN_SET.replace("apb_psel && !apb_pready", "apb_psel")),
    "open_cleared_at_start": (REGISTERS, OPEN_CLEAR, OPEN_CLEAR.replace("complete", "start")),
    "open_never_cleared": (REGISTERS, OPEN_CLEAR, OPEN_CLEAR.replace("complete", "1'b0")),
    "open_without_apb_reset": (REGISTERS,
        "request <= 1'b0;\n      access_open <= 1'b0;\n",
        "request <= 1'b0;\n"),
    "open_synchronizer_from_request": (REGISTERS,
        ".d   (access_open),",
        ".d   (request),"),
}


def run_copy(name, source, work, command, edit=None):
    copy = work / name
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(source, copy)
    if edit:
        path, old, new = edit
        text = (copy / path).read_text()
        if text.count(old) != 1:
            sys.exit(f"mutants: {name} does not apply to {path}")
        (copy / path).write_text(text.replace(old, new))
    with open(copy / "run.log", "w") as log:
        status = subprocess.call(command, shell=True, cwd=copy, stdout=log, stderr=subprocess.STDOUT)
    failures = [line for line in (copy / "run.log").read_text().splitlines() if "BENCH FAIL" in line]
    # the first mismatch that a run's own log names, with its phase
    for log in sorted(copy.glob("**/run.*.log")):
        failures += [line for line in log.read_text().splitlines() if line.startswith("BENCH FAIL") and ", " in line][:1]
    return status, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="patched copy of the RTL, testbench and tests")
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", required=True, help="command that runs the bench in a copy and fails on a miss")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    unknown = [name for name in args.names if name not in MUTANTS]
    if unknown:
        sys.exit(f"mutants: no mutant named {' '.join(unknown)}")
    source = pathlib.Path(args.source)
    work = pathlib.Path(args.work)

    # A kill means nothing unless the bench passes on the patched copy itself.
    status, failures = run_copy("unchanged", source, work, args.run)
    if status != 0 or failures:
        print(f"mutants: FAIL, the bench fails on the unchanged copy (status {status})")
        for line in failures[:5]:
            print(f"    {line.strip()[:150]}")
        sys.exit(1)

    survivors = []
    for name, edit in MUTANTS.items():
        if args.names and name not in args.names:
            continue
        status, failures = run_copy(name, source, work, args.run, edit)
        if status != 0 and failures:
            print(f"mutants: {name} killed: {failures[0].strip()[:150]}")
            for line in failures[1:2]:
                print(f"    {line.strip()[:200]}")
        else:
            print(f"mutants: {name} SURVIVED (status {status})")
            survivors.append(name)
    if survivors:
        print(f"mutants: FAIL, {len(survivors)} survived: {' '.join(survivors)}")
        sys.exit(1)
    print("mutants: PASS, every mutant of the crossing's open level killed")


if __name__ == "__main__":
    main()
