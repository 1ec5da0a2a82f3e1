"""Hold buffers of the shift balance stage, and a summary of the endpoints that they repaired."""

import argparse
import re
import statistics
import sys
from collections import Counter

COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)")
SLACK_BINS = [0, 2, 4, 6, 8, 10, 12, 14, 16, 18, 20]
KINDS = ["scan hop", "register to output", "register to D", "input to D", "input to SI"]


def components(path):
    names = set()
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    names.add(match.group(1))
    sys.exit(f"shift hold trace: {path} has no end of its COMPONENTS section")


def names(arguments):
    before = components(arguments.before)
    after = components(arguments.after)
    added = sorted(name for name in after - before if name.startswith("hold"))
    if not added:
        sys.exit("shift hold trace: no hold buffer was added between the two stages")
    with open(arguments.output, "w") as target:
        target.write("\n".join(added) + "\n")
    print(f"shift hold trace: {len(added)} hold buffers added by the shift balance stage")


def kind(endpoint, start):
    launched = "register" if "/" in start else "input"
    if endpoint.endswith("/SI"):
        return "scan hop" if launched == "register" else "input to SI"
    if endpoint.endswith("/D"):
        return f"{launched} to D"
    if launched == "register":
        return "register to output"
    return "input to output"


def gate_kind(name):
    if "gate_copy" in name:
        return "gate copy"
    if re.fullmatch(r"_\d+_", name):
        return "clock mux"
    if name == "-":
        return "none"
    return "RTL gate"


def histogram(slacks):
    counts = [sum(1 for slack in slacks if slack < SLACK_BINS[0])]
    for low, high in zip(SLACK_BINS, SLACK_BINS[1:]):
        counts.append(sum(1 for slack in slacks if low <= slack < high))
    return counts


def summary(arguments):
    near = []
    under = []
    with open(arguments.table) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "near" and len(fields) == 6:
                near.append(fields[1:])
            elif fields[0] in ("slow", "fast") and len(fields) == 10:
                under.append(fields)
            else:
                sys.exit(f"shift hold trace: line {number} of {arguments.table} not understood: {line.strip()}")
    if not near or not under:
        sys.exit(f"shift hold trace: {arguments.table} lacks the near or the under lines")

    for scene in ("slow", "fast"):
        rows = [row for row in under if row[0] == scene]
        print(f"{scene}: {len(rows)} endpoints under the margin, {sum(float(r[1]) < 0 for r in rows)} missing hold")

    print()
    print("fast, every endpoint under twice the margin, by slack before the repair (ps):")
    header = ["< 0"] + [f"{low}-{high}" for low, high in zip(SLACK_BINS, SLACK_BINS[1:])]
    print(f"  {'kind':20s}" + "".join(f"{label:>7s}" for label in header))
    for name in KINDS:
        slacks = [float(row[1]) for row in near if row[0] == "fast" and kind(row[2], row[3]) == name]
        print(f"  {name:20s}" + "".join(f"{count:7d}" for count in histogram(slacks)))

    print()
    print("fast, scan hops under the margin, by what stands above the two registers' clock leaves:")
    hops = [row for row in under if row[0] == "fast" and kind(row[2], row[3]) == "scan hop"]
    groups = Counter()
    skews = {}
    for row in hops:
        start, end = row[7], row[9]
        key = (gate_kind(start), gate_kind(end), "same" if start == end else "different")
        groups[key] += 1
        skews.setdefault(key, []).append(float(row[5]) - float(row[4]))
    for key, count in groups.most_common():
        values = sorted(skews[key])
        print(f"  {key[0]:10s} to {key[1]:10s} ({key[2]:9s}) {count:5d}, capture minus launch:"
              f" median {statistics.median(values):5.1f} ps, from {values[0]:5.1f} to {values[-1]:5.1f} ps")
    same_leaf = sum(1 for row in hops if row[6] == row[8])
    print(f"  hops whose two registers share a clock leaf: {same_leaf}")
    slacks = [float(row[1]) for row in hops]
    print(f"  slack from {min(slacks):.1f} to {max(slacks):.1f} ps")

    print()
    print("fast, scan hops under twice the margin, by the credit for their shared clock path:")
    bands = {}
    for row in near:
        if row[0] == "fast" and kind(row[2], row[3]) == "scan hop":
            credit = abs(float(row[4]))
            bands.setdefault(int(credit // 4) * 4, []).append(float(row[1]))
    for band in sorted(bands):
        slacks = bands[band]
        print(f"  credit {band:2d}-{band + 4:2d} ps: {len(slacks):5d} hops, slack median {statistics.median(slacks):5.1f} ps,"
              f" {sum(1 for slack in slacks if slack < 10):4d} under 10 ps")

    print()
    outputs = [row for row in under if row[0] == "fast" and kind(row[2], row[3]) == "register to output"]
    if outputs:
        slacks = [float(row[1]) for row in outputs]
        launch = statistics.median(float(row[4]) for row in outputs)
        print(f"fast, register to output under the margin: {len(outputs)}, slack {min(slacks):.1f} to"
              f" {max(slacks):.1f} ps, launch clock median {launch:.1f} ps")
        print("  ports:", ", ".join(f"{port} {count}" for port, count in
                                     Counter(row[2].split("[")[0] for row in outputs).most_common()))
    inputs = [row for row in under if row[0] == "fast" and row[3].find("/") < 0]
    if inputs:
        print(f"fast, input ports under the margin: {len(inputs)}, of which missing hold:")
        missing = Counter(row[3].split("[")[0] for row in inputs if float(row[1]) < 0)
        print("  " + ", ".join(f"{port} {count}" for port, count in missing.most_common()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    name_parser = commands.add_parser("names")
    name_parser.add_argument("--before", required=True)
    name_parser.add_argument("--after", required=True)
    name_parser.add_argument("--output", required=True)
    summary_parser = commands.add_parser("summary")
    summary_parser.add_argument("table")
    arguments = parser.parse_args()
    if arguments.command == "names":
        names(arguments)
    else:
        summary(arguments)


if __name__ == "__main__":
    main()
