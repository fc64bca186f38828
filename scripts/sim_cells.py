#!/usr/bin/env python3
import argparse
import gzip
import re
import subprocess
import sys
import tempfile
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
MODULE = re.compile(r"^module\s+([A-Za-z_]\w*)", re.M)

# The read_liberty models leave out integrated clock gates, so each one is written here as a latch
# that is open while CLK is low.
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @*
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def clock_gates(libs):
    names = []
    for lib in libs:
        cells = re.split(r"\bcell\s*\(\s*", read_text(lib))[1:]
        for cell in cells:
            if re.search(r"clock_gating_integrated_cell\s*:\s*\"?latch_posedge", cell):
                names.append(re.match(r"\w+", cell).group(0))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", default=[], help="Liberty file of logic cells")
    parser.add_argument("--netlist", help="netlist whose physical-only cells get empty models")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # LOGIC AND FLOPS
    with tempfile.TemporaryDirectory() as scratch:
        logic = Path(scratch) / "logic.v"
        reads = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in args.lib)
        result = subprocess.run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {logic}"],
                                capture_output=True, text=True)
        if result.returncode != 0 or not logic.exists():
            sys.stderr.write(result.stdout + result.stderr)
            sys.exit("sim_cells: Liberty models failed")
        text = logic.read_text()
    modeled = set(MODULE.findall(text))

    # CLOCK GATES
    gates = [name for name in clock_gates(args.lib) if name not in modeled]
    text += "\n" + "\n".join(CLOCK_GATE.format(name=name) for name in gates)
    modeled.update(gates)

    # PHYSICAL-ONLY CELLS
    # Cells without connections get empty modules. Macros and any other cell without a model are
    # left for the simulator to report.
    stubs = []
    if args.netlist:
        missing = {}
        for master, _, pins in INSTANCE.findall(Path(args.netlist).read_text()):
            if master not in modeled and master != "module":
                missing.setdefault(master, set()).add(bool(pins.strip()))
        stubs = [master for master, connected in sorted(missing.items()) if connected == {False}]
        text += "\n" + "\n".join(f"module {name} ();\nendmodule\n" for name in stubs)

    Path(args.output).write_text(text)
    print(f"sim_cells: {len(modeled) - len(gates)} from Liberty, {len(gates)} clock gates, "
          f"{len(stubs)} physical-only")


if __name__ == "__main__":
    main()
