#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def read_settings(paths):
    settings = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M):
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def spare_kinds(settings):
    words = settings["spare_group"].split()
    if not words or len(words) % 4:
        sys.exit("spare_group: each kind needs a name, a master, a count and a class")
    return [(words[i], words[i + 1], int(words[i + 2]), words[i + 3]) for i in range(0, len(words), 4)]


def read_lefs(paths):
    sizes, directions, clocks = {}, {}, {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            directions[name] = dict(re.findall(r"^\s*PIN\s+(\S+)\s.*?DIRECTION\s+(\w+)", body, re.M | re.S))
            clocks[name] = {pin for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S)
                            if re.search(r"USE\s+CLOCK", pin_body)}
    return sizes, directions, clocks


def plain(name):
    return name.replace("\\", "")


# LAYOUT
# Rows, components with their masters and places, placement blockages, and the pins of every net
# that reaches a spare cell.
def read_def(path):
    layout = {"dbu": None, "rows": [], "components": {}, "blockages": [], "nets": {}}
    section = None
    net = None
    in_pins = False
    blockage = False
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout["dbu"] = int(line.split()[3])
                elif line.startswith("ROW "):
                    words = line.split()
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    layout["rows"].append((x, y, x + count * step, words[5]))
                    layout["site_width"] = step
                elif re.match(r"(COMPONENTS|BLOCKAGES|NETS) ", line):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    layout["components"][plain(match.group(1))] = (
                        match.group(2), (int(place.group(1)), int(place.group(2))) if place else None)
            elif section == "BLOCKAGES":
                if re.match(r"\s*-\s", line):
                    blockage = bool(re.match(r"\s*-\s+PLACEMENT", line))
                if blockage:
                    for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line):
                        layout["blockages"].append(tuple(int(value) for value in box))
            elif section == "NETS":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = plain(match.group(1))
                    in_pins = True
                    line = line[match.end():]
                if not in_pins:
                    continue
                head, plus, _ = line.partition("+")
                pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                layout["nets"].setdefault(net, []).extend(pins)
                if plus or ";" in head:
                    in_pins = False
    if layout["dbu"] is None or not layout["rows"] or not layout["components"]:
        sys.exit(f"{path}: no units, rows or components")
    return layout


# GRID
# Grid points are centred on the core and snapped down to a site and a row. A point whose
# footprint meets a keepout moves to the nearest free spot on the search raster within half a
# pitch, the nearer row first and the lower one on a tie, and is dropped when there is none. The
# stage script places the groups by the same rule.
def grid_points(layout, settings, macro_masters):
    dbu = layout["dbu"]
    microns = lambda name: round(float(settings[name]) * dbu)
    rows = layout["rows"]
    row_height = min(b[1] - a[1] for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:])
                     if b[1] > a[1])
    site_width = layout["site_width"]
    left, bottom = min(r[0] for r in rows), min(r[1] for r in rows)
    right, top = max(r[2] for r in rows), max(r[1] for r in rows) + row_height
    pitch, width = microns("spare_pitch"), microns("spare_width")
    height = int(settings["spare_rows"]) * row_height
    step = microns("spare_step")
    halo = microns("macro_halo")

    keepouts = list(layout["blockages"])
    for name, (master, place) in layout["components"].items():
        if master in macro_masters and place:
            w, h = macro_masters[master]
            x, y = place
            keepouts.append((x - halo, y - halo, x + round(w * dbu) + halo, y + round(h * dbu) + halo))

    def free(x, y):
        if x < left or y < bottom or x + width > right or y + height > top:
            return False
        return not any(x < k[2] and x + width > k[0] and y < k[3] and y + height > k[1] for k in keepouts)

    reach = pitch // 2
    count = reach // step
    offsets = [(i * step, j * step) for i in range(-count, count + 1) for j in range(-count, count + 1)
               if (abs(i) + abs(j)) * step <= reach]
    offsets.sort(key=lambda o: (abs(o[0]) + abs(o[1]), abs(o[1]), o[1], o[0]))

    columns = (right - left) // pitch
    row_count = (top - bottom) // pitch
    start_x = left + ((right - left) - (columns - 1) * pitch) // 2
    start_y = bottom + ((top - bottom) - (row_count - 1) * pitch) // 2
    points = {}
    for column in range(columns):
        for row in range(row_count):
            x = left + (start_x + column * pitch - left) // site_width * site_width
            y = bottom + (start_y + row * pitch - bottom) // row_height * row_height
            for dx, dy in offsets:
                if free(x + dx, y + dy):
                    points[(column, row)] = (x + dx, y + dy)
                    break
    return points, (width, height), row_height


# COVERAGE
# Each class is a transport problem: the ECO's cells of that class, each with the registers it
# feeds, against the groups' cells of that class within reach of one of those registers. A spare
# serves one cell of the ECO.
def max_flow(demands, supplies, edges):
    flow = defaultdict(int)
    used = defaultdict(int)
    total = 0
    for demand, need in demands.items():
        for _ in range(need):
            # Augmenting path from this demand to a group with a free spare, through moves of
            # earlier assignments.
            parents = {("d", demand): None}
            queue = [("d", demand)]
            found = None
            while queue and found is None:
                node = queue.pop(0)
                if node[0] == "d":
                    for group in edges.get(node[1], ()):
                        if ("g", group) not in parents:
                            parents[("g", group)] = node
                            if used[group] < supplies[group]:
                                found = ("g", group)
                                break
                            queue.append(("g", group))
                else:
                    for other in demands:
                        if flow[(other, node[1])] > 0 and ("d", other) not in parents:
                            parents[("d", other)] = node
                            queue.append(("d", other))
            if found is None:
                continue
            used[found[1]] += 1
            node = found
            while parents[node] is not None:
                parent = parents[node]
                if parent[0] == "d":
                    flow[(parent[1], node[1])] += 1
                else:
                    flow[(node[1], parent[1])] -= 1
                node = parent
            total += 1
    return total


# EDIT
# Spare rows give a function a spare kind and connect rows give a pin its net. A spare is named
# @FUNCTION, and +NET is a net that the edit adds.
def read_edit(path):
    functions, connects = {}, []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4 or fields[0] not in ("spare", "connect") or not all(fields):
                sys.exit(f"{path}:{number}: unparsed line")
            if fields[0] == "spare":
                if fields[1] in functions:
                    sys.exit(f"{path}:{number}: function {fields[1]} given twice")
                functions[fields[1]] = fields[2]
            else:
                connects.append((number, fields[1], fields[2], fields[3]))
    if not functions or not connects:
        sys.exit(f"{path}: no spare or connect rows")
    return functions, connects


def read_assignment(path):
    with open(path) as text:
        lines = [(number, line.rstrip("\n")) for number, line in enumerate(text, 1)
                 if line.strip() and not line.startswith("#")]
    if not lines:
        sys.exit(f"{path}: no table")
    header = lines[0][1].split("\t")
    for column in ("function", "kind", "spare", "group", "x_um", "y_um"):
        if column not in header:
            sys.exit(f"{path}: no column {column}")
    assignment = {}
    for number, line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            sys.exit(f"{path}:{number}: unparsed line")
        row = dict(zip(header, fields))
        try:
            centre = (float(row["x_um"]), float(row["y_um"]))
        except ValueError:
            sys.exit(f"{path}:{number}: unparsed line")
        if row["function"] in assignment:
            sys.exit(f"{path}:{number}: function {row['function']} given twice")
        assignment[row["function"]] = (row["kind"], row["spare"], row["group"], centre)
    if not assignment:
        sys.exit(f"{path}: no spares")
    return assignment


def main():
    parser = argparse.ArgumentParser(description="Spare-cell groups of a placed or routed layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", required=True, help="flow settings, later files win")
    parser.add_argument("--demand", required=True, help="cells of an earlier ECO by class and by register")
    parser.add_argument("--demand-note", action="store_true",
                        help="report the earlier ECO's coverage by the free spares without failing on it")
    parser.add_argument("--edit", help="metal-only edit: spare functions and the nets of their pins")
    parser.add_argument("--assignment", help="spare instance of each function of the edit")
    args = parser.parse_args()
    if bool(args.edit) != bool(args.assignment):
        parser.error("--edit and --assignment go together")

    settings = read_settings(args.settings)
    for name in ("spare_group", "spare_tie", "spare_ties", "spare_pitch", "spare_width", "spare_rows", "spare_step",
                 "spare_tolerance", "spare_reach", "macro_halo", "op_macro", "tag_macro"):
        if name not in settings:
            sys.exit(f"settings: {name} is not set")
    kinds = spare_kinds(settings)
    sizes, directions, clocks = read_lefs(args.lef)
    for master in [kind[1] for kind in kinds] + [settings["spare_tie"]]:
        if master not in sizes:
            sys.exit(f"{master} is in none of the LEF files")
    layout = read_def(args.def_file)
    dbu = layout["dbu"]
    macros = {name: sizes[name] for name in (settings["op_macro"], settings["tag_macro"])}
    points, (width, height), row_height = grid_points(layout, settings, macros)
    failures = []

    def expect(ok, message):
        if not ok:
            failures.append(message)
            print(f"spares: FAIL {message}")

    # GROUPS
    spares = defaultdict(dict)
    for name, (master, place) in layout["components"].items():
        match = re.fullmatch(r"spare_(\d+)_(\d+)_(\w+?)_(\d+)", name)
        if name.startswith("spare_"):
            expect(match is not None, f"{name}: not a spare name")
            if match:
                spares[(int(match.group(1)), int(match.group(2)))][name] = (match.group(3), master, place)
    wanted = {name: (master, count) for name, master, count, _ in kinds}
    wanted["tie"] = (settings["spare_tie"], int(settings["spare_ties"]))
    tolerance = round(float(settings["spare_tolerance"]) * dbu)
    for point in sorted(set(spares) - set(points)):
        expect(False, "group %d %d stands where the grid has no point" % point)
    for point, (x, y) in sorted(points.items()):
        cells = spares.get(point, {})
        expect(bool(cells), "group %d %d is missing" % point)
        if not cells:
            continue
        counts = defaultdict(int)
        for name, (kind, master, place) in cells.items():
            counts[kind] += 1
            expect(kind in wanted and master == wanted[kind][0], f"{name}: {master} is not a spare {kind}")
            if place is None:
                expect(False, f"{name}: not placed")
                continue
            cell_width = round(sizes[master][0] * dbu)
            inside = (x - tolerance <= place[0] and place[0] + cell_width <= x + width + tolerance
                      and y - tolerance <= place[1] and place[1] + row_height <= y + height + tolerance)
            expect(inside, "%s: at %.2f %.2f um, off the footprint at %.2f %.2f um"
                   % (name, place[0] / dbu, place[1] / dbu, x / dbu, y / dbu))
        for kind, (master, count) in wanted.items():
            expect(counts[kind] == count, "group %d %d holds %d %s, not %d" % (point + (counts[kind], kind, count)))

    # USED SPARES
    # Each function's spare must be the kind that the edit asks for, at the centre that the
    # assignment found in the routed layout, since the edit changes metal alone.
    used = {}
    nets_wanted = {}
    new_nets = defaultdict(set)
    if args.edit:
        functions, connects = read_edit(args.edit)
        assignment = read_assignment(args.assignment)
        extra = sorted(set(assignment) - set(functions))
        if extra:
            sys.exit(f"{args.assignment}: {', '.join(extra)} not in the edit")
        for function, kind in sorted(functions.items()):
            if function not in assignment:
                sys.exit(f"{args.assignment}: no spare for {function}")
            if kind not in wanted or kind == "tie":
                sys.exit(f"{args.edit}: {function} asks for a {kind}, which no group holds")
            assigned_kind, instance, group, (centre_x, centre_y) = assignment[function]
            match = re.fullmatch(r"(spare_\d+_\d+)_(\w+?)_\d+", instance)
            if assigned_kind != kind or not match or match.group(1) != group or match.group(2) != kind:
                sys.exit(f"{args.assignment}: {function} takes {instance} of {group}, not a {kind} of that group")
            if instance in used:
                sys.exit(f"{args.assignment}: {instance} serves {used[instance]} and {function}")
            used[instance] = function
            component = layout["components"].get(instance)
            expect(component is not None, f"{instance}: spare of {function} is not in the layout")
            if component is None or component[1] is None or component[0] not in sizes:
                continue
            master, (x, y) = component
            at_x = (x + sizes[master][0] * dbu / 2) / dbu
            at_y = (y + sizes[master][1] * dbu / 2) / dbu
            expect(abs(at_x - centre_x) <= 0.01 and abs(at_y - centre_y) <= 0.01,
                   "%s (%s): centre at %.2f %.2f um, assigned at %.2f %.2f um"
                   % (instance, function, at_x, at_y, centre_x, centre_y))

        # Pins and their nets, from the edit.
        for number, cell, pin, net in connects:
            if cell.startswith("@"):
                if cell[1:] not in functions:
                    sys.exit(f"{args.edit}:{number}: no spare row for {cell[1:]}")
                instance = assignment[cell[1:]][1]
                master = wanted[functions[cell[1:]]][0]
            else:
                instance = cell
                component = layout["components"].get(instance)
                expect(component is not None, f"{instance}: reconnected by the edit and not in the layout")
                master = component[0] if component else None
            if master and pin not in directions.get(master, {}):
                sys.exit(f"{args.edit}:{number}: {master} has no pin {pin}")
            if (instance, pin) in nets_wanted:
                sys.exit(f"{args.edit}:{number}: {cell}/{pin} is connected twice")
            name = net[1:] if net.startswith("+") else net
            if not name:
                sys.exit(f"{args.edit}:{number}: unparsed line")
            nets_wanted[(instance, pin)] = name
            if net.startswith("+"):
                new_nets[name].add((instance, pin))

        # Nets in the layout against the edit.
        pin_nets = defaultdict(list)
        for net, pins in layout["nets"].items():
            for pin in pins:
                pin_nets[pin].append(net)
        for (instance, pin), net in sorted(nets_wanted.items()):
            label = f"{instance}/{pin}" + (f" ({used[instance]})" if instance in used else "")
            found = pin_nets.get((instance, pin), [])
            expect(found == [net], f"{label} is on {', '.join(found) or 'no net'}, not on {net}")
        for net, pins in sorted(new_nets.items()):
            others = sorted(set(layout["nets"].get(net, [])) - pins)
            expect(not others, f"new net {net} also reaches " + ", ".join(f"{inst}/{pin}" for inst, pin in others))
        for cells in spares.values():
            for name, (_, master, _) in cells.items():
                for pin in directions.get(master, {}):
                    found = pin_nets.get((name, pin), [])
                    expect(len(found) <= 1, f"{name}/{pin} is on nets {', '.join(found)}")
        print(f"spares: {len(used)} spares take functions of the edit, "
              f"{sum(1 for instance, _ in nets_wanted if instance not in used)} pins of other cells move")

    # TIES AND OUTPUTS
    pin_net = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            if inst.startswith("spare_"):
                pin_net[(inst, pin)] = net
    for point, cells in spares.items():
        ties = {name for name, (kind, _, _) in cells.items() if kind == "tie"}
        for name, (kind, master, _) in cells.items():
            for pin, direction in directions.get(master, {}).items():
                if direction not in ("INPUT", "OUTPUT") or (name, pin) in nets_wanted:
                    continue
                net = pin_net.get((name, pin))
                if direction == "OUTPUT" and kind != "tie":
                    expect(net is None, f"{name}/{pin} drives net {net}")
                elif direction == "INPUT":
                    drivers = [inst for inst, other in layout["nets"].get(net, []) if inst in ties
                               and directions[settings["spare_tie"]].get(other) == "OUTPUT"] if net else []
                    expect(bool(drivers), f"{name}/{pin} is not tied to a tie cell of its group")

    # COVERAGE OF THE EARLIER ECO
    reach = float(settings["spare_reach"]) * dbu
    centres = {point: (x + width / 2, y + height / 2) for point, (x, y) in points.items() if point in spares}
    supply = defaultdict(lambda: defaultdict(int))
    for point, cells in spares.items():
        for name, (kind, master, _) in cells.items():
            if name in used:
                continue
            for spare_name, _, _, spare_class in kinds:
                if kind == spare_name:
                    supply[spare_class][point] += 1
    demand = defaultdict(dict)
    with open(args.demand) as text:
        header = text.readline().split("\t")
        if [column.strip() for column in header] != ["source", "master", "kind", "count", "registers"]:
            sys.exit(f"{args.demand}: unexpected header")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"{args.demand}:{number}: unparsed line")
            source, _, kind, count, feeds = fields
            demand[kind][(number, source)] = (int(count), feeds.split())
    if not demand:
        sys.exit(f"{args.demand}: no cells")
    for kind in demand:
        expect(kind in supply or not any(count for count, _ in demand[kind].values()),
               f"the ECO needs {kind} cells and no group holds one")
    for kind, rows in sorted(demand.items()):
        edges = {}
        for key, (count, feeds) in rows.items():
            near = set()
            for register in feeds:
                component = layout["components"].get(register)
                if component is None or component[1] is None:
                    expect(False, f"changed register {register} is not placed in the layout")
                    continue
                master, (x, y) = component
                rx = x + sizes[master][0] * dbu / 2
                ry = y + sizes[master][1] * dbu / 2
                near |= {point for point, (cx, cy) in centres.items() if abs(cx - rx) + abs(cy - ry) <= reach}
            edges[key] = sorted(near)
        needs = {key: count for key, (count, _) in rows.items()}
        served = max_flow(needs, dict(supply[kind]), edges)
        total = sum(needs.values())
        print(f"spares: {kind}: {served} of {total} cells of the ECO served within {reach / dbu:g} um")
        if args.demand_note:
            if served != total:
                print(f"spares: note: {kind}: {total - served} cells of the earlier ECO would find no free spare in reach")
        else:
            expect(served == total, f"{kind}: {total - served} cells of the ECO without a spare in reach")

    # INVENTORY
    # Free cells over the layout and in the groups within reach of a register whose pins the edit
    # moves, the spare flops that it uses included.
    if args.edit:
        registers = []
        for instance in sorted({instance for instance, _ in nets_wanted}):
            component = layout["components"].get(instance)
            if component is None or component[1] is None:
                continue
            master, (x, y) = component
            pins = directions.get(master, {})
            clock_pins = clocks.get(master, set())
            if any(pins.get(pin) == "INPUT" for pin in clock_pins) and not any(
                    pins.get(pin) == "OUTPUT" for pin in clock_pins):
                registers.append((instance, (x + sizes[master][0] * dbu / 2, y + sizes[master][1] * dbu / 2)))
        expect(bool(registers), "the edit changes no register in the layout")
        near = set()
        for instance, (rx, ry) in registers:
            groups = {point for point, (cx, cy) in centres.items() if abs(cx - rx) + abs(cy - ry) <= reach}
            print(f"spares: changed register {instance}: {len(groups)} groups within {reach / dbu:g} um")
            near |= groups
        cells_of, used_of, free_of, near_of = (defaultdict(int) for _ in range(4))
        class_of = {spare_name: spare_class for spare_name, _, _, spare_class in kinds}
        for point, cells in spares.items():
            for name, (kind, _, _) in cells.items():
                if kind not in class_of:
                    continue
                for key in (("kind", kind), ("class", class_of[kind])):
                    cells_of[key] += 1
                    if name in used:
                        used_of[key] += 1
                    else:
                        free_of[key] += 1
                        near_of[key] += point in near
        print(f"spares: inventory after the edit, {len(near)} groups within reach of {len(registers)} registers")
        print(f"spares: {'kind':<8} {'class':<9} {'cells':>6} {'used':>5} {'free':>5} {'free in reach':>14}")
        rows = [(("kind", name), name, spare_class) for name, _, _, spare_class in kinds]
        rows += [(("class", name), "", name) for name in sorted(set(class_of.values()))]
        for key, kind, spare_class in rows:
            print(f"spares: {kind:<8} {spare_class:<9} {cells_of[key]:>6} {used_of[key]:>5} {free_of[key]:>5} "
                  f"{near_of[key]:>14}")

    group_count = sum(1 for point in points if point in spares)
    print(f"spares: {group_count} groups on {len(points)} grid points, pitch {settings['spare_pitch']} um")
    print("spares: " + ("FAIL, %d findings" % len(failures) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
