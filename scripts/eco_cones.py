#!/usr/bin/env python3
"""Functional patch from two synthesized netlists, for the ECO's edit step.

Every register, clock gate, macro and output port of the new netlist is held against the old
netlist by the structure of its fan-in cone, traced through gates to registers, ports, macro
pins and ties. Where a cone differs, the gates of the new cone are copied in, except those whose
structure equals a gate of the old netlist whose output net still stands in the layout, which
are taken from the layout. The result is a Tcl file of cells, nets and connections.
"""
import argparse
import gzip
import random
import re
import sys
import threading

sys.setrecursionlimit(100000)
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
BIT = re.compile(r"\\\S+\s|[^,{}\s]+")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d")


def read_lef_directions(paths):
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    (outputs if words[1] == "OUTPUT" else inputs)[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs, inputs


def clean(name):
    return name.strip()


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}                   # instance -> master
        self.pins = {}                    # instance -> {pin: net}
        self.driver = {}                  # net -> (instance, pin)
        self.loads = defaultdict(list)    # net -> [(instance, pin)]
        self.inputs = set()
        self.outputs = set()
        self.output_pins = outputs
        current = None
        with open(path) as netlist:
            for line in netlist:
                port = PORT.match(line)
                if port and current is None:
                    direction, high, low, name = port.groups()
                    names = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                    (self.inputs if direction == "input" else self.outputs).update(names)
                    continue
                start = INSTANCE.match(line) if current is None else None
                if start and start.group(1) not in ("module", "input", "output", "wire"):
                    current = clean(start.group(2))
                    self.cells[current] = start.group(1)
                    self.pins[current] = {}
                    body = []
                    line = start.group(3)
                if current is not None:
                    body.append(line)
                    if ");" in line:
                        for pin, net in CONNECTION.findall(" ".join(body)):
                            if net.startswith("{"):
                                bits = BIT.findall(net[1:-1])
                                for index, bit in enumerate(bits):
                                    self.pins[current][f"{pin}[{len(bits) - 1 - index}]"] = clean(bit)
                            else:
                                self.pins[current][pin] = clean(net)
                        current = None
        for instance, master in self.cells.items():
            for pin, net in self.pins[instance].items():
                if pin in outputs.get(master, ()):
                    if net in self.driver:
                        sys.exit(f"eco: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def kind(self, instance):
        master = self.cells[instance]
        if master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
            return "register"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith("fakeram"):
            return "macro"
        if master.startswith("TIE"):
            return "tie"
        return "logic"


def read_liberty_functions(paths):
    """Boolean function of every output pin of every cell, as Liberty gives it."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return functions


def compile_function(text):
    """A Liberty function as a Python expression on integers, one pattern a bit."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            take()
        elif token == "!":
            value = f"(MASK ^ {primary()})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    return disjunction()


def simulate(netlist, functions, patterns, outputs):
    """Random patterns on every register, macro and port output; each net's values as one integer."""
    mask = (1 << patterns) - 1
    compiled = {}
    values = {}

    def random_value(name):
        return random.Random(name).getrandbits(patterns)

    def value_of(net):
        if net in values:
            return values[net]
        if net not in netlist.driver:
            values[net] = random_value("port " + net)
            return values[net]
        instance, pin = netlist.driver[net]
        kind = netlist.kind(instance)
        master = netlist.cells[instance]
        if kind in ("register", "macro", "gate"):
            values[net] = random_value(f"{kind} {instance} {pin}")
        elif kind == "tie":
            values[net] = mask if master.startswith("TIEHI") else 0
        else:
            key = (master, pin)
            if key not in compiled:
                if key not in functions:
                    sys.exit(f"eco: no Liberty function for {master}/{pin}")
                compiled[key] = eval("lambda v, MASK: " + compile_function(functions[key]))
            inputs = {p: value_of(n) for p, n in netlist.pins[instance].items()
                      if p not in outputs.get(master, ())}
            values[net] = compiled[key](inputs, mask)
        return values[net]

    for net in list(netlist.driver) + list(netlist.inputs):
        value_of(net)
    return values


def function_of(master):
    """Cell function without drive strength or threshold flavour."""
    return re.sub(r"x(p?\d+)(_ASAP7_75t_[RLS]+L?)?$", "", re.sub(r"_ASAP7_75t_\w+$", "", master))


class Structure:
    """Structural keys of nets, shared between netlists so that equal keys mean equal cones."""

    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def keys(self, netlist):
        memo = {}

        def key_of(net):
            if net in memo:
                return memo[net]
            if net not in netlist.driver:
                memo[net] = self.intern(("port", net) if net in netlist.inputs else ("open", net))
                return memo[net]
            instance, pin = netlist.driver[net]
            kind = netlist.kind(instance)
            master = netlist.cells[instance]
            if kind in ("register", "macro"):
                memo[net] = self.intern((kind, instance, pin))
            elif kind == "tie":
                memo[net] = self.intern(("tie", function_of(master)))
            else:
                inputs = sorted((p, n) for p, n in netlist.pins[instance].items()
                                if p not in netlist.output_pins.get(master, ()))
                function = function_of(master)
                if function.startswith("BUF") and kind == "logic":
                    memo[net] = key_of(inputs[0][1])
                elif SYMMETRIC.match(function):
                    memo[net] = self.intern(("cell", function, pin, tuple(sorted(key_of(n) for _, n in inputs))))
                else:
                    groups = defaultdict(list)
                    for p, n in inputs:
                        groups[re.sub(r"\d+$", "", p)].append(key_of(n))
                    arguments = tuple((group, tuple(sorted(values))) for group, values in sorted(groups.items()))
                    memo[net] = self.intern(("cell", function, pin, arguments))
            return memo[net]

        return key_of


def endpoints(netlist):
    """Every input pin of a register, clock gate or macro, and every output port."""
    for instance, master in netlist.cells.items():
        if netlist.kind(instance) in ("register", "gate", "macro"):
            for pin, net in netlist.pins[instance].items():
                if (instance, pin) in netlist.loads.get(net, ()):
                    yield (instance, pin), net
    for port in netlist.outputs:
        yield ("port", port), port


def odb_name(name):
    """Name of a net or instance in the layout database."""
    if name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", name[1:])
    return name


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the cells, for their functions")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--output", required=True, help="Tcl file of the edits")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs, _ = read_lef_directions(args.lef)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    layout = Netlist(args.layout, outputs)
    structure = Structure()
    old_key = structure.keys(old)
    new_key = structure.keys(new)

    # RANDOM PATTERNS
    # Cones that differ in structure are compared by simulation, so that synthesis's own choices
    # in unchanged logic do not count as changes. A net is taken from the layout by its values only
    # when they are rich enough to tell functions apart.
    functions = read_liberty_functions(args.lib)
    old_values = simulate(old, functions, args.patterns, outputs)
    new_values = simulate(new, functions, args.patterns, outputs)
    rare = args.patterns // 64

    def rich(value):
        ones = bin(value).count("1")
        return rare <= ones <= args.patterns - rare

    def support(netlist, net):
        """Registers, macro outputs, ports and ties that a net's cone reads."""
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current not in netlist.driver:
                leaves.add(("port", current))
                continue
            instance, pin = netlist.driver[current]
            if netlist.kind(instance) in ("register", "macro", "gate", "tie"):
                leaves.add((instance, pin))
                continue
            master = netlist.cells[instance]
            stack.extend(n for p, n in netlist.pins[instance].items() if p not in outputs.get(master, ()))
        return leaves

    # Restructured logic counts as unchanged only when it reads the same leaves and simulates
    # alike, because random patterns seldom reach a difference behind a wide decode.
    def same(old_net, new_net):
        if old_key(old_net) == new_key(new_net):
            return True
        if support(old, old_net) != support(new, new_net):
            return False
        return old_values[old_net] == new_values[new_net]

    # CHANGED ENDPOINTS
    old_endpoints = dict(endpoints(old))
    changed = []
    for endpoint, net in sorted(endpoints(new)):
        if endpoint[0] != "port" and new.kind(endpoint[0]) == "gate":
            continue
        if endpoint not in old_endpoints or not same(old_endpoints[endpoint], net):
            changed.append((endpoint, net))
    old_gates = {old_values[net] for (instance, pin), net in old_endpoints.items()
                 if instance != "port" and old.kind(instance) == "gate" and pin == "ENA"}
    for (instance, pin), net in endpoints(new):
        if instance != "port" and new.kind(instance) == "gate" and pin == "ENA" and new_values[net] not in old_gates:
            sys.exit(f"eco: clock gate {instance} has an enable that release 1.0 lacks, which the ECO can't copy")
    new_registers = sorted({instance for (instance, _), _ in changed
                            if instance != "port" and instance not in old.cells})
    removed_registers = sorted(i for i in old.cells if old.kind(i) == "register" and i not in new.cells)
    if removed_registers:
        sys.exit(f"eco: registers removed by the patch, which the ECO does not sweep: {removed_registers[:5]}")

    # NETS OF THE LAYOUT BY FUNCTION
    # Repair has resized, buffered and re-inverted the routed netlist, so a net's name no longer
    # tells its function. A layout net stands in for a net of the new netlist only when it reads
    # the same leaves and simulates alike on patterns rich enough to tell functions apart.
    layout_values = simulate(layout, functions, args.patterns, outputs)
    by_values = {}
    for net in sorted(layout.driver):
        if layout.kind(layout.driver[net][0]) == "logic" and rich(layout_values[net]):
            by_values.setdefault(layout_values[net], []).append(net)

    # COPY OF THE CONES
    cells = []
    nets = []
    connections = []
    copied = {}
    copied_cells = {}
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    def layout_net(net):
        """A layout net that carries the new netlist's net."""
        if net in copied:
            return copied[net]
        if net in new.inputs:
            return net
        instance, pin = new.driver[net]
        kind = new.kind(instance)
        if kind in ("register", "macro"):
            if instance in new_registers:
                name = new_name("net")
                nets.append(name)
                connections.append((odb_name(instance), pin, name))
                copied[net] = name
                return name
            target = layout.pins.get(instance, {}).get(pin)
            if target is None:
                sys.exit(f"eco: output {instance}/{pin} is not connected in the layout")
            copied[net] = odb_name(target)
            return copied[net]
        leaves = support(new, net)
        for candidate in by_values.get(new_values[net], []):
            if support(layout, candidate) == leaves:
                copied[net] = odb_name(candidate)
                return copied[net]
        output = new_name("net")
        nets.append(output)
        copied[net] = output
        if instance in copied_cells:
            connections.append((copied_cells[instance], pin, output))
            return output
        cell = new_name("cell")
        copied_cells[instance] = cell
        cells.append((cell, new.cells[instance]))
        connections.append((cell, pin, output))
        for input_pin, input_net in sorted(new.pins[instance].items()):
            if input_pin in outputs.get(new.cells[instance], ()):
                continue
            connections.append((cell, input_pin, layout_net(input_net)))
        return output

    reconnect = []
    for (instance, pin), net in changed:
        if instance == "port":
            reconnect.append(("port", pin, layout_net(net)))
        elif instance in new_registers:
            if pin != "CLK":
                connections.append((odb_name(instance), pin, layout_net(net)))
        else:
            reconnect.append((odb_name(instance), pin, layout_net(net)))

    # CLOCK SOURCES OF NEW REGISTERS
    # A new register is clocked like the existing registers whose clock pin has the same cone.
    clocks = {}
    for register in new_registers:
        key = new_key(new.pins[register]["CLK"])
        alike = sorted(odb_name(other) for other in new.cells
                       if other in old.cells and new.kind(other) == "register" and "CLK" in new.pins[other]
                       and new_key(new.pins[other]["CLK"]) == key)
        if not alike:
            sys.exit(f"eco: no register of release 1.0 shares the clock of {register}")
        clocks[register] = alike

    with open(args.output, "w") as tcl:
        tcl.write(f"set eco_registers {{\n")
        for register in new_registers:
            tcl.write(f"    {{{tcl_word(odb_name(register))} {new.cells[register]} {{{' '.join(tcl_word(a) for a in clocks[register])}}}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_cells {\n" + "".join(f"    {{{c} {m}}}\n" for c, m in cells) + "}\n")
        tcl.write("set eco_nets {\n" + "".join(f"    {n}\n" for n in nets) + "}\n")
        tcl.write("set eco_connections {\n" + "".join(
            f"    {{{tcl_word(i)} {p} {tcl_word(n)}}}\n" for i, p, n in connections) + "}\n")
        tcl.write("set eco_reconnections {\n" + "".join(
            f"    {{{tcl_word(i)} {p} {tcl_word(n)}}}\n" for i, p, n in reconnect) + "}\n")

    with open(args.report, "w") as report:
        report.write(f"old netlist: {len(old.cells)} cells, new netlist: {len(new.cells)} cells\n")
        report.write(f"changed endpoints: {len(changed)}\n")
        for (instance, pin), _ in changed:
            report.write(f"    {instance}/{pin}\n")
        report.write(f"new registers: {len(new_registers)}\n")
        for register in new_registers:
            report.write(f"    {register} {new.cells[register]}, clocked like {len(clocks[register])} registers\n")
        report.write(f"copied cells: {len(cells)}\n")
        usage = defaultdict(int)
        for _, master in cells:
            usage[master] += 1
        for master, count in sorted(usage.items()):
            report.write(f"    {master} {count}\n")
        report.write(f"new nets: {len(nets)}\n")
    print(f"eco: {len(changed)} changed endpoints, {len(new_registers)} new registers, "
          f"{len(cells)} cells copied")


if __name__ == "__main__":
    # The cone walk recurses once per gate level, deeper than the default stack allows.
    threading.stack_size(512 * 1024 * 1024)
    status = []

    def run():
        try:
            main()
            status.append(0)
        except SystemExit as stop:
            if isinstance(stop.code, str):
                print(stop.code, file=sys.stderr)
                status.append(1)
            else:
                status.append(stop.code or 0)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
