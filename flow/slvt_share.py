#!/usr/bin/env python3
"""Share of SLVT cells in a netlist, against the specification's limit."""

import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL|R)\s+\S+\s*\(")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    settings = parser.parse_args()

    counts = collections.Counter()
    for line in open(settings.netlist):
        match = CELL.match(line)
        if match and not PHYSICAL.match(match.group(1)):
            counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"slvt share: no ASAP7 cells found in {settings.netlist}")

    share = 100.0 * counts["SL"] / total
    print(f"slvt share: {counts['SL']} of {total} cells, {share:.1f}% (LVT {counts['L']}, RVT {counts['R']}), limit {settings.limit:.1f}%")
    if share > settings.limit:
        print(f"slvt share: FAIL, over {settings.limit:.1f}%")
        sys.exit(1)
    print("slvt share: PASS")


if __name__ == "__main__":
    main()
