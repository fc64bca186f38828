#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
text, turned = re.subn(r"(u_tag_lookup\.g_half\\\[0\\\]\.u_tag_ram\.u_macro fakeram7_64x256 \+ FIXED \( -?\d+ -?\d+ \)) \w+ ;",
                       r"\1 W ;", text)
text, moved = re.subn(r"(- lkp_addr\[3\] \+ NET .*?\+ FIXED \( -?\d+) -?\d+ (\) \w+ ;)", r"\1 42 \2", text, flags=re.S)
if turned != 1 or moved != 1:
    sys.exit("damage_def: found %d macros and %d pins to change" % (turned, moved))
open(target, "w").write(text)
