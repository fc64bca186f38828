#!/usr/bin/env python3
"""Changed endpoints of a patch, from the two synthesized netlists, held against a hand-made edit."""
import argparse
import pathlib
import sys
from collections import defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from eco_cones import Netlist, Structure, endpoints, read_lef_directions, read_liberty_functions, simulate  # noqa: E402


def read_edit(path):
    spares, connects = {}, []
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "spare" and len(words) == 4:
            spares[words[1]] = words[2]
        elif words[0] == "connect" and len(words) == 4:
            connects.append(tuple(words[1:]))
    return spares, connects


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout that the edit starts from")
    parser.add_argument("--edit", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs, _ = read_lef_directions(args.lef)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    layout = Netlist(args.layout, outputs)
    structure = Structure()
    old_key = structure.keys(old)
    new_key = structure.keys(new)
    functions = read_liberty_functions(args.lib)
    old_values = simulate(old, functions, args.patterns, outputs)
    new_values = simulate(new, functions, args.patterns, outputs)

    def support(netlist, net):
        leaves, seen, stack = set(), set(), [net]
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

    # Synthesis restructures some unchanged cones onto other registers of equal value, such as
    # the tag macros' write data. Those simulate alike on every pattern and are listed apart, since
    # only the equivalence proof of the layout settles them. A cone that reads a new register has
    # changed, however seldom the patterns reach it.
    restructured = set()

    def same(old_net, new_net, instance):
        if old_key(old_net) == new_key(new_net):
            return True
        if old_values[old_net] != new_values[new_net]:
            return False
        new_support = support(new, new_net)
        if any(leaf[0] != "port" and leaf[0] not in old.cells for leaf in new_support):
            return False
        if support(old, old_net) != new_support:
            restructured.add(instance.strip().lstrip("\\"))
        return True

    # CHANGED ENDPOINTS OF THE PATCH
    old_endpoints = dict(endpoints(old))
    changed = set()
    changed_pins = defaultdict(list)
    added = set()
    for endpoint, net in sorted(endpoints(new)):
        instance = endpoint[0]
        if instance not in old.cells and instance != "port":
            added.add(instance)
        elif endpoint not in old_endpoints or not same(old_endpoints[endpoint], net, instance):
            changed.add(instance if instance != "port" else "port " + endpoint[1])
            changed_pins[instance.strip().lstrip("\\")].append(endpoint[1])

    # ENDPOINTS THAT THE EDIT REACHES
    # Forward from every existing cell whose pin the edit moves, through logic, to the first
    # register, clock gate, macro or port. A moved register pin reaches that register.
    spares, connects = read_edit(args.edit)
    reached = set()
    stack = []
    for cell, pin, net in connects:
        if cell.startswith("@") or pin in ("SI", "SE"):
            continue
        name = "\\" + cell if "\\" + cell in layout.cells else cell
        if name not in layout.cells:
            sys.exit(f"endpoints: no cell {cell} in the layout")
        stack.append(name)
    seen = set()
    while stack:
        instance = stack.pop()
        if instance in seen:
            continue
        seen.add(instance)
        if layout.kind(instance) in ("register", "gate", "macro"):
            reached.add(instance.strip())
            continue
        master = layout.cells[instance]
        for pin, net in layout.pins[instance].items():
            if pin not in outputs.get(master, ()):
                continue
            if net in layout.outputs:
                reached.add("port " + net)
            stack.extend(load for load, _ in layout.loads.get(net, ()))
    flops = sorted(function for function, kind in spares.items() if kind == "flop")

    lines = ["# Generated by scripts/changed_endpoints.py.",
             f"{len(changed)} endpoints of the resynthesized netlist change, and {len(added)} registers are new.",
             f"{len(reached)} endpoints are reached by the edit, which adds {len(flops)} spare flops.", "",
             f"{'endpoint':<52} {'patch':>6} {'edit':>6}"]
    names = {name.strip().lstrip("\\") for name in changed} | {name.lstrip("\\") for name in reached}
    failures = []
    for name in sorted(names):
        in_patch = name in {n.strip().lstrip("\\") for n in changed}
        in_edit = name in {n.lstrip("\\") for n in reached}
        lines.append(f"{name:<52} {'yes' if in_patch else 'no':>6} {'yes' if in_edit else 'no':>6}"
                     f"  {' '.join(sorted(set(changed_pins.get(name, []))))}")
        if in_patch != in_edit:
            failures.append(name)
    for name in sorted(added):
        lines.append(f"{name.strip().lstrip(chr(92)):<52} {'new':>6} {'spare':>6}")
    for name in sorted(restructured - names):
        lines.append(f"{name:<52} {'moved':>6} {'no':>6}  same values on every pattern, other registers read")
    if len(added) != len(flops):
        failures.append(f"{len(added)} new registers against {len(flops)} spare flops")
    lines.append("")
    lines.append("endpoints: " + ("FAIL, " + ", ".join(failures) if failures else "PASS"))
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
