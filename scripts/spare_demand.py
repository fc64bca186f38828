#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Spare cells that a placement ECO would have needed, by kind and by the registers each one feeds.")
parser.add_argument("--edits", required=True, help="edit script of the ECO, as the cone script writes it")
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.edits) as text:
    edits = text.read()


def tcl_list(name):
    match = re.search(r"^set %s \{\n(.*?)^\}" % name, edits, re.M | re.S)
    if not match:
        sys.exit(f"{args.edits}: no list {name}")
    return [line.strip() for line in match.group(1).splitlines() if line.strip()]


def plain(name):
    return name.replace("\\", "")


# ECO CELLS AND CONNECTIONS
cells = {}
for line in tcl_list("eco_cells"):
    match = re.fullmatch(r"\{(\S+) (\S+)\}", line)
    if not match:
        sys.exit(f"{args.edits}: unparsed cell line: {line}")
    cells[match.group(1)] = match.group(2)

new_registers = {}
for line in tcl_list("eco_registers"):
    match = re.match(r"\{\{(\S+)\} (\S+) ", line)
    if not match:
        sys.exit(f"{args.edits}: unparsed register line: {line[:80]}")
    new_registers[plain(match.group(1))] = match.group(2)

pins = []
for name in ("eco_connections", "eco_reconnections"):
    for line in tcl_list(name):
        match = re.fullmatch(r"\{\{(\S+)\} (\S+) \{(\S+)\}\}", line)
        if not match:
            sys.exit(f"{args.edits}: unparsed connection line: {line}")
        pins.append((plain(match.group(1)), match.group(2), plain(match.group(3))))

outputs = {"Y", "QN", "Q"}
drives = {}
sinks = {}
inputs = {}
registers = set(new_registers)
for inst, pin, net in pins:
    if pin in outputs:
        drives[inst] = net
    else:
        sinks.setdefault(net, []).append((inst, pin))
        inputs.setdefault(inst, set()).add(pin)
    if pin == "D" and inst not in cells:
        registers.add(inst)


# CONE OF EACH CELL
# A cell belongs to every changed register that its output reaches through other ECO cells.
def reached(cell):
    found, seen, pending = set(), set(), [cell]
    while pending:
        inst = pending.pop()
        for sink, pin in sinks.get(drives.get(inst), []):
            if sink in registers and pin == "D":
                found.add(sink)
            elif sink in cells and sink not in seen:
                seen.add(sink)
                pending.append(sink)
    return sorted(found)


# KINDS
# A gate with n inputs that no spare kind matches is rebuilt from n - 1 two-input gates, with the
# group's inverters for polarity.
def kinds(cell, master):
    base = master.split("_")[0]
    if re.match(r"INV", base):
        return [("inverter", 1)]
    if re.match(r"BUF", base):
        return [("buffer", 1)]
    if re.match(r"HB", base):
        return [("delay", 1)]
    if re.match(r"(N?AND|N?OR|XN?OR)2x", base):
        return [("gate2", 1)]
    if re.match(r"AOI22x|OAI22x", base):
        return [("aoi22", 1)]
    if re.match(r"AO22x|OA22x", base):
        return [("aoi22", 1), ("inverter", 1)]
    if re.match(r"S?DFF|SDF", base):
        return [("flop", 1)]
    count = len(inputs.get(cell, ()))
    if count < 2:
        sys.exit(f"{cell} ({master}) has {count} inputs in the edit script")
    return [("gate2", count - 1)]


rows = []
for cell, master in cells.items():
    cone = reached(cell)
    if not cone:
        sys.exit(f"{cell} ({master}) reaches no changed register")
    for kind, count in kinds(cell, master):
        rows.append((cell, master, kind, count, cone))
for register, master in sorted(new_registers.items()):
    rows.append((register, master, "flop", 1, [register]))
# Each changed register may need one delay cell on its data input for hold.
for register in sorted(registers):
    rows.append(("hold", "-", "delay", 1, [register]))

with open(args.output, "w") as out:
    out.write("source\tmaster\tkind\tcount\tregisters\n")
    for cell, master, kind, count, cone in rows:
        out.write(f"{cell}\t{master}\t{kind}\t{count}\t{' '.join(cone)}\n")

totals = {}
for _, _, kind, count, _ in rows:
    totals[kind] = totals.get(kind, 0) + count
print(f"spare demand: {len(cells)} cells, {len(new_registers)} new registers, {len(registers)} changed registers")
print("spare demand: " + ", ".join(f"{kind} {count}" for kind, count in sorted(totals.items())))
