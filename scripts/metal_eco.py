#!/usr/bin/env python3
"""Metal-only ECO on a routed DEF: spare assignment, reconnection with cuts, taps and splice."""
import argparse
import re
import sys
from collections import defaultdict

ORIENTS = ("N", "S", "FN", "FS")
TAP_LAYERS = ("M2", "M3", "M4")
HELD_FROM = "V5"                     # first layer that the ECO must leave as it is


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# LIBRARY
def read_lefs(paths):
    macros, vias, layers = {}, {}, {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                shapes = []
                layer = None
                for line in pin_body.splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        shapes.append((layer, tuple(float(value) for value in words[1:5])))
                pins[pin] = (direction.group(1) if direction else "INPUT", shapes)
            macros[name] = ((float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0), pins)
        for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            shapes = []
            layer = None
            for line in body.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
            vias[name] = shapes
        for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
            layers[name] = (kind.group(1) if kind else "", float(width.group(1)) if width else 0.0)
    return macros, vias, layers


def pin_boxes(component, pin, macros, dbu):
    """Pin shapes of a placed cell, in database units."""
    master, (x, y), orient = component
    (width, height), pins = macros[master]
    boxes = []
    for layer, (x0, y0, x1, y1) in pins[pin][1]:
        w, h = width * dbu, height * dbu
        x0, y0, x1, y1 = x0 * dbu, y0 * dbu, x1 * dbu, y1 * dbu
        if orient == "N":
            box = (x + x0, y + y0, x + x1, y + y1)
        elif orient == "S":
            box = (x + w - x1, y + h - y1, x + w - x0, y + h - y0)
        elif orient == "FN":
            box = (x + w - x1, y + y0, x + w - x0, y + y1)
        elif orient == "FS":
            box = (x + x0, y + h - y1, x + x1, y + h - y0)
        else:
            sys.exit(f"eco: orientation {orient} of a cell is not handled")
        boxes.append((layer, tuple(round(value) for value in box)))
    return boxes


# LAYOUT
class Layout:
    """A DEF kept as text, with its components and its nets split into connections and wiring."""

    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.dbu = None
        self.components = {}
        self.vias = {}
        self.nets = {}                  # name -> dict(connections, header, wiring, extra)
        self.order = []
        self.nets_range = None
        section = None
        index = 0
        lines = self.lines
        while index < len(lines):
            line = lines[index]
            if line.startswith("UNITS DISTANCE MICRONS"):
                self.dbu = int(line.split()[3])
            elif section is None and re.match(r"(COMPONENTS|NETS|VIAS) ", line):
                section = line.split()[0]
                if section == "NETS":
                    start = index
            elif section and line.startswith("END " + section):
                if section == "NETS":
                    self.nets_range = (start, index)
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 line)
                if match:
                    self.components[plain(match.group(1))] = (
                        match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))
            elif section == "VIAS":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                    self.vias[match.group(1)] = [(layer, tuple(int(v) for v in values))
                                                 for layer, *values in rects]
            elif section == "NETS" and re.match(r"\s*-\s", line):
                block = [line]
                while not block[-1].rstrip().endswith(";"):
                    index += 1
                    block.append(lines[index])
                self._add_net(block)
            index += 1

    def _add_net(self, block):
        text = "\n".join(block)
        raw = re.match(r"\s*-\s+(\S+)", block[0]).group(1)
        name = plain(raw)
        routed = re.search(r"\n\s*\+ (ROUTED|FIXED|COVER) ", text)
        head = text[:routed.start()] if routed else text.rstrip().rstrip(";")
        wiring = []
        if routed:
            body = text[routed.start():].rstrip().rstrip(";").strip()
            body = re.sub(r"^\+ (ROUTED|FIXED|COVER) ", "NEW ", body)
            wiring = [element.strip() for element in re.split(r"\n\s*(?=NEW )", body)]
            wiring = [re.sub(r"^NEW ", "", element).strip() for element in wiring]
        connections = [(instance, pin) for instance, pin in
                       re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])]
        options = "+" + head.split("+", 1)[1] if "+" in head else ""
        self.nets[name] = {"connections": connections, "options": options.strip(), "wiring": wiring,
                           "raw": raw, "text": text}
        self.order.append(name)

    def write(self, path, order=None):
        start, end = self.nets_range
        names = order or self.order
        out = self.lines[:start] + [f"NETS {len(names)} ;"]
        for name in names:
            out.append(net_text(name, self.nets[name]))
        out += self.lines[end:]
        open(path, "w").write("\n".join(out))


def net_text(name, net):
    if net.get("text") and not net.get("changed"):
        return net["text"]
    connections = " ".join(f"( {instance} {pin} )" for instance, pin in net["connections"])
    text = f"    - {net['raw'] or escaped(name)} {connections}"
    if net["options"]:
        text += f" {net['options']}"
    for index, element in enumerate(net["wiring"]):
        text += ("\n      + ROUTED " if index == 0 else "\n      NEW ") + element
    return text + " ;"


def element_shapes(element, vias, tech_vias, layers):
    """Shapes of one routing element: a segment, a via or a patch, as (layer, box)."""
    words = element.split()
    layer = words[0]
    resolved = []
    for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", element):
        px, py = resolved[-1] if resolved else (None, None)
        resolved.append((px if x == "*" else int(x), py if y == "*" else int(y)))
    rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", element)
    shapes = []
    if rect:
        x, y = resolved[0]
        dx0, dy0, dx1, dy1 = (int(value) for value in rect.groups())
        return [(layer, (x + dx0, y + dy0, x + dx1, y + dy1))]
    via = re.search(r"\)\s+([A-Za-z]\S*)\s*$", element)
    if via and via.group(1) not in ("RECT",):
        x, y = resolved[-1]
        name = via.group(1)
        if name in vias:
            return [(l, (x + b[0], y + b[1], x + b[2], y + b[3])) for l, b in vias[name]]
        if name in tech_vias:
            return [(l, tuple(round(v * 1000) + o for v, o in zip(b, (x, y, x, y)))) for l, b in tech_vias[name]]
        sys.exit(f"eco: via {name} is not defined")
    half = round(layers.get(layer, ("", 0.018))[1] * 1000 / 2)
    if len(resolved) >= 2:
        for (x0, y0), (x1, y1) in zip(resolved, resolved[1:]):
            shapes.append((layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)))
    return shapes


def element_layers(element, vias, tech_vias, layers):
    return {layer for layer, _ in element_shapes(element, vias, tech_vias, layers)}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def pin_groups(wiring, pins, layout, tech_vias, layers):
    """The pins that the wiring joins, as groups: one group when the net is whole."""
    nodes = [element_shapes(element, layout.vias, tech_vias, layers) for element in wiring]
    nodes += [shapes for _, shapes in pins]
    parent = list(range(len(nodes)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i in range(len(nodes)):
        for j in range(i + 1, len(nodes)):
            if find(i) != find(j) and any(la == lb and touches(a, b) for la, a in nodes[i] for lb, b in nodes[j]):
                parent[find(i)] = find(j)
    groups = defaultdict(list)
    for index, (name, _) in enumerate(pins):
        groups[find(len(wiring) + index)].append(name)
    return list(groups.values())


# EDIT TABLE
def read_edit(path):
    spares, connects = [], []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split("\t")
        if words[0] == "spare" and len(words) == 4:
            spares.append(tuple(words[1:]))
        elif words[0] == "connect" and len(words) == 4:
            connects.append(tuple(words[1:]))
        else:
            sys.exit(f"eco: {path}:{number}: cannot read '{line}'")
    return spares, connects


def read_assignment(path):
    table = {}
    for line in open(path):
        if line.startswith("#") or line.startswith("function\t") or not line.strip():
            continue
        words = line.rstrip("\n").split("\t")
        table[words[0]] = words[2]
    return table


def read_settings(paths):
    settings = {}
    for path in paths:
        for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", open(path).read(), re.M):
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def centre(layout, macros, instance):
    master, (x, y), orient = layout.components[instance]
    width, height = macros[master][0]
    if orient in ("N", "S", "FN", "FS"):
        return x + width * layout.dbu / 2, y + height * layout.dbu / 2
    return x, y


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# SPARE ASSIGNMENT
def assign(args):
    macros, _, _ = read_lefs(args.lef)
    layout = Layout(args.def_file)
    settings = read_settings(args.settings)
    words = settings["spare_group"].split()
    kinds = {words[i]: (words[i + 1], words[i + 3]) for i in range(0, len(words), 4)}
    reach = float(settings["spare_reach"]) * layout.dbu
    spares, connects = read_edit(args.edit)

    pins_of = defaultdict(set)
    for name, net in layout.nets.items():
        for instance, pin in net["connections"]:
            pins_of[plain(instance)].add((pin, name))
    free = defaultdict(list)
    pattern = re.compile(r"^(spare_\d+_\d+)_([a-z0-9]+)_\d+$")
    for instance in layout.components:
        match = pattern.match(instance)
        if not match or match.group(2) not in kinds:
            continue
        if all(re.match(r"spare_\d+_\d+_tied_\d+$", net) for _, net in pins_of[instance]):
            free[match.group(2)].append(instance)

    # DEMAND AGAINST SUPPLY
    # Counted by class, against every free spare within reach of an existing cell that the edit
    # names as a spare's neighbour.
    anchors = {near for _, _, near in spares if not near.startswith("@")}
    for near in anchors:
        if near not in layout.components:
            sys.exit(f"eco: {near} is not in the layout")
    demand = defaultdict(int)
    for _, kind, _ in spares:
        if kind not in kinds:
            sys.exit(f"eco: no spare kind {kind}")
        demand[kinds[kind][1]] += 1
    supply = defaultdict(int)
    for kind, instances in free.items():
        for instance in instances:
            if any(distance(centre(layout, macros, instance), centre(layout, macros, near)) <= reach
                   for near in anchors):
                supply[kinds[kind][1]] += 1
    report = ["spare demand of the edit against free spares within "
              f"{settings['spare_reach']} um of the cells that it changes:",
              f"{'class':<10} {'demand':>6} {'in reach':>8}"]
    short = []
    for spare_class in sorted(demand):
        report.append(f"{spare_class:<10} {demand[spare_class]:>6} {supply[spare_class]:>8}")
        if supply[spare_class] < demand[spare_class]:
            short.append(spare_class)

    # ASSIGNMENT
    # In table order, each function takes the nearest free spare of its kind to its neighbour.
    taken = {}
    rows = []
    for function, kind, near in spares:
        place = centre(layout, macros, taken[near[1:]] if near.startswith("@") else near)
        candidates = sorted(free[kind], key=lambda instance: (distance(centre(layout, macros, instance), place), instance))
        candidates = [c for c in candidates if c not in taken.values()]
        if not candidates:
            sys.exit(f"eco: no free {kind} spare left for {function}")
        taken[function] = candidates[0]

    # Distance from each spare to the nearest other cell on each net that it joins.
    members = defaultdict(set)
    for name, net in layout.nets.items():
        for instance, _ in net["connections"]:
            if instance != "PIN":
                members[name].add(plain(instance))
    joined = defaultdict(set)
    for cell, pin, net in connects:
        instance = taken[cell[1:]] if cell.startswith("@") else cell
        joined[net.lstrip("+")].add(instance)
    for function, kind, near in spares:
        instance = taken[function]
        here = centre(layout, macros, instance)
        farthest = 0.0
        for cell, pin, net in connects:
            if cell != "@" + function:
                continue
            others = (joined[net.lstrip("+")] | (members[net] if not net.startswith("+") else set())) - {instance}
            if others:
                farthest = max(farthest, min(distance(here, centre(layout, macros, other)) for other in others))
        group = pattern.match(instance).group(1)
        near_cell = taken[near[1:]] if near.startswith("@") else near
        rows.append((function, kind, instance, group, here[0] / layout.dbu, here[1] / layout.dbu,
                     near_cell, distance(here, centre(layout, macros, near_cell)) / layout.dbu,
                     farthest / layout.dbu))

    # CLOCK LEAF
    # The flop must take the leaf net of the register clock gate's subtree nearest to it.
    for function, kind, near in spares:
        if kind != "flop":
            continue
        here = centre(layout, macros, taken[function])
        clock = [net for cell, pin, net in connects if cell == "@" + function and pin == "CLK"]
        leaves = {name: min(distance(here, centre(layout, macros, plain(instance)))
                            for instance, _ in net["connections"] if instance != "PIN")
                  for name, net in layout.nets.items() if re.match(args.clock_leaves + "$", name)}
        if not leaves:
            sys.exit(f"eco: no net matches {args.clock_leaves}")
        nearest = min(leaves, key=leaves.get)
        report.append(f"clock leaf nearest to {taken[function]}: {nearest} "
                      f"({leaves[nearest] / layout.dbu:.1f} um to its nearest sink)")
        if clock != [nearest]:
            short.append(f"clock leaf {clock} in the edit is not the nearest, {nearest}")

    with open(args.output, "w") as table:
        table.write("# Generated by scripts/metal_eco.py assign from the edit table and the routed DEF.\n")
        table.write("function\tkind\tspare\tgroup\tx_um\ty_um\tnear\tnear_um\tfarthest_um\n")
        for row in rows:
            table.write("\t".join(f"{value:.2f}" if isinstance(value, float) else value for value in row) + "\n")
    report.append("")
    report.append(f"{'function':<16} {'spare':<22} {'near (um)':>9} {'farthest (um)':>13}")
    for row in rows:
        report.append(f"{row[0]:<16} {row[2]:<22} {row[7]:>9.1f} {row[8]:>13.1f}")
    print("\n".join(report))
    if short:
        print(f"eco: FAIL, spares cannot serve the edit: {', '.join(short)}")
        return 1
    print(f"eco: {len(rows)} spares assigned in {len({row[3] for row in rows})} groups")
    return 0


# RECONNECTION
def connect(args):
    macros, tech_vias, layers = read_lefs(args.lef)
    layout = Layout(args.def_file)
    _, connects = read_edit(args.edit)
    taken = read_assignment(args.assignment)

    where = {}
    first = {}
    first_wiring = {}
    for name, net in layout.nets.items():
        first[name] = list(net["connections"])
        first_wiring[name] = list(net["wiring"])
        for instance, pin in net["connections"]:
            where[(plain(instance), pin)] = name
    original_layers = {}
    leaving = defaultdict(list)
    joining = defaultdict(list)
    created = []
    for cell, pin, target in connects:
        instance = taken[cell[1:]] if cell.startswith("@") else cell
        if instance not in layout.components:
            sys.exit(f"eco: no cell {instance}")
        master = layout.components[instance][0]
        if pin not in macros[master][1]:
            sys.exit(f"eco: {master} has no pin {pin}")
        new = target.startswith("+")
        name = target.lstrip("+")
        if new and name in layout.nets and name not in created:
            sys.exit(f"eco: new net {name} already exists")
        if not new and name not in layout.nets:
            sys.exit(f"eco: no net {name} in the layout")
        if new and name not in layout.nets:
            layout.nets[name] = {"connections": [], "options": "+ USE SIGNAL", "wiring": [], "raw": None,
                                 "changed": True}
            layout.order.append(name)
            created.append(name)
        old = where.get((instance, pin))
        if old == name:
            sys.exit(f"eco: {instance}/{pin} is already on {name}")
        if old:
            layout.nets[old]["connections"] = [(i, p) for i, p in layout.nets[old]["connections"]
                                               if (plain(i), p) != (instance, pin)]
            layout.nets[old]["changed"] = True
            leaving[old].append((instance, pin))
        layout.nets[name]["connections"].append((escaped(instance), pin))
        layout.nets[name]["changed"] = True
        where[(instance, pin)] = name
        if not new:
            joining[name].append((instance, pin))

    # CUTS
    # Each pin that leaves a net loses the wiring that touches it: the via or M1 wire on the pin.
    # What remains of the net is kept as it is.
    cuts = []
    for name, pins in leaving.items():
        net = layout.nets[name]
        original = list(net["wiring"])
        for instance, pin in pins:
            boxes = pin_boxes(layout.components[instance], pin, macros, layout.dbu)
            # The wire just above the pin goes too, since a stub left over it shuts the pin's
            # access points for the net that takes the pin.
            above = []
            for pin_layer, (x0, y0, x1, y1) in boxes:
                upper = layer_above(layers, pin_layer)
                if upper:
                    m = args.margin
                    above.append((upper, (x0 - m, y0 - m, x1 + m, y1 + m)))
            kept = []
            removed = []
            for element in net["wiring"]:
                shapes = element_shapes(element, layout.vias, tech_vias, layers)
                if any(l == pl and overlaps(box, pbox) for l, box in shapes for pl, pbox in boxes):
                    removed.append(element)
                else:
                    kept.append(element)
            remaining = [(f"{i}/{p}", pin_boxes(layout.components[plain(i)], p, macros, layout.dbu))
                         for i, p in net["connections"] if i != "PIN" and (i, p) in first[name]]
            if len(pin_groups(kept, remaining, layout, tech_vias, layers)) > 1:
                sys.exit(f"eco: the cut at {instance}/{pin} splits {name}")
            for element in list(kept):
                shapes = element_shapes(element, layout.vias, tech_vias, layers)
                if not any(l == pl and overlaps(box, pbox) for l, box in shapes for pl, pbox in above):
                    continue
                trial = [e for e in kept if e is not element]
                if len(pin_groups(trial, remaining, layout, tech_vias, layers)) == 1:
                    kept = trial
                    removed.append(element)
            if not removed and not any(l == pl and overlaps(box, pbox) for element in original
                                       for l, box in element_shapes(element, layout.vias, tech_vias, layers)
                                       for pl, pbox in boxes):
                sys.exit(f"eco: no wiring of {name} touches {instance}/{pin}")
            net["wiring"] = kept
            cuts.append((name, instance, pin, removed))
    # DEAD WIRING
    # What led only to a pin that left is taken off too, so that no short stub breaks the minimum
    # area. A net whose wiring goes entirely is routed again whole from its remaining pins.
    # TAPS
    taps = {}
    whole = []
    for name in joining:
        net = layout.nets[name]
        points = [centre(layout, macros, instance) for instance, _ in joining[name]]
        best = choose_tap(net["wiring"], points, layout, tech_vias, layers, args.shortest_tap)
        if best:
            score, index, layer, direction, x, y = best
            taps[name] = (net["wiring"][index], layer, x, y, direction, score / layout.dbu)
        elif any(layer in held_layers(layers) for element in net["wiring"]
                 for layer in element_layers(element, layout.vias, tech_vias, layers)):
            sys.exit(f"eco: {name} has no segment for a tap and wiring on held layers")
        else:
            whole.append(name)
            cuts.append((name, "-", "-", net["wiring"]))
            net["wiring"] = []
    for name in leaving:
        if name in whole:
            continue
        net = layout.nets[name]
        remaining = [(f"{i}/{p}", pin_boxes(layout.components[plain(i)], p, macros, layout.dbu))
                     for i, p in net["connections"] if i != "PIN" and (i, p) in first[name]]
        tap = taps.get(name, (None,))[0]
        net["wiring"], dead = prune(net["wiring"], remaining, layout, tech_vias, layers, tap)
        cuts.append((name, "-", "-", dead))
    for name in set(joining) | set(leaving):
        original_layers[name] = sorted({l for e in first_wiring[name]
                                        for l in element_layers(e, layout.vias, tech_vias, layers)})
    layout.write(args.output)

    # TOUCHED NETS
    touched = sorted(set(leaving) | set(joining) | set(created))
    with open(args.report, "w") as report:
        report.write("# Generated by scripts/metal_eco.py connect: every net that the edit touches.\n")
        report.write("net\tkind\tleaves\tjoins\tlayers_before\tcut_elements\n")
        for name in touched:
            kind = ("new" if name in created else "whole" if name in whole
                    else "branch" if name in joining else "cut")
            cut_count = sum(len(removed) for net, _, _, removed in cuts if net == name)
            report.write("\t".join([
                name, kind,
                " ".join(f"{i}/{p}" for i, p in leaving.get(name, [])) or "-",
                " ".join(f"{plain(i)}/{p}" for i, p in (joining.get(name, []) if name not in created
                                                        else layout.nets[name]["connections"])) or "-",
                " ".join(original_layers.get(name, [])) or "-",
                str(cut_count)]) + "\n")
    with open(args.taps, "w") as table:
        table.write("# Generated by scripts/metal_eco.py connect: where each branch meets its net.\n")
        table.write("net\tlayer\tx\ty\tdirection\tto_pins_um\n")
        for name in sorted(taps):
            _, layer, x, y, direction, um = taps[name]
            table.write(f"{name}\t{layer}\t{x}\t{y}\t{direction}\t{um:.2f}\n")
    high = [name for name in touched if any(l in held_layers(layers) for l in original_layers.get(name, []))]
    print(f"eco: {len(touched)} nets touched: {len(created)} new, {len(joining) - len(whole)} with a branch, "
          f"{len(whole)} routed again whole, {len(leaving)} with a cut "
          f"({sum(len(r) for *_, r in cuts)} elements cut)")
    print(f"eco: touched nets with wiring on {HELD_FROM} or above: {' '.join(high) or 'none'}")
    return 0


def prune(wiring, pins, layout, tech_vias, layers, tap=None):
    """Wiring left without a purpose by a cut: dead ends that reach no remaining pin, taken off
    one at a time below the held layers. A net left with one pin loses all such wiring."""
    held = held_layers(layers)
    shapes = [element_shapes(element, layout.vias, tech_vias, layers) for element in wiring]
    pin_shapes = [boxes for _, boxes in pins]
    alive = set(range(len(wiring)))

    def degree(i):
        count = sum(1 for j in alive if j != i and any(la == lb and touches(a, b)
                                                       for la, a in shapes[i] for lb, b in shapes[j]))
        count += sum(1 for boxes in pin_shapes if any(la == lb and touches(a, b)
                                                      for la, a in shapes[i] for lb, b in boxes))
        return count

    # Pieces that join fewer than two remaining pins serve nothing.
    neighbours = {i: {j for j in alive if j != i and any(la == lb and touches(a, b)
                                                        for la, a in shapes[i] for lb, b in shapes[j])}
                  for i in alive}
    seen = set()
    for start in sorted(alive):
        if start in seen:
            continue
        piece, stack = set(), [start]
        while stack:
            i = stack.pop()
            if i in piece:
                continue
            piece.add(i)
            stack.extend(neighbours[i] - piece)
        seen |= piece
        reached = sum(1 for boxes in pin_shapes if any(la == lb and touches(a, b) for i in piece
                                                       for la, a in shapes[i] for lb, b in boxes))
        reached += sum(1 for i in piece if wiring[i] is tap)
        if reached < 2:
            alive -= {i for i in piece if not any(layer in held for layer, _ in shapes[i])}

    # A via whose metal on one side meets nothing else is dead too, even where its other side joins
    # two wires that also touch each other.
    routing = {name for name, (kind, _) in layers.items() if kind == "ROUTING"}

    def open_side(i):
        for layer in {l for l, _ in shapes[i] if l in routing}:
            mine = [box for l, box in shapes[i] if l == layer]
            met = any(j != i and any(lb == layer and touches(a, b) for a in mine for lb, b in shapes[j])
                      for j in alive)
            met = met or any(any(lb == layer and touches(a, b) for a in mine for lb, b in boxes)
                             for boxes in pin_shapes)
            if not met:
                return True
        return False

    terminals = list(pins)
    if tap is not None:
        terminals.append(("tap", element_shapes(tap, layout.vias, tech_vias, layers)))
    changed = True
    while changed:
        changed = False
        for i in sorted(alive):
            if any(layer in held for layer, _ in shapes[i]) or wiring[i] is tap:
                continue
            if degree(i) <= 1:
                alive.discard(i)
                changed = True
            elif len({l for l, _ in shapes[i] if l in routing}) > 1 and open_side(i):
                trial = [wiring[j] for j in sorted(alive - {i})]
                if len(pin_groups(trial, terminals, layout, tech_vias, layers)) <= 1:
                    alive.discard(i)
                    changed = True
    return [wiring[i] for i in sorted(alive)], [wiring[i] for i in range(len(wiring)) if i not in alive]


def layer_above(layers, name):
    routing = [layer for layer, (kind, _) in layers.items() if kind == "ROUTING"]
    index = routing.index(name) if name in routing else -1
    return routing[index + 1] if 0 <= index < len(routing) - 1 else None


def held_layers(layers):
    names = [name for name, (kind, _) in layers.items() if kind in ("ROUTING", "CUT")]
    return set(names[names.index(HELD_FROM):]) if HELD_FROM in names else set()


# TAPS
def choose_tap(wiring, points, layout, tech_vias, layers, shortest, clearance=100):
    """The wire segment on M2 to M4 nearest to the pins that join a net, and the point on it where
    the router ends the new branch. Segments shorter than the shortest length are passed over,
    since a branch from a short stub leaves a piece under the minimum area."""
    target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    best = None
    for index, element in enumerate(wiring):
        if element.split()[0] not in TAP_LAYERS or "RECT" in element:
            continue
        if re.search(r"\)\s+[A-Za-z]\S*\s*$", element):
            continue
        shapes = element_shapes(element, layout.vias, tech_vias, layers)
        if len(shapes) != 1:
            continue
        layer, (x0, y0, x1, y1) = shapes[0]
        width = min(x1 - x0, y1 - y0)
        if max(x1 - x0, y1 - y0) < shortest:
            continue
        # The tap keeps clear of the vias at the segment's ends.
        horizontal = (x1 - x0) >= (y1 - y0)
        if horizontal:
            low, high = x0 + width // 2 + clearance, x1 - width // 2 - clearance
            point = (min(max(target[0], low), high), (y0 + y1) // 2)
        else:
            low, high = y0 + width // 2 + clearance, y1 - width // 2 - clearance
            point = ((x0 + x1) // 2, min(max(target[1], low), high))
        score = distance(point, target)
        if best is None or score < best[0]:
            best = (score, index, layer, "h" if horizontal else "v", round(point[0]), round(point[1]))
    return best


# SCAN CHAINS
def chains(args):
    """The chain report with each spare flop after the flop whose output its scan input takes."""
    layout = Layout(args.def_file)
    spares, connects = read_edit(args.edit)
    taken = read_assignment(args.assignment)
    lines = open(args.chains).read().splitlines()
    for function, kind, _ in spares:
        if kind != "flop":
            continue
        flop = taken[function]
        source = [net for cell, pin, net in connects if cell == "@" + function and pin == "SI"]
        if len(source) != 1 or source[0] not in layout.nets:
            sys.exit(f"eco: the edit gives {function} no scan input net of the layout")
        drivers = [plain(i) for i, p in layout.nets[source[0]]["connections"] if p in ("QN", "Q")]
        index = [n for n, line in enumerate(lines) if len(drivers) == 1 and plain(line.split()[2]) == drivers[0]]
        if len(index) != 1:
            sys.exit(f"eco: no single chain flop drives {source[0]}")
        chain, clock, _ = lines[index[0]].split()
        lines.insert(index[0] + 1, f"{chain} {clock} {flop}")
        print(f"eco: {flop} joins chain {chain} after {drivers[0]}")
    open(args.output, "w").write("\n".join(lines) + "\n")
    return 0


# PLACED VIEW
def unrouted(args):
    """The DEF without its signal wiring and fill, as the placement checks read it, or with the
    wiring of the listed nets alone, for a picture of an ECO."""
    layout = Layout(args.def_file)
    keep = set()
    if args.keep:
        keep = {line.split("\t")[0] for line in open(args.keep) if not line.startswith(("#", "net\t"))}
    for name, net in layout.nets.items():
        if name in keep:
            continue
        net["wiring"] = []
        net["changed"] = True
    # Fill cells came after placement and leave the checks' utilization figure alone.
    lines = layout.lines
    start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    kept = [line for line in lines[start + 1:end] if not line.lstrip().startswith("- FILLER_")]
    layout.lines = lines[:start] + [f"COMPONENTS {len(kept)} ;"] + kept + lines[end:]
    shift = (end - start - 1) - len(kept)
    layout.nets_range = (layout.nets_range[0] - shift, layout.nets_range[1] - shift)
    layout.write(args.output)
    return 0


# SPLICE
def splice(args):
    """The new wiring of the router's scratch layout, joined to the reconnected DEF."""
    _, tech_vias, layers = read_lefs(args.lef)
    layout = Layout(args.def_file)
    routed = Layout(args.routed)
    touched = [line.rstrip("\n").split("\t") for line in open(args.touched)
               if not line.startswith("#") and not line.startswith("net\t")]
    held = held_layers(layers)
    added = 0
    for name, kind, *_ in touched:
        if kind == "cut":
            continue
        source = name + args.branch_suffix if kind == "branch" else name
        if source not in routed.nets or not routed.nets[source]["wiring"]:
            sys.exit(f"eco: the router left {source} without wiring")
        wiring = routed.nets[source]["wiring"]
        for element in wiring:
            high = element_layers(element, routed.vias, tech_vias, layers) & held
            if high:
                sys.exit(f"eco: {source} has wiring on {' '.join(sorted(high))}")
            via = re.search(r"\)\s+([A-Za-z]\S*)\s*$", element)
            if via and via.group(1) != "RECT" and via.group(1) not in layout.vias and via.group(1) not in tech_vias:
                if via.group(1) not in routed.vias:
                    sys.exit(f"eco: via {via.group(1)} is not defined")
                sys.exit(f"eco: {source} uses via {via.group(1)}, which the DEF does not define")
        layout.nets[name]["wiring"] = layout.nets[name]["wiring"] + wiring
        layout.nets[name]["changed"] = True
        added += len(wiring)
    layout.write(args.output)
    print(f"eco: spliced {added} routing elements into {sum(1 for t in touched if t[1] != 'cut')} nets")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("assign")
    command.add_argument("--edit", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--settings", action="append", required=True)
    command.add_argument("--clock-leaves", required=True, help="pattern of the leaf nets that a spare flop may take")
    command.add_argument("--output", required=True)
    command = commands.add_parser("connect")
    command.add_argument("--edit", required=True)
    command.add_argument("--assignment", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--margin", type=int, default=40, help="dbu around a pin in which the wire above it is cut")
    command.add_argument("--shortest-tap", type=int, default=400, help="dbu, shortest segment that takes a tap")
    command.add_argument("--taps", required=True)
    command = commands.add_parser("chains")
    command.add_argument("--chains", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--edit", required=True)
    command.add_argument("--assignment", required=True)
    command.add_argument("--output", required=True)
    command = commands.add_parser("unrouted")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--keep", help="touched-net table whose nets keep their wiring")
    command.add_argument("--output", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--touched", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--branch-suffix", default="", help="suffix of a branch net's name in the routed layout")
    command.add_argument("--output", required=True)
    args = parser.parse_args()
    return {"assign": assign, "connect": connect, "chains": chains, "unrouted": unrouted, "splice": splice}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
