#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict

EDGES = {
    "north": ("clk", "rst_n", "lkp_", "rsp_"),
    "west": ("fill_",),
    "east": ("ren_",),
    "south": ("apb_", "scan_"),
}
UPRIGHT = {"N": "R0", "FN": "MY"}
METAL = re.compile(r"M(\d+)$")


def read_settings(path, settings=None):
    """The 'set name value' lines of the settings file, with $platform and $::env() expanded,
    over the settings already read."""
    settings = dict(settings or {})
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\[list[^]]*\]|\S+)", text, re.M):
        name, value = match.groups()
        value = value.strip("{}")
        value = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), value)
        value = value.replace("$platform", settings.get("platform", ""))
        settings[name] = value
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
        self.die = [int(v) / self.dbu for v in die]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y, count, step = (int(v) for v in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for match in re.finditer(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section):
            name, master, x, y, orient = match.groups()
            self.components[name] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)
        self.unplaced = len(re.findall(r"- \S+ \S+ ;", section))
        self.pins = {}
        for block in re.split(r"\n\s*- ", self.section(text, "PINS"))[1:]:
            name = block.split()[0]
            layer = re.search(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
            if "+ SPECIAL" in block or "USE POWER" in block or "USE GROUND" in block:
                self.pins[name] = ("supply", layer.group(1) if layer else None, None)
                continue
            xy = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None
            self.pins[name] = ("signal", layer.group(1) if layer else None, xy)
        self.blockages = []
        for match in re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 self.section(text, "BLOCKAGES")):
            self.blockages.append([int(v) / self.dbu for v in match.groups()])
        self.special_nets = re.findall(r"^\s+- (\S+)", self.section(text, "SPECIALNETS"), re.M)
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", self.section(text, "SPECIALNETS")))
        self.net_of = {}
        self.pins_on = {}
        self.signal_layers = set()
        for block in re.split(r"\n\s*- ", self.section(text, "NETS"))[1:]:
            name = block.split()[0]
            self.pins_on[name] = re.findall(r"\( (\S+) (\S+) \)", block)
            for inst, pin in self.pins_on[name]:
                self.net_of[(inst, pin)] = name
            self.signal_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", block))

    def driver(self, net, masters):
        """The cell of one of these masters that drives the net, or None."""
        drivers = [inst for inst, pin in self.pins_on.get(net, []) if pin == "Y"
                   and re.match(masters, self.components.get(inst, ("",))[0])]
        return drivers[0] if drivers else None

    def behind_buffers(self, net):
        """The net that a chain of buffers and inverters copies onto this one, and whether the
        chain inverts it."""
        inverted = False
        while net is not None:
            cell = self.driver(net, r"(BUF|HB|INV|CKINV)")
            if not cell:
                break
            inverted ^= "INV" in self.components[cell][0]
            net = self.net_of.get((cell, "A"))
        return net, inverted

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, ok, message):
        print(("pass: " if ok else "FAIL: ") + message)
        if not ok:
            self.failures += 1


def core_box(design):
    left = min(row[0] for row in design.rows)
    bottom = min(row[1] for row in design.rows)
    right = max(row[2] for row in design.rows)
    top = max(row[1] for row in design.rows)
    return left, bottom, right, top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", action="append", required=True,
                        help="settings file; a later one overrides and adds to the earlier ones")
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    check = Check()
    settings = {}
    for path in args.settings:
        settings = read_settings(path, settings)
    design = Def(args.def_path)
    lefs = [path for key in ("cell_lefs", "macro_lefs")
            for path in settings[key].replace("[list", "").rstrip("]").replace("\\", " ").split()]
    sizes = lef_sizes(lefs)
    row_height = sizes[settings["tap_cell"]][1]

    # OUTLINE
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    die_left, die_bottom, die_right, die_top = design.die
    core_width = die_right - die_left - 2 * margin_x
    core_height = die_top - die_bottom - 2 * margin_y
    aspect = core_width / core_height
    check.expect(abs(aspect - float(settings["core_aspect"])) < 0.01,
                 "core %.2f x %.2f um, aspect %.3f" % (core_width, core_height, aspect))
    rule = settings["outline_rule"].split()
    if rule[0] == "utilization" and len(rule) == 2:
        check.expect(float(settings["core_utilization"]) == float(rule[1]),
                     "the flow sizes the core for %g%% utilization, the outline rule's %g%%"
                     % (100 * float(settings["core_utilization"]), 100 * float(rule[1])))
    elif rule[0] == "area" and len(rule) == 2:
        die_area = (die_right - die_left) * (die_top - die_bottom)
        check.expect(die_area <= float(rule[1]), "die %.0f um2, at most %s um2" % (die_area, rule[1]))
    else:
        check.expect(False, "outline rule '%s' is neither utilization nor area" % settings["outline_rule"])

    # UTILIZATION
    # Each level has its own window in its settings, since the repair buffers come on top of the
    # floorplan's cells.
    low, high = (float(value) for value in settings["placed_utilization"].split())
    area = 0.0
    for master, *_ in design.components.values():
        width, height = sizes.get(master, (0.0, 0.0))
        area += width * height
    utilization = 100 * area / (core_width * core_height)
    check.expect(low <= utilization <= high, "utilization %.1f%% of the core, window %g to %g%%"
                 % (utilization, low, high))
    check.expect(design.unplaced == 0, "%d components without a place" % design.unplaced)

    # MACROS
    macros = {name: item for name, item in design.components.items()
              if item[0] in (settings["op_macro"], settings["tag_macro"])}
    check.expect(len(macros) == 20, "%d macros" % len(macros))
    for name, (master, x, y, orient) in sorted(macros.items()):
        check.expect(orient in UPRIGHT, "%s stands %s" % (name, UPRIGHT.get(orient, "turned (%s)" % orient)))

    # CHANNELS
    # Each pair has a hard blockage across its channel, and no row or cell inside it.
    channel = float(settings["macro_channel"])
    pairs = defaultdict(dict)
    for name, (master, x, y, orient) in macros.items():
        half = re.search(r"g_half\\?\[(\d)\\?\]", name) or re.search(r"g_imm_half\\?\[(\d)\\?\]", name)
        pairs[re.sub(r"half\\?\[\d\\?\]", "half", name)][int(half.group(1))] = (master, x, y, orient)
    for pair, halves in sorted(pairs.items()):
        if set(halves) != {0, 1}:
            check.expect(False, "%s has both halves" % pair)
            continue
        (master, x0, y0, orient0), (_, x1, y1, orient1) = halves[0], halves[1]
        width, height = sizes[master]
        left, right = x0 + width, x1
        check.expect(orient0 == "FN" and orient1 == "N" and abs(y0 - y1) < 1e-6,
                     "%s: half 0 mirrored west of half 1, pins facing" % pair)
        check.expect(abs(right - left - channel) < 0.06, "%s: channel %.3f um" % (pair, right - left))
        covered = any(b[0] <= left + 1e-3 and b[2] >= right - 1e-3 and b[1] <= y0 + 1e-3
                      and b[3] >= y0 + height - 1e-3 for b in design.blockages)
        check.expect(covered, "%s: hard blockage over the channel" % pair)
        rows_inside = [r for r in design.rows if r[0] < right and r[2] > left and y0 <= r[1] < y0 + height]
        check.expect(not rows_inside, "%s: %d rows in the channel" % (pair, len(rows_inside)))
        cells_inside = [n for n, (m, x, y, o) in design.components.items()
                        if left <= x < right and y0 <= y < y0 + height and n not in macros]
        check.expect(not cells_inside, "%s: %d cells in the channel" % (pair, len(cells_inside)))

    # PINS
    # Every port is on its own edge, on that edge's layers, and the bits of a bus follow their
    # order along the edge.
    horizontal = settings["pin_layers_horizontal"].split()
    vertical = settings["pin_layers_vertical"].split()
    buses = defaultdict(list)
    misplaced = []
    for name, (kind, layer, xy) in design.pins.items():
        if kind == "supply":
            continue
        edge = next(e for e, prefixes in EDGES.items() if any(name == p or name.startswith(p) for p in prefixes))
        x, y = xy
        distance = {"north": die_top - y, "south": y - die_bottom, "west": x - die_left, "east": die_right - x}
        layers = vertical if edge in ("north", "south") else horizontal
        if min(distance, key=distance.get) != edge or distance[edge] > 0.1 or layer not in layers:
            misplaced.append("%s (%s at %.2f, %.2f)" % (name, layer, x, y))
        bus = re.match(r"(\w+)\[(\d+)\]$", name)
        if bus:
            along = x if edge in ("north", "south") else -y
            buses[bus.group(1)].append((int(bus.group(2)), along))
    check.expect(not misplaced, "%d ports off their edge or layer %s" % (len(misplaced), " ".join(misplaced[:5])))
    for bus, bits in sorted(buses.items()):
        places = [along for _, along in sorted(bits)]
        if bus.startswith("scan_"):
            continue
        ordered = all(a < b for a, b in zip(places, places[1:]))
        check.expect(ordered, "%s: %d bits in bit order" % (bus, len(bits)))

    # ROUTING LAYERS
    signal_top = int(METAL.match(settings["signal_layers"].split("-")[1]).group(1))
    clock_top = int(METAL.match(settings["clock_layers"].split("-")[1]).group(1))
    check.expect(signal_top == 7 and clock_top <= 7, "signals and clocks route on M7 at the highest")
    high = [layer for _, layer, _ in design.pins.values() if layer and int(METAL.match(layer).group(1)) > 7]
    supply_pins = [name for name, (kind, layer, _) in design.pins.items() if kind == "supply"]
    check.expect(all(design.pins[name][1] in ("M8", "M9") for name in supply_pins) and len(high) == len(supply_pins),
                 "only the supply pins lie on M8 and M9")
    check.expect(set(design.special_nets) <= {"VDD", "VSS"} and {"M8", "M9"} <= design.special_layers,
                 "M8 and M9 carry the VDD and VSS mesh")
    check.expect(not [l for l in design.signal_layers if int(METAL.match(l).group(1)) > 7],
                 "no signal wire above M7")

    # SCAN CHAINS
    # The chain file gives each chain in shift order. Each flop's scan input must share a net with
    # the previous flop's output, and the last flop must drive its port through one buffer.
    chains = defaultdict(list)
    for line in open(args.chains):
        chain, clock, name = line.split()
        chains[int(chain)].append((clock, name))
    count = int(settings["scan_chains"])
    apb_chain = int(settings["scan_apb_chain"])
    check.expect(sorted(chains) == list(range(count)), "%d scan chains" % len(chains))
    for chain, flops in sorted(chains.items()):
        clocks = {clock for clock, _ in flops}
        wanted = {"apb_clk"} if chain == apb_chain else {"clk"}
        check.expect(clocks == wanted, "chain %d: %d flops on %s" % (chain, len(flops), " ".join(sorted(clocks))))
        source = design.behind_buffers(design.net_of.get(("PIN", "scan_in[%d]" % chain)))
        broken = 0
        for _, name in flops:
            if source[0] is None or design.behind_buffers(design.net_of.get((name, "SI"))) != source:
                broken += 1
            source = (design.net_of.get((name, "QN")), False)
        check.expect(broken == 0, "chain %d: %d breaks in the shift path" % (chain, broken))
        port = design.behind_buffers(design.net_of.get(("PIN", "scan_out[%d]" % chain)))
        check.expect(port[0] is not None and port == source,
                     "chain %d: scan_out[%d] follows its last flop" % (chain, chain))
        check.expect("u_sync_" not in flops[-1][1], "chain %d ends on %s" % (chain, flops[-1][1]))

    if "port_strip" in settings:
        check_port_strip(check, design, settings, sizes, macros, row_height)
    return 1 if check.failures else 0


def check_port_strip(check, design, settings, sizes, macros, row_height):
    """Release 1.2: a strip of rows along every core edge, clear of macros and their halos, that
    holds each port's first or last cell near its pin."""
    width = float(settings["port_strip"])
    reach = float(settings["port_reach"])
    halo = float(settings["macro_halo"])
    clock_ports = settings["clock_ports"].split()
    die_left, die_bottom, die_right, die_top = design.die
    left = die_left + float(settings["core_margin_x"])
    right = die_right - float(settings["core_margin_x"])
    bottom = die_bottom + float(settings["core_margin_y"])
    top = die_top - float(settings["core_margin_y"])
    strips = {
        "north": (left, top - width, right, top),
        "south": (left, bottom, right, bottom + width),
        "west": (left, bottom, left + width, top),
        "east": (right - width, bottom, right, top),
    }
    tolerance = 1e-3

    def inside(box, strip):
        return (box[0] >= strip[0] - tolerance and box[1] >= strip[1] - tolerance
                and box[2] <= strip[2] + tolerance and box[3] <= strip[3] + tolerance)

    def overlaps(box, strip):
        return (box[0] < strip[2] - tolerance and box[2] > strip[0] + tolerance
                and box[1] < strip[3] - tolerance and box[3] > strip[1] + tolerance)

    def cell_box(name):
        master, x, y, _ = design.components[name]
        cell_width, cell_height = sizes[master]
        return x, y, x + cell_width, y + cell_height

    for edge, strip in strips.items():
        # MACROS AND HALOS
        inside_strip = []
        for name, (master, x, y, _) in sorted(macros.items()):
            macro_width, macro_height = sizes[master]
            if overlaps((x - halo, y - halo, x + macro_width + halo, y + macro_height + halo), strip):
                inside_strip.append(name)
        check.expect(not inside_strip, "%s strip %.2f um: %d macros or halos inside %s"
                     % (edge, width, len(inside_strip), " ".join(inside_strip[:3])))

        # ROWS
        # Every row position across the strip is covered along its whole length.
        gaps = []
        slots = round((strip[3] - strip[1]) / row_height)
        for slot in range(slots):
            y = strip[1] + slot * row_height
            spans = sorted((max(row[0], strip[0]), min(row[2], strip[2])) for row in design.rows
                           if abs(row[1] - y) < tolerance and row[2] > strip[0] and row[0] < strip[2])
            reached = strip[0]
            for span_left, span_right in spans:
                if span_left > reached + tolerance:
                    break
                reached = max(reached, span_right)
            if reached < strip[2] - tolerance:
                gaps.append("%.2f" % y)
        check.expect(not gaps, "%s strip: %d row positions, %d not covered %s"
                     % (edge, slots, len(gaps), " ".join(gaps[:5])))

    # PORT CELLS
    # Every cell on a port's net stands in the strip of the port's edge, within the reach of the
    # pin (Manhattan, to the cell's centre). A clock port is held once its tree has a root
    # buffer, and a port whose net reaches no cell has none to hold.
    worst = {}
    far = []
    unused = []
    clocks = []
    for name, (kind, layer, xy) in sorted(design.pins.items()):
        if kind == "supply":
            continue
        cells = [inst for inst, pin in design.pins_on.get(design.net_of.get(("PIN", name)), []) if inst != "PIN"]
        if not cells:
            unused.append(name)
            continue
        if name in clock_ports and not (len(cells) == 1 and design.components[cells[0]][0].startswith("BUF")):
            clocks.append("%s (%d cells)" % (name, len(cells)))
            continue
        x, y = xy
        gaps = {"north": die_top - y, "south": y - die_bottom, "west": x - die_left, "east": die_right - x}
        edge = min(gaps, key=gaps.get)
        for cell in cells:
            box = cell_box(cell)
            distance = abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y)
            if not inside(box, strips[edge]) or distance > reach:
                far.append("%s (%s at %.1f um)" % (name, cell, distance))
            if distance > worst.get(edge, (-1.0, ""))[0]:
                worst[edge] = (distance, name)
    for edge in strips:
        if edge in worst:
            print("port strip: %s edge, farthest port cell %.2f um from its pin (%s)"
                  % (edge, worst[edge][0], worst[edge][1]))
    check.expect(not far, "%d port cells outside their strip or beyond %.1f um of their pins %s"
                 % (len(far), reach, " ".join(far[:5])))
    check.expect(len(worst) == 4, "port cells on %d of the four edges" % len(worst))
    if clocks:
        print("port strip: clock ports before their tree, held after it: %s" % ", ".join(clocks))
    if unused:
        print("port strip: ports whose net reaches no cell: %s" % ", ".join(unused))


if __name__ == "__main__":
    sys.exit(main())
