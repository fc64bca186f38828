#!/usr/bin/env python3
import argparse
import statistics
import sys

parser = argparse.ArgumentParser(description="Compare two extractions of one layout, net by net: total capacitance "
                                             "and the sum of the resistors.")
parser.add_argument("--pair", action="append", nargs=3, metavar=("CORNER", "HANDED", "ROUTER"), required=True,
                    help="a corner with the handed-over SPEF and the router's")
parser.add_argument("--worst", type=int, default=5, help="nets listed by largest difference")
parser.add_argument("--output", required=True, help="the comparison as reStructuredText")
args = parser.parse_args()

UNITS = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


def read(path):
    """Each net's total capacitance in fF and resistance in ohms, by full name."""
    names, nets = {}, {}
    scale = {"C": 1.0, "R": 1.0}
    net, section = None, None
    with open(path) as text:
        for line in text:
            if not line.startswith("*"):
                if section == "res" and net is not None:
                    nets[net][1] += float(line.split()[3]) * scale["R"]
                continue
            keyword = line.split(None, 1)[0]
            if section == "map" and keyword[1:].isdigit():
                names[keyword] = line.split(None, 1)[1].strip()
            elif keyword in ("*C_UNIT", "*R_UNIT"):
                _, value, unit = line.split()
                scale[keyword[1]] = float(value) * UNITS[unit.upper()]
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword == "*D_NET":
                _, index, total = line.split()
                net = names.get(index, index).replace("\\", "")
                nets[net] = [float(total) * scale["C"], 0.0]
                section = None
            elif keyword == "*RES":
                section = "res"
            else:
                section = None
                if keyword == "*END":
                    net = None
    if not nets:
        sys.exit(f"FAIL {path} holds no net")
    return nets


def share(part, whole):
    return 100.0 * (part / whole - 1.0) if whole else float("nan")


lines = []
summary = []
for corner, handed_path, router_path in args.pair:
    handed, router = read(handed_path), read(router_path)
    common = sorted(set(handed) & set(router))
    only_handed, only_router = set(handed) - set(router), set(router) - set(handed)
    totals = {}
    for what, index in (("capacitance", 0), ("resistance", 1)):
        handed_total = sum(handed[net][index] for net in common)
        router_total = sum(router[net][index] for net in common)
        ratios = [router[net][index] / handed[net][index] for net in common if handed[net][index] > 0]
        totals[what] = (handed_total, router_total, statistics.median(ratios),
                        sorted(ratios)[len(ratios) // 20], sorted(ratios)[len(ratios) * 19 // 20])
    summary.append((corner, len(common), len(only_handed), len(only_router), totals))

    lines.append(f"{corner.upper()}: {len(common)} nets in both, {len(only_handed)} only in the handed-over SPEF, "
                 f"{len(only_router)} only in the router's")
    for what, (handed_total, router_total, median, low, high) in totals.items():
        unit = "pF" if what == "capacitance" else "kohm"
        divisor = 1e3
        lines.append(f"  {what}: handed over {handed_total / divisor:.2f} {unit}, router {router_total / divisor:.2f} "
                     f"{unit} ({share(router_total, handed_total):+.1f}%), router over handed over by net: median "
                     f"{median:.3f}, 5% {low:.3f}, 95% {high:.3f}")
    for what, index, unit in (("capacitance", 0, "fF"), ("resistance", 1, "ohm")):
        worst = sorted(common, key=lambda net: abs(router[net][index] - handed[net][index]), reverse=True)[:args.worst]
        lines.append(f"  largest {what} differences ({unit}, handed over / router):")
        for net in worst:
            lines.append(f"    {net}  {handed[net][index]:.2f} / {router[net][index]:.2f} "
                         f"({share(router[net][index], handed[net][index]):+.1f}%)")
    for name, missing in (("handed-over", only_handed), ("router's", only_router)):
        for net in sorted(missing)[:args.worst]:
            lines.append(f"  only in the {name} SPEF: {net}")

# TABLE
header = ["Corner", "Nets", "C handed over (pF)", "C router (pF)", "C", "R handed over (kohm)", "R router (kohm)", "R"]
rows = []
for corner, count, _, _, totals in summary:
    c_handed, c_router = totals["capacitance"][:2]
    r_handed, r_router = totals["resistance"][:2]
    rows.append([corner.upper(), f"{count}", f"{c_handed / 1e3:.2f}", f"{c_router / 1e3:.2f}",
                 f"{share(c_router, c_handed):+.1f}%", f"{r_handed / 1e3:.1f}", f"{r_router / 1e3:.1f}",
                 f"{share(r_router, r_handed):+.1f}%"])
widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
rule = "  ".join("=" * width for width in widths)
table = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
table += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
table.append(rule)
text = "\n".join(lines + [""] + table) + "\n"
with open(args.output, "w") as output:
    output.write(text)
print(text, end="")
