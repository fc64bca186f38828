#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys

CLASSES = ["west_input", "other_input", "register_to_register", "macro_to_register", "register_to_macro", "output",
           "scan_enable"]
COLUMNS = ["session", "corner", "check", "class", "rank", "startpoint", "endpoint", "launch_ps", "arrival_ps",
           "required_ps", "slack_ps"]


def fail(message):
    print(f"correlation table: {message}", file=sys.stderr)
    sys.exit(1)


def read_sessions(specs):
    sessions = {}
    for spec in specs:
        if "=" not in spec:
            fail(f"give a session as NAME=FILE[,FILE], not {spec}")
        name, files = spec.split("=", 1)
        ends = {}
        for path in files.split(","):
            with open(path) as handle:
                reader = csv.DictReader(handle, delimiter="\t")
                if reader.fieldnames != COLUMNS:
                    fail(f"{path} does not have the columns {' '.join(COLUMNS)}")
                for row in reader:
                    if row["class"] not in CLASSES:
                        fail(f"{path} has an unknown class {row['class']}")
                    key = (row["corner"], row["check"], row["class"])
                    ends.setdefault(key, []).append(row)
        if not ends:
            fail(f"session {name} holds no ends")
        sessions[name] = ends
    return sessions


def worst_table(sessions, output):
    names = list(sessions)
    output.append(".. list-table:: Worst slack of each class in ps (20 worst ends of each class were listed)")
    output.append("   :header-rows: 1")
    output.append("")
    output.append("   * - Corner, check, class")
    for name in names:
        output.append(f"     - {name}")
    keys = sorted({key for ends in sessions.values() for key in ends},
                  key=lambda key: (key[0], key[1], CLASSES.index(key[2])))
    for key in keys:
        output.append(f"   * - {key[0].upper()} {key[1]}, {key[2].replace('_', ' ')}")
        for name in names:
            rows = sessions[name].get(key)
            output.append(f"     - {float(rows[0]['slack_ps']):.1f}" if rows else "     - none")
    output.append("")


def gap_table(sessions, pairs, output):
    output.append(".. list-table:: Slack differences in ps on the ends that both sessions list (second less first)")
    output.append("   :header-rows: 1")
    output.append("")
    output.append("   * - Corner, check, class")
    for first, second in pairs:
        output.append(f"     - {first} to {second}: mean, min, max (ends)")
    keys = sorted({key for ends in sessions.values() for key in ends},
                  key=lambda key: (key[0], key[1], CLASSES.index(key[2])))
    for key in keys:
        cells = []
        for first, second in pairs:
            if first not in sessions or second not in sessions:
                fail(f"no session {first} or {second}")
            one = {row["endpoint"]: float(row["slack_ps"]) for row in sessions[first].get(key, [])}
            other = {row["endpoint"]: float(row["slack_ps"]) for row in sessions[second].get(key, [])}
            shared = sorted(set(one) & set(other))
            if shared:
                gaps = [other[end] - one[end] for end in shared]
                cells.append(f"{statistics.mean(gaps):+.1f}, {min(gaps):+.1f}, {max(gaps):+.1f} ({len(shared)})")
            else:
                cells.append("none shared")
        if all(cell == "none shared" for cell in cells):
            continue
        output.append(f"   * - {key[0].upper()} {key[1]}, {key[2].replace('_', ' ')}")
        for cell in cells:
            output.append(f"     - {cell}")
    output.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", action="append", required=True, help="NAME=FILE[,FILE]")
    parser.add_argument("--pair", action="append", default=[], help="FIRST:SECOND")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    sessions = read_sessions(args.session)
    pairs = []
    for pair in args.pair:
        if ":" not in pair:
            fail(f"give a pair as FIRST:SECOND, not {pair}")
        pairs.append(tuple(pair.split(":", 1)))
    output = []
    worst_table(sessions, output)
    if pairs:
        gap_table(sessions, pairs, output)
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    print("\n".join(output))


if __name__ == "__main__":
    main()
