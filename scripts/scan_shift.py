#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "L", "H", "CON", "SN"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
PATTERN_BITS = 256
CHAINS = 16


def plain(name):
    return name.strip().lstrip("\\")


# NETLIST
class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.cells = {}
        self.spans = {}
        self.drivers = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.groups()
            if master == "module":
                continue
            name = plain(name)
            pins = {pin: plain(net) for pin, net in PIN.findall(body)}
            self.cells[name] = (master, pins)
            self.spans[name] = match.span(3)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)

    # Buffers and inverters are followed back to the flop or port that drives the net.
    def source(self, net):
        inversions = 0
        while net in self.drivers:
            name, pin = self.drivers[net]
            master, pins = self.cells[name]
            if BUFFER.match(master) or INVERTER.match(master):
                inversions += bool(INVERTER.match(master))
                net = pins.get("A", "")
                continue
            return (name if pin == "QN" else f"{name}/{pin}"), inversions
        return net, inversions


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3:
            chains.setdefault(int(fields[0]), []).append(fields[2].replace("\\", ""))
    return chains


# STRUCTURE
# Every flop's scan input must trace back to the flop before it in the report, the first flop's to
# scan_in and scan_out to the last flop. The inverters met on the way set the chain's polarity.
def trace(netlist, chain, order):
    problems = []
    inversions = 0
    previous = f"scan_in[{chain}]"
    for name in order:
        if name not in netlist.cells or "SI" not in netlist.cells[name][1]:
            problems.append(f"{name} has no scan input in the netlist")
            previous = name
            continue
        source, inverters = netlist.source(netlist.cells[name][1]["SI"])
        if source != previous:
            problems.append(f"{name} reads {source}, not {previous}")
        inversions += inverters + 1
        previous = name
    source, inverters = netlist.source(f"scan_out[{chain}]")
    if source != previous:
        problems.append(f"scan_out[{chain}] reads {source}, not {previous}")
    inversions += inverters
    return inversions % 2, problems


# STIMULUS
# Each chain gets alternating bits, a walking one, a walking zero and random bits from its own
# seed, then more random bits until the longest chain has been read out completely.
def stream(chain, cycles, seed):
    rng = random.Random(seed * 100 + chain)
    bits = [index % 2 for index in range(32)]
    bits += ([1] + [0] * 15) * 2 + ([0] + [1] * 15) * 2
    bits += [rng.randrange(2) for _ in range(PATTERN_BITS - len(bits))]
    bits += [rng.randrange(2) for _ in range(cycles - len(bits))]
    return bits


def compare(sent, seen, length, inverted):
    for cycle in range(length - 1, len(seen)):
        if seen[cycle] != sent[cycle - length + 1] ^ inverted:
            return cycle
    return None


def explain(sent, seen):
    for length in range(1, len(seen) - PATTERN_BITS):
        for inverted in (0, 1):
            if compare(sent, seen, length, inverted) is None:
                return f"scan_out matches a chain of {length} flops{', inverted' if inverted else ''}"
    return "scan_out matches no chain length"


# DAMAGE
# A copy of the netlist with two scan inputs swapped in one chain, which shortens it and closes a
# loop, and one scan input tied low in another.
def damage(netlist, chains, swap_chain, cut_chain, output):
    scan_input = re.compile(r"\.SI\(\s*(\\\S+\s|[^()]*?)\s*\)")
    text = netlist.text

    def body(name):
        start, end = netlist.spans[name]
        return text[start:end]

    order = chains[swap_chain]
    first, second = order[len(order) // 3], order[2 * len(order) // 3]
    cut = chains[cut_chain][len(chains[cut_chain]) // 2]
    edits = {
        first: scan_input.search(body(second)).group(1),
        second: scan_input.search(body(first)).group(1),
        cut: "1'b0",
    }
    for name in sorted(edits, key=lambda name: netlist.spans[name][0], reverse=True):
        start, end = netlist.spans[name]
        changed = scan_input.sub(lambda _: f".SI({edits[name]})", text[start:end], count=1)
        text = text[:start] + changed + text[end:]
        print(f"damage: {name} now reads {edits[name].strip()}")
    Path(output).write_text(text)


# SIMULATION
def simulate(args, cycles, stimulus):
    work = Path(args.work)
    (work / "stimulus.hex").write_text("".join(f"{word:04x}\n" for word in stimulus))
    observed = work / "observed.hex"
    observed.unlink(missing_ok=True)
    files = [args.cells, *args.macro, args.netlist, args.testbench]
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique",
             "--top-module", "scan_shift_tb", "-j", str(args.jobs),
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0", "--Mdir", str(work / "obj"), "-o", "scan_shift",
             *files]
    with open(work / "build.log", "w") as log:
        try:
            status = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode
        except FileNotFoundError:
            sys.exit("scan shift: verilator is not installed")
        if status != 0:
            errors = [line for line in (work / "build.log").read_text().splitlines() if "%Error" in line]
            sys.exit("scan shift: the simulator build failed\n" + "\n".join(errors[:20]))
    run = [str(work / "obj" / "scan_shift"), f"+stimulus={work / 'stimulus.hex'}", f"+observed={observed}",
           f"+cycles={cycles}", f"+period_ns={args.period_ns}", f"+verilator+seed+{args.seed}",
           "+verilator+rand+reset+2"]
    with open(work / "run.log", "w") as log:
        code = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT).returncode
    words = observed.read_text().split() if observed.exists() else []
    if code != 0 or len(words) != cycles or "SCAN SHIFT DONE" not in (work / "run.log").read_text():
        sys.exit(f"scan shift: the simulation ended with status {code} after {len(words)} of {cycles} cycles")
    return [int(word, 16) for word in words]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the stitch stage")
    parser.add_argument("--cells", help="cell models")
    parser.add_argument("--macro", action="append", default=[], help="macro model")
    parser.add_argument("--testbench", default="tb/scan_shift_tb.sv")
    parser.add_argument("--work", default="build/scanchk")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--damage-to", help="write a damaged copy of the netlist and stop")
    args = parser.parse_args()
    Path(args.work).mkdir(parents=True, exist_ok=True)

    start = time.monotonic()
    netlist = Netlist(args.netlist)
    chains = read_chains(args.chains)
    if not chains or not netlist.cells:
        sys.exit("scan shift: no chains or no cells read")
    if not set(chains) <= set(range(CHAINS)):
        sys.exit(f"scan shift: the chain report has chains beyond {CHAINS - 1}")
    if args.damage_to:
        damage(netlist, chains, 3, max(chains), args.damage_to)
        return
    if not args.cells:
        sys.exit("scan shift: --cells is needed for the simulation")

    polarity = {}
    problems = {}
    for chain, order in sorted(chains.items()):
        polarity[chain], problems[chain] = trace(netlist, chain, order)

    cycles = PATTERN_BITS + max(len(order) for order in chains.values()) + 16
    sent = {chain: stream(chain, cycles, args.seed) for chain in range(CHAINS)}
    stimulus = [sum(sent[chain][cycle] << chain for chain in range(CHAINS)) for cycle in range(cycles)]
    simulation_start = time.monotonic()
    words = simulate(args, cycles, stimulus)
    simulation_end = time.monotonic()

    # RESULTS
    failed = []
    print(f"{'chain':>5} {'flops':>6} {'inverted':>9}  result")
    for chain in range(CHAINS):
        order = chains.get(chain, [])
        seen = [(word >> chain) & 1 for word in words]
        notes = []
        if not order:
            notes.append("missing from the chain report")
        else:
            mismatch = compare(sent[chain], seen, len(order), polarity[chain])
            if mismatch is not None:
                notes.append(f"simulation FAIL at cycle {mismatch}: {explain(sent[chain], seen)}")
        if problems.get(chain):
            notes.append(f"structure FAIL: {problems[chain][0]}"
                         + (f" (and {len(problems[chain]) - 1} more)" if len(problems[chain]) > 1 else ""))
        if notes:
            failed.append(chain)
        print(f"{chain:>5} {len(order):>6} {'yes' if polarity.get(chain) else 'no':>9}  "
              + ("; ".join(notes) if notes else "pass"))
    print(f"scan shift: {cycles} cycles at {args.period_ns:g} ns, build and run {simulation_end - simulation_start:.0f} s, "
          f"total {time.monotonic() - start:.0f} s")
    if failed:
        print(f"scan shift: FAIL on chains {' '.join(map(str, failed))}")
        sys.exit(1)
    print(f"scan shift: PASS, {len(chains)} chains, {sum(map(len, chains.values()))} flops")


if __name__ == "__main__":
    main()
