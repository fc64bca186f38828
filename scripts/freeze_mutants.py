#!/usr/bin/env python3
"""Mutants of the release 1.3 logic, each of which the freeze test must catch."""
import argparse
import pathlib
import shutil
import subprocess
import sys

REGISTERS = "rtl/uoc_apb_registers.sv"

EVENTS = "{line_event, flush_event, evict_event, fill_event, hit_event, rsp_event}"
FREEZE_FLOP = """  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      count_freeze <= 1'b0;
    end else if (write_ctrl) begin
      count_freeze <= access_data[3];
    end
  end
"""
EVENT_REGISTER = """  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_delayed <= '0;
    end else begin
      event_delayed <= %s & ~{6{count_freeze}};
    end
  end
""" % EVENTS

MUTANTS = {
    "evict_not_frozen": (REGISTERS,
        f"{EVENTS} & ~{{6{{count_freeze}}}}",
        f"{EVENTS} & ~{{{{2{{count_freeze}}}}, 1'b0, {{3{{count_freeze}}}}}}"),
    "line_not_frozen": (REGISTERS,
        f"{EVENTS} & ~{{6{{count_freeze}}}}",
        f"{EVENTS} & ~{{1'b0, {{5{{count_freeze}}}}}}"),
    "mask_at_increment": (REGISTERS, EVENT_REGISTER,
        "  logic [5:0] event_registered;\n"
        "  assign event_delayed = event_registered & ~{6{count_freeze}};\n\n"
        + EVENT_REGISTER.replace("event_delayed <=", "event_registered <=").replace(" & ~{6{count_freeze}}", "")),
    "apb_reset_clears": (REGISTERS, FREEZE_FLOP,
        FREEZE_FLOP.replace("if (!rst_n) begin", "if (!rst_n || !apb_rst_n) begin")),
    "apb_clock": (REGISTERS, FREEZE_FLOP,
        FREEZE_FLOP.replace("posedge register_clk", "posedge apb_clk")
        .replace("if (!rst_n)", "if (!apb_rst_n)")
        .replace("if (write_ctrl)", "if (start && apb_pwrite && apb_paddr[11:2] == WORD_CTRL)")
        .replace("access_data[3]", "apb_pwdata[3]")),
    "response_clock": (REGISTERS, FREEZE_FLOP,
        FREEZE_FLOP.replace("posedge register_clk", "posedge clk").replace("if (!rst_n)", "if (perform && !rst_n)")),
    "reset_kept": (REGISTERS, FREEZE_FLOP, FREEZE_FLOP.replace("if (!rst_n)", "if (1'b0)")),
    "old_id": (REGISTERS,
        "BLOCK_ID = 32'h554F_4302;",
        "BLOCK_ID = 32'h554F_4301;"),
    "readback_missing": (REGISTERS,
        "{28'd0, count_freeze, zero_idiom_disable, move_elim_disable, lookup_disable}",
        "{28'd0, 1'b0, zero_idiom_disable, move_elim_disable, lookup_disable}"),
    "data_bit_2": (REGISTERS,
        "count_freeze <= access_data[3];",
        "count_freeze <= access_data[2];"),
    "written_by_every_access": (REGISTERS, FREEZE_FLOP, FREEZE_FLOP.replace("if (write_ctrl)", "if (perform)")),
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

    # The bench must pass on the patched copy itself, or a kill means nothing.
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
    print("mutants: PASS, every mutant of the release 1.3 logic killed")


if __name__ == "__main__":
    main()
