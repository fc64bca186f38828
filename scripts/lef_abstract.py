import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Finish the router's abstract of the block: origin, pins as placed, "
                                             "and obstructions cut back around the pins.")
parser.add_argument("abstract", help="the router's abstract, with every used layer blocked")
parser.add_argument("--tech", required=True, help="technology LEF, for layer types and pitches")
parser.add_argument("--output", required=True)
args = parser.parse_args()

UNITS = 1000


def fail(message):
    print(f"lef: {message}")
    sys.exit(1)


def to_units(value):
    return round(float(value) * UNITS)


def microns(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


# ROUTING LAYERS
with open(args.tech) as text:
    tech = text.read()
pitches = {}
order = []
for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", tech, re.M | re.S):
    if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
        continue
    pitch = re.search(r"^\s*PITCH\s+([0-9.]+)", body, re.M)
    if not pitch:
        fail(f"routing layer {name} has no pitch in {args.tech}")
    pitches[name] = to_units(pitch.group(1))
    order.append(name)
if not order:
    fail(f"no routing layer in {args.tech}")

# IMPLANT LAYERS
# Every implant layer of the kit is blocked over the outline, whichever thresholds the layout
# happens to hold, so that the abstract does not change with the cells' threshold mix.
implants = [name for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", tech, re.M | re.S)
            if re.search(r"^\s*TYPE\s+IMPLANT\s*;", body, re.M)]
if len(implants) != 6:
    fail(f"{args.tech} gives {len(implants)} implant layers ({', '.join(implants)}), not the kit's six")

# ROUTER'S ABSTRACT
with open(args.abstract) as text:
    abstract = text.read()
macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", abstract, re.M | re.S)
if not macro:
    fail(f"no MACRO in {args.abstract}")
name, body = macro.groups()
size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
if not size:
    fail(f"{name} has no SIZE")
width, height = (to_units(value) for value in size.groups())
die = db.Box(0, 0, width, height)

pins = re.findall(r"^([ \t]*PIN\s+(\S+)\s*$.*?^\s*END\s+\2\s*$)", body, re.M | re.S)
if not pins:
    fail(f"{name} has no pins")
shapes = {}
uses = {}
for text, pin in pins:
    use = re.search(r"^\s*USE\s+(\w+)", text, re.M)
    uses[pin] = use.group(1) if use else "SIGNAL"
    layer = None
    for line in text.splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;", line)
        if found:
            box = db.Box(*(to_units(value) for value in found.groups()))
            if not die.contains(box.p1) or not die.contains(box.p2):
                fail(f"pin {pin} has a shape outside the outline on {layer}")
            shapes.setdefault(pin, []).append((layer, box))
    if pin not in shapes:
        fail(f"pin {pin} has no shape")

obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
if not obstruction:
    fail(f"{name} has no obstructions")
used = re.findall(r"^\s*LAYER\s+(\S+)\s*;", obstruction.group(1), re.M)
metals = [layer for layer in order if layer in used]
others = implants + [layer for layer in used if layer not in pitches and layer not in implants]
if not metals:
    fail("no routing layer is blocked")
top = metals[-1]
missing = [layer for layer in order[:order.index(top) + 1] if layer not in metals]
if missing:
    fail(f"the block uses {top} but leaves {', '.join(missing)} open")

# SUPPLY PINS
# The chip's grid joins the block on its top layer only.
for use in ("POWER", "GROUND"):
    supplies = [pin for pin, kind in uses.items() if kind == use]
    if not supplies:
        fail(f"no pin with USE {use}")
    for pin in supplies:
        layers = {layer for layer, _ in shapes[pin]}
        if layers != {top}:
            fail(f"{pin} is on {', '.join(sorted(layers))}, not only on the top layer {top}")

# OBSTRUCTIONS
# Each used routing layer is blocked over the whole outline, less a window around every pin on that
# layer. The window reaches one pitch past the pin, so that a wire of the chip can end on the pin
# at legal spacing, while no wire can pass through the block.
blocked = {}
for layer in metals:
    windows = db.Region()
    for pin, boxes in shapes.items():
        for pin_layer, box in boxes:
            if pin_layer == layer:
                windows.insert(box.enlarged(pitches[layer], pitches[layer]) & die)
    region = (db.Region(die) - windows).merged()
    rectangles = []
    for polygon in region.each():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not piece.is_box():
                fail(f"a non-rectangular obstruction on {layer}")
            rectangles.append(piece.bbox())
    blocked[layer] = sorted(rectangles, key=lambda box: (box.bottom, box.left))

# WRITE
lines = [
    f"# Generated by make views from the routed layout of {name}; do not edit.",
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "",
    f"MACRO {name}",
    "  CLASS BLOCK ;",
    f"  FOREIGN {name} 0 0 ;",
    "  ORIGIN 0 0 ;",
    f"  SIZE {microns(width)} BY {microns(height)} ;",
]
# Signal pins come first and supply pins last, in the order that the database gave each, so that the
# abstract does not follow the order in which a layout's database happened to create its pins.
for text, pin in sorted(pins, key=lambda item: uses[item[1]] in ("POWER", "GROUND")):
    lines.append(text.rstrip())
lines.append("  OBS")
for layer in others:
    lines += [f"    LAYER {layer} ;", f"      RECT 0 0 {microns(width)} {microns(height)} ;"]
for layer in metals:
    lines.append(f"    LAYER {layer} ;")
    lines += [f"      RECT {microns(box.left)} {microns(box.bottom)} {microns(box.right)} {microns(box.top)} ;"
              for box in blocked[layer]]
lines += ["  END", f"END {name}", "", "END LIBRARY", ""]
with open(args.output, "w") as output:
    output.write("\n".join(lines))

signals = sum(1 for kind in uses.values() if kind not in ("POWER", "GROUND"))
print(f"lef: {name} {microns(width)} by {microns(height)} um, {signals} signal pins, supply pins on {top}, "
      f"obstructions on {metals[0]} to {top} ({sum(len(boxes) for boxes in blocked.values())} rectangles)"
      f"{' and ' + ', '.join(others) if others else ''}")
