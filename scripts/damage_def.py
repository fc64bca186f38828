#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--strip", choices=("port-buffer", "macro"),
                    help="damage the port strip alone: move lkp_addr[47]'s cell 40 um south, or slot 0's "
                         "west macro 3.24 um north")
args = parser.parse_args()
text = open(args.source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def move_component(text, name, dy):
    pattern = r"(- %s \S+ (?:\+ SOURCE \w+ )?\+ \w+ \( -?\d+ )(-?\d+)( \))" % re.escape(name)
    return re.subn(pattern, lambda m: "%s%d%s" % (m.group(1), int(m.group(2)) + round(dy * units), m.group(3)),
                   text)


if args.strip == "port-buffer":
    net = re.search(r"^\s+- lkp_addr\[47\] \( PIN lkp_addr\[47\] \) \( (\S+) \S+ \)", text, re.M)
    if not net:
        sys.exit("damage_def: no cell on lkp_addr[47]")
    text, moved = move_component(text, net.group(1), -40.0)
    if moved != 1:
        sys.exit("damage_def: found %d cells to move" % moved)
elif args.strip == "macro":
    text, moved = move_component(text, r"u_data_read.g_slot\[0\].g_half\[0\].u_op_ram.u_macro", 3.24)
    if moved != 1:
        sys.exit("damage_def: found %d macros to move" % moved)
else:
    text, turned = re.subn(r"(u_tag_lookup\.g_half\\\[0\\\]\.u_tag_ram\.u_macro fakeram7_64x256 \+ FIXED \( -?\d+ -?\d+ \)) \w+ ;",
                           r"\1 W ;", text)
    text, moved = re.subn(r"(- lkp_addr\[3\] \+ NET .*?\+ FIXED \( -?\d+) -?\d+ (\) \w+ ;)", r"\1 42 \2", text, flags=re.S)
    if turned != 1 or moved != 1:
        sys.exit("damage_def: found %d macros and %d pins to change" % (turned, moved))
open(args.target, "w").write(text)
