#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import grid_points, read_def, read_lefs, read_settings, spare_kinds

# Register sets of release 1.1's change, by module, and the macros that bound their regions.
REGISTER_SETS = (("APB registers", "u_apb_registers."), ("mark flops", "u_data_read."))
OP_MACRO = re.compile(r"u_data_read\.g_slot\[\d\]\.g_half\[\d\]\.u_op_ram\.u_macro$")
IMM_MACRO = re.compile(r"u_data_read\.g_imm_half\[\d\]\.u_imm_ram\.u_macro$")


def parse_args():
    parser = argparse.ArgumentParser(
        description="Spare groups within reach of release 1.1's registers on a placed floorplan, "
                    "wherever placement puts those registers in their regions.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout before the spares")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", required=True, help="flow settings, later files win")
    parser.add_argument("--demand", required=True)
    parser.add_argument("--raster", type=float, default=0.54, help="um between the register places tried")
    return parser.parse_args()


def read_demand(path):
    """Cells of the change by class, for each register set and for the whole change. A cell that
    feeds both sets counts in both."""
    demand = defaultdict(lambda: defaultdict(int))
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != ["source", "master", "kind", "count", "registers"]:
            sys.exit(f"{path}: unexpected header")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: unparsed line")
            _, _, kind, count, registers = fields
            registers = registers.split()
            named = [name for name, prefix in REGISTER_SETS if any(r.startswith(prefix) for r in registers)]
            if not named or len(named) < len({r.split(".")[0] for r in registers}):
                sys.exit(f"{path}:{number}: a register outside {', '.join(n for n, _ in REGISTER_SETS)}")
            for name in named:
                demand[name][kind] += int(count)
            demand["whole change"][kind] += int(count)
    if not demand:
        sys.exit(f"{path}: no cells")
    return demand


def main():
    args = parse_args()
    settings = read_settings(args.settings)
    kinds = spare_kinds(settings)
    sizes, _, _ = read_lefs(args.lef)
    layout = read_def(args.def_file)
    dbu = layout["dbu"]
    macro_masters = {name: sizes[name] for name in (settings["op_macro"], settings["tag_macro"])}
    points, (width, height), row_height = grid_points(layout, settings, macro_masters)
    halo = round(float(settings["macro_halo"]) * dbu)
    strip = round(float(settings.get("port_strip", "0")) * dbu)
    reach = round(float(settings["spare_reach"]) * dbu)
    um = lambda value: value / dbu

    # FLOORPLAN
    rows = layout["rows"]
    left, bottom = min(r[0] for r in rows), min(r[1] for r in rows)
    right, top = max(r[2] for r in rows), max(r[1] for r in rows) + row_height
    boxes = {}
    for name, (master, place) in layout["components"].items():
        if master in macro_masters and place:
            w, h = macro_masters[master]
            boxes[name] = (place[0] - halo, place[1] - halo,
                           place[0] + round(w * dbu) + halo, place[1] + round(h * dbu) + halo)
    keepouts = list(boxes.values()) + list(layout["blockages"])
    op_boxes = [box for name, box in boxes.items() if OP_MACRO.match(name)]
    imm_boxes = [box for name, box in boxes.items() if IMM_MACRO.match(name)]
    if len(op_boxes) != 16 or len(imm_boxes) != 2:
        sys.exit(f"{args.def_file}: {len(op_boxes)} op macros and {len(imm_boxes)} immediate macros placed")
    middle = (top + bottom) / 2
    south_top = max(box[3] for box in op_boxes if box[3] < middle)
    north_bottom = min(box[1] for box in op_boxes if box[1] > middle)
    imm_left = min(box[0] for box in imm_boxes)
    imm_right = max(box[2] for box in imm_boxes)
    imm_bottom = min(box[1] for box in imm_boxes)

    # The APB registers sit in the band between the south op row and the immediate pair, and the
    # mark flops in the data register's part of the middle band, east of the immediate pair.
    regions = {
        "APB registers": (imm_left, south_top, imm_right, imm_bottom),
        "mark flops": (imm_right, south_top, right - strip, north_bottom),
    }

    # GROUPS
    group_cells = sum(count for _, _, count, _ in kinds) + int(settings["spare_ties"])
    group_area = sum(count * sizes[master][0] * sizes[master][1] for _, master, count, _ in kinds) \
        + int(settings["spare_ties"]) * sizes[settings["spare_tie"]][0] * sizes[settings["spare_tie"]][1]
    per_group = defaultdict(int)
    for _, _, count, spare_class in kinds:
        per_group[spare_class] += count
    columns = (right - left) // round(float(settings["spare_pitch"]) * dbu)
    grid_rows = (top - bottom) // round(float(settings["spare_pitch"]) * dbu)
    in_strip = [point for point, (x, y) in points.items()
                if y < bottom + strip or y + height > top - strip or x < left + strip or x + width > right - strip]
    centres = [(x + width / 2, y + height / 2) for x, y in points.values()]
    print(f"spare grid: pitch {settings['spare_pitch']} um, footprint {settings['spare_width']} um by "
          f"{settings['spare_rows']} rows, reach {settings['spare_reach']} um")
    print(f"spare grid: group of {group_cells} cells, {group_area:.2f} um2: "
          + ", ".join(f"{spare_class} {count}" for spare_class, count in sorted(per_group.items())))
    print(f"spare grid: {len(points)} groups on {columns * grid_rows} grid points, "
          f"{columns * grid_rows - len(points)} dropped, {len(in_strip)} in a port strip, "
          f"{len(points) * group_cells} cells, {len(points) * group_area:.1f} um2")

    # NEED
    # Every class of a set's cells must find spares of its class within reach, so a set needs the
    # largest of its classes' group counts.
    demand = read_demand(args.demand)
    need = {}
    for name in [name for name, _ in REGISTER_SETS] + ["whole change"]:
        classes = demand[name]
        counts = {}
        for spare_class, cells in classes.items():
            if per_group[spare_class] == 0:
                sys.exit(f"the change needs {spare_class} cells and no group holds one")
            counts[spare_class] = math.ceil(cells / per_group[spare_class])
        binding = max(counts, key=counts.get)
        need[name] = counts[binding]
        print(f"spare grid: {name} need {need[name]} groups in reach ({binding} "
              f"{classes[binding]} of {per_group[binding]} a group): "
              + ", ".join(f"{c} {n}" for c, n in sorted(classes.items())))

    # REACH
    # Register places on a raster over each region's free rows. The worst case of a set is all of
    # its registers on one place, since they then share the same groups.
    step = max(1, round(args.raster * dbu))

    def free(x, y):
        return not any(k[0] <= x < k[2] and k[1] <= y < k[3] for k in keepouts)

    def near(x, y):
        bits = 0
        for index, (cx, cy) in enumerate(centres):
            if abs(cx - x) + abs(cy - y) <= reach:
                bits |= 1 << index
        return bits

    failures = 0
    reached = {}
    for name, (x0, y0, x1, y1) in regions.items():
        places = [(x, y) for x in range(x0, x1, step) for y in range(y0, y1, step) if free(x, y)]
        if not places:
            sys.exit(f"{name}: no free place in the region")
        sets = {place: near(*place) for place in places}
        reached[name] = set(sets.values())
        worst = min(places, key=lambda place: sets[place].bit_count())
        fewest = sets[worst].bit_count()
        margins = ", ".join(f"{c} {fewest * per_group[c] - n:+d}" for c, n in sorted(demand[name].items()))
        ok = fewest >= need[name]
        failures += not ok
        print(f"spare grid: {name}: region {um(x0):.2f} {um(y0):.2f} to {um(x1):.2f} {um(y1):.2f} um, "
              f"{len(places)} places, fewest groups in reach {fewest} at {um(worst[0]):.2f} {um(worst[1]):.2f} um, "
              f"need {need[name]}: {'pass' if ok else 'FAIL'}")
        print(f"spare grid: {name}: spares over the cells of the change at the worst place: {margins}")

    # BOTH SETS
    # With the two sets apart, a group near both may serve either, so the groups in reach of one
    # place of each must hold the whole change.
    apb, marks = (reached[name] for name, _ in REGISTER_SETS)
    fewest = min((a | b).bit_count() for a in apb for b in marks)
    ok = fewest >= need["whole change"]
    failures += not ok
    margins = ", ".join(f"{c} {fewest * per_group[c] - n:+d}" for c, n in sorted(demand["whole change"].items()))
    print(f"spare grid: both sets: fewest groups in reach of one place of each {fewest}, "
          f"need {need['whole change']}: {'pass' if ok else 'FAIL'}")
    print(f"spare grid: whole change: spares over its cells at the worst pair of places: {margins}")
    if in_strip:
        failures += 1
        print("spare grid: FAIL groups in a port strip: " + " ".join("%d_%d" % point for point in sorted(in_strip)))
    print("spare grid: " + ("PASS" if not failures else f"FAIL, {failures} findings"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
