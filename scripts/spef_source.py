#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser(description="Hand over the sign-off run's extraction of a routed layout as a SPEF "
                                             "view, after proving that the run read exactly that layout.")
parser.add_argument("--def", dest="def_file", required=True, help="the routed layout whose views are built")
parser.add_argument("--signoff", required=True, help="out folder of the sign-off run")
parser.add_argument("--corner", required=True, help="sign-off corner, such as SS")
parser.add_argument("--output", required=True)
args = parser.parse_args()

failures = []


def stop():
    for failure in failures:
        print(f"FAIL spef source: {failure}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def def_facts(path):
    """Header statements and section counts of a DEF, and the names of its nets."""
    facts, nets = {}, set()
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("DESIGN", "UNITS", "DIEAREA") and section is None:
                facts[words[0]] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) > 1:
                facts[words[0]] = int(words[1])
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "NETS":
                if words[0] == "-":
                    nets.add(words[1].replace("\\", ""))
                # The router lists the supply pins of a few held cells under NETS too, and the
                # sign-off copy keeps them under SPECIALNETS alone, so signal nets are counted. A
                # long pin list puts the net's USE on a line of its own.
                if "+ USE POWER" in line or "+ USE GROUND" in line:
                    facts["NETS"] -= 1
    return facts, nets


report_path = os.path.join(args.signoff, "report.json")
spef_path = os.path.join(args.signoff, "parasitics", f"{args.corner}.spef")
layout_copy = os.path.join(args.signoff, "layout", "final.def")

# INPUTS PRESENT
for path, what in ((args.def_file, "routed layout"), (report_path, "sign-off report"),
                   (spef_path, f"sign-off extraction at {args.corner}"), (layout_copy, "sign-off copy of the layout")):
    if not os.path.isfile(path):
        failures.append(f"the {what} {path} is missing")
if failures:
    failures.append(f"the SPEF views are the extraction of a sign-off run on {args.def_file}: run it, or name its "
                    "out folder in VIEWS_SIGNOFF_OUT")
    stop()

# LAYOUT OF THE SIGN-OFF RUN
# The sign-off command empties its out folder at every run, so the layout hash in its report belongs
# to the extraction beside it. The hash is held to the routed layout of this build.
with open(report_path) as text:
    report = json.load(text)
own_hash = sha256(args.def_file)
own_path = os.path.realpath(args.def_file)
layouts = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
named = [name for name in layouts if os.path.realpath(name) == own_path]
if not layouts:
    failures.append(f"{report_path} records no layout input, so the run's layout is unknown")
elif not named:
    failures.append(f"the sign-off run in {args.signoff} read {', '.join(sorted(layouts))}, not {args.def_file}")
elif layouts[named[0]] != own_hash:
    failures.append(f"the sign-off run in {args.signoff} read another version of {args.def_file} "
                    f"(sha256 {layouts[named[0]][:16]} in its report, {own_hash[:16]} now)")

parasitics = report.get("checks", {}).get("parasitics", {})
items = {item["name"]: item for item in parasitics.get("items", [])}
if parasitics.get("status") != "pass":
    failures.append(f"the sign-off parasitics check is '{parasitics.get('status', 'not run')}', not pass")
elif items.get(args.corner, {}).get("status") != "pass":
    failures.append(f"the sign-off parasitics check has no passing item for {args.corner}")

# The extraction reads the sign-off command's own copy of the layout, which must carry the same
# design, units, outline and counts as the routed DEF.
own_facts, own_nets = def_facts(args.def_file)
copy_facts, _ = def_facts(layout_copy)
for key in ("DESIGN", "UNITS", "DIEAREA", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
    if own_facts.get(key) is None or own_facts.get(key) != copy_facts.get(key):
        failures.append(f"{key} is {own_facts.get(key)} in {args.def_file} and {copy_facts.get(key)} in {layout_copy}")
if failures:
    stop()

# EXTRACTION
# Every net of the SPEF must be a net of the layout, under the same design name.
design = None
names = {}
nets = []
with open(spef_path) as text:
    for line in text:
        if line.startswith("*DESIGN "):
            design = line.split(None, 1)[1].strip().strip('"')
        elif line.startswith("*D_NET "):
            nets.append(line.split()[1])
        elif line.startswith("*") and not nets and re.match(r"^\*\d+ ", line):
            index, name = line.split(None, 1)
            names[index] = name.strip()
if design != own_facts["DESIGN"]:
    failures.append(f"{spef_path} is of the design {design}, the layout of {own_facts['DESIGN']}")
if not nets:
    failures.append(f"{spef_path} holds no net")
unknown = [names.get(net, net) for net in nets if names.get(net, net).replace("\\", "") not in own_nets]
if unknown:
    failures.append(f"{len(unknown)} nets of {spef_path} are not in {args.def_file}, {unknown[0]} first")
if failures:
    stop()

shutil.copyfile(spef_path, args.output)
print(f"spef source: {spef_path}, {len(nets)} nets of {own_facts['NETS']} in the layout, from the sign-off run on "
      f"{args.def_file} (sha256 {own_hash[:16]}), verdict {report.get('verdict')}, written to {args.output}")
