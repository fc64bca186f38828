#!/usr/bin/env python3
"""Routing demand against track capacity per tile, from a global route's guides and the DEF."""
import argparse
import re
import subprocess
import sys
from collections import defaultdict

import numpy as np

MACRO_SIZES = {"fakeram_256x64": (16.72, 42.0), "fakeram7_64x256": (33.25, 46.8)}
DIRECTION = {"M2": "H", "M3": "V", "M4": "H", "M5": "V", "M6": "H", "M7": "V"}
PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
MACRO_LAYERS = ("M2", "M3", "M4")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not die:
        sys.exit("congestion map: no DIEAREA in %s" % path)
    die = [int(v) / units for v in die.groups()]
    macros = []
    pattern = r"^\s*- (\S+) (%s) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)" % "|".join(MACRO_SIZES)
    for name, master, x, y in re.findall(pattern, text, re.M):
        width, height = MACRO_SIZES[master]
        left, bottom = int(x) / units, int(y) / units
        macros.append((name, master, left, bottom, left + width, bottom + height))
    if len(macros) != 20:
        sys.exit("congestion map: %d macros in %s, expected 20" % (len(macros), path))
    return units, die, macros


def read_guides(path, units):
    boxes = []
    net = None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5:
            if net is None:
                sys.exit("congestion map: guide before any net in %s" % path)
            x0, y0, x1, y1 = (int(v) / units for v in words[:4])
            boxes.append((words[4], x0, y0, x1, y1))
        elif words not in (["("], [")"], []):
            sys.exit("congestion map: cannot read guide line: %s" % line.strip())
    if not boxes:
        sys.exit("congestion map: no guides in %s" % path)
    return boxes


def regions(macros, die):
    """Names of the floorplan's parts, as boxes: the op rows' channels and gaps, the middle band,
    the fill and queue columns and the strips along the north and south edges."""
    ops = [m for m in macros if m[1] == "fakeram_256x64" and "g_slot" in m[0]]
    row_left = min(m[2] for m in ops)
    row_right = max(m[4] for m in ops)
    south_top = min(m[5] for m in ops)
    north_bottom = max(m[3] for m in ops)
    south_bottom = min(m[3] for m in ops)
    north_top = max(m[5] for m in ops)
    parts = [("fill column", 0, 0, row_left, die[3]), ("queue column", row_right, 0, die[2], die[3]),
             ("south strip", row_left, 0, row_right, south_bottom),
             ("north strip", row_left, north_top, row_right, die[3]),
             ("middle band", row_left, south_top, row_right, north_bottom)]
    pairs = defaultdict(list)
    for name, master, x0, y0, x1, y1 in macros:
        pairs[re.sub(r"half\\?\[\d\\?\]", "half", name)].append((x0, y0, x1, y1))
    for name, halves in pairs.items():
        halves.sort()
        (a0, b0, a1, b1), (c0, d0, c1, d1) = halves
        kind = "tag channel" if "tag" in name else ("immediate channel" if "imm" in name else "op channels")
        parts.insert(0, (kind, a1, b0, c0, b1))
    return parts, (row_left, row_right)


def colours(value):
    """RGB bytes for usage values: blue at 0 through green and yellow to red at 1, white above."""
    red = np.clip(2 * value, 0, 1)
    green = np.clip(2 - 2 * value, 0, 1) * np.clip(2 * value, 0, 1)
    blue = np.clip(1 - 2 * value, 0, 1)
    image = np.stack([red, np.clip(green + (value < 0.5) * 2 * value, 0, 1), blue], axis=-1)
    image[value > 1.0] = 1.0
    return (255 * image).astype(np.uint8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tile", type=float, default=2.28, help="um, side of a map tile")
    parser.add_argument("--map", help="PNG of the tiles' usage")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    units, die, macros = read_def(args.def_path)
    boxes = read_guides(args.guides, units)
    tile = args.tile
    columns = int(np.ceil(die[2] / tile))
    rows = int(np.ceil(die[3] / tile))

    # DEMAND
    # A guide that runs along its layer's direction over more than one routing cell is a wire, and
    # counts one track in every tile it crosses. A guide of one routing cell is a pin's access or a
    # via, and takes no track along the layer.
    cell = min(min(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in boxes)
    demand = {layer: np.zeros((rows, columns)) for layer in DIRECTION}
    for layer, x0, y0, x1, y1 in boxes:
        if layer not in DIRECTION:
            continue
        length = x1 - x0 if DIRECTION[layer] == "H" else y1 - y0
        if length < 1.5 * cell:
            continue
        i0, i1 = int(y0 // tile), int(min((y1 - 1e-6) // tile, rows - 1))
        j0, j1 = int(x0 // tile), int(min((x1 - 1e-6) // tile, columns - 1))
        demand[layer][i0:i1 + 1, j0:j1 + 1] += 1

    # CAPACITY
    # Tracks across a tile, less the part of the tile that a macro covers on M2 to M4.
    capacity = {layer: np.full((rows, columns), tile / PITCH[layer]) for layer in DIRECTION}
    covered = np.zeros((rows, columns))
    for _, _, x0, y0, x1, y1 in macros:
        for i in range(int(y0 // tile), int(min(y1 // tile, rows - 1)) + 1):
            for j in range(int(x0 // tile), int(min(x1 // tile, columns - 1)) + 1):
                overlap_x = max(0.0, min(x1, (j + 1) * tile) - max(x0, j * tile))
                overlap_y = max(0.0, min(y1, (i + 1) * tile) - max(y0, i * tile))
                covered[i, j] += overlap_x * overlap_y / (tile * tile)
    for layer in MACRO_LAYERS:
        capacity[layer] *= np.clip(1.0 - covered, 0.0, 1.0)

    total_demand = sum(demand.values())
    total_capacity = sum(capacity.values())
    usage = np.divide(total_demand, total_capacity, out=np.zeros_like(total_demand), where=total_capacity > 0)
    worst_layer = np.zeros((rows, columns))
    for layer in DIRECTION:
        share = np.divide(demand[layer], capacity[layer], out=np.zeros((rows, columns)), where=capacity[layer] > 0.5)
        worst_layer = np.maximum(worst_layer, share)

    # REPORT
    parts, _ = regions(macros, die)
    centre_x = (np.arange(columns) + 0.5) * tile
    centre_y = (np.arange(rows) + 0.5) * tile
    lines = ["Congestion map from %s: %d guides, routing cells of %.2f um, tiles of %.2f um, %d x %d" % (
                 args.guides, len(boxes), cell, tile, columns, rows), "",
             "%-6s %10s %10s %8s %12s" % ("layer", "demand", "tracks", "usage", "tiles > 90%")]
    for layer in DIRECTION:
        share = np.divide(demand[layer], capacity[layer], out=np.zeros((rows, columns)), where=capacity[layer] > 0.5)
        lines.append("%-6s %10.0f %10.0f %7.1f%% %12d" % (layer, demand[layer].sum(), capacity[layer].sum(),
                                                          100 * demand[layer].sum() / capacity[layer].sum(),
                                                          int((share > 0.9).sum())))
    lines += ["", "%-18s %7s %12s %12s %12s" % ("region", "tiles", "mean usage", "worst layer", "tiles > 90%")]
    for name in dict.fromkeys(p[0] for p in parts):
        mask = np.zeros((rows, columns), dtype=bool)
        for part, x0, y0, x1, y1 in parts:
            if part == name:
                mask |= np.outer((centre_y >= y0) & (centre_y < y1), (centre_x >= x0) & (centre_x < x1))
        if not mask.any():
            lines.append("%-18s %7d" % (name, 0))
            continue
        lines.append("%-18s %7d %11.1f%% %11.1f%% %12d" % (name, mask.sum(), 100 * usage[mask].mean(),
                                                           100 * worst_layer[mask].max(),
                                                           int((worst_layer[mask] > 0.9).sum())))
    lines += ["", "Tiles with the highest usage on one layer:"]
    order = np.argsort(worst_layer, axis=None)[::-1][:10]
    for index in order:
        i, j = divmod(int(index), columns)
        where = [p[0] for p in parts if p[1] <= centre_x[j] < p[3] and p[2] <= centre_y[i] < p[4]]
        lines.append("  (%6.1f, %6.1f) um  worst layer %5.1f%%  all layers %5.1f%%  %s" % (
            j * tile, i * tile, 100 * worst_layer[i, j], 100 * usage[i, j], where[0] if where else "over a macro"))
    open(args.output, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))

    # PICTURE
    # Usage of the worst layer per tile, blue at 0 through green and yellow to red at 100%, white
    # above. Macro outlines in grey. A strip under the map carries the colour scale.
    if args.map:
        scale = 6
        value = np.clip(worst_layer, 0.0, 1.2)[::-1]
        image = colours(value).repeat(scale, axis=0).repeat(scale, axis=1)
        for _, _, x0, y0, x1, y1 in macros:
            left, right = int(x0 / tile * scale), int(x1 / tile * scale)
            top, bottom = int((die[3] - y1) / tile * scale), int((die[3] - y0) / tile * scale)
            bottom = min(bottom, image.shape[0] - 1)
            right = min(right, image.shape[1] - 1)
            image[top:bottom + 1, [left, right]] = 128
            image[[top, bottom], left:right + 1] = 128

        # COLOUR SCALE
        height, width = image.shape[:2]
        strip = np.full((64, width, 3), 255, dtype=np.uint8)
        bar_left, bar_width, bar_top, bar_height = 20, 400, 22, 14
        ramp = colours(np.linspace(0.0, 1.0, bar_width)[np.newaxis, :])
        strip[bar_top:bar_top + bar_height, bar_left:bar_left + bar_width] = ramp
        over_left = bar_left + bar_width + 30
        strip[bar_top:bar_top + bar_height, over_left:over_left + 24] = 0
        strip[bar_top + 1:bar_top + bar_height - 1, over_left + 1:over_left + 23] = 255
        outline_left = over_left + 64
        strip[bar_top + bar_height // 2 - 1:bar_top + bar_height // 2 + 1, outline_left:outline_left + 24] = 128
        for step in range(5):
            x = bar_left + min(step * bar_width // 4, bar_width - 1)
            strip[bar_top + bar_height:bar_top + bar_height + 4, x] = 0
        image = np.concatenate([image, strip])
        labels = [(bar_left, 16, "Routing demand over tracks on the worst layer, per %.2f um tile, in percent" % tile)]
        for step in range(5):
            labels.append((bar_left + step * bar_width // 4 - 4 * len(str(25 * step)), 52, str(25 * step)))
        labels += [(over_left - 4, 52, "> 100"), (outline_left - 20, 52, "macro outline")]

        ppm = args.map + ".ppm"
        with open(ppm, "wb") as handle:
            handle.write(b"P6 %d %d 255\n" % (image.shape[1], image.shape[0]))
            handle.write(image.tobytes())
        command = ["convert", ppm, "-font", "DejaVu-Sans", "-pointsize", "12", "-fill", "black"]
        for x, y, label in labels:
            command += ["-annotate", "+%d+%d" % (x, height + y), label]
        subprocess.run(command + [args.map], check=True)
        subprocess.run(["rm", "-f", ppm], check=True)


if __name__ == "__main__":
    main()
