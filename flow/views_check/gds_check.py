import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Hold the GDS view's top cell, size and pin labels to the LEF view.")
parser.add_argument("gds")
parser.add_argument("--lef", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file, for its layer map")
args = parser.parse_args()

failures = []

# LEF VIEW
with open(args.lef) as text:
    lef = text.read()
macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", lef, re.M | re.S)
if not macro:
    print(f"gds check: no MACRO in {args.lef}")
    sys.exit(1)
name, body = macro.groups()
width, height = (float(value) for value in re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body).groups())
pins = {}
for pin, text in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
    layer = None
    for line in text.splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if found:
            pins.setdefault(pin, []).append((layer, db.DBox(*(float(value) for value in found.groups()))))

# LAYER MAP
with open(args.tech) as text:
    entries = re.findall(r"'(\S+)\s*:\s*(\d+)/(\d+)'", text.read())
layers = {entry: (int(number), int(datatype)) for entry, number, datatype in entries}
if "DIEAREA" not in layers:
    failures.append(f"{args.tech} maps no DIEAREA layer")

# GDS VIEW
layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [name]:
    failures.append(f"top cells {tops}, the LEF names {name}")
top = layout.cell(name)
outline = db.DBox(0, 0, width, height)
if top is not None:
    boundary = layout.find_layer(*layers.get("DIEAREA", (0, 0)))
    drawn = db.Region(top.begin_shapes_rec(boundary)).bbox().to_dtype(layout.dbu) if boundary is not None else None
    if drawn != outline:
        failures.append(f"die area {drawn} in the GDS, {outline} in the LEF")
    if top.dbbox() != outline:
        failures.append(f"the top cell spans {top.dbbox()}, the LEF outline is {outline}")

    # Every pin of the LEF has a label of its name on its layer, inside one of its shapes, and a pin
    # shape equal to that one. No label names a pin that the LEF lacks.
    labels = {}
    for entry, (number, datatype) in layers.items():
        if not entry.endswith(".LABEL"):
            continue
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            labels.setdefault(text.string, []).append((entry[:-len(".LABEL")], db.DPoint(text.x, text.y)))
    for pin, shapes in sorted(pins.items()):
        found = labels.pop(pin, [])
        if not found:
            failures.append(f"no label for the pin {pin}")
            continue
        for layer, point in found:
            matches = [box for shape_layer, box in shapes if shape_layer == layer and box.contains(point)]
            if not matches:
                failures.append(f"label {pin} on {layer} at {point} lies on no shape of the LEF pin")
                continue
            index = layout.find_layer(*layers.get(f"{layer}.PIN", (0, 0)))
            drawn = [shape.dbox for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons)
                     if shape.dbox.contains(point)] if index is not None else []
            if matches[0] not in drawn:
                failures.append(f"pin {pin}: no pin shape {matches[0]} on {layer} in the GDS")
    for label in sorted(labels):
        failures.append(f"the GDS labels {label}, which the LEF lacks")

for failure in failures[:20]:
    print(f"FAIL {failure}")
if len(failures) > 20:
    print(f"FAIL and {len(failures) - 20} more")
print(f"gds check: top cell {', '.join(tops)}, {len(pins)} LEF pins, " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
