#!/usr/bin/env python3
import argparse
import re
import sys


def unroute(lines, net):
    text = "".join(lines)
    wiring = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) [^+;]*")
    if not wiring.search(text):
        sys.exit("net %s has no wiring" % net)
    text = wiring.sub("", text)
    return [line.rstrip() + "\n" for line in text.splitlines() if line.strip()]


def cut_segment(lines, net):
    # the longest path of a single wire, as a short one can lie inside the enclosures of the vias at its ends
    longest, number = 0, None
    for index, line in enumerate(lines):
        match = re.match(r"\s*NEW \w+ (?:TAPER )?\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)\s*;?\s*$", line)
        if not match:
            continue
        x0, y0, x1, y1 = match.groups()
        length = abs(int(x0) - int(x1)) if x1 != "*" else abs(int(y0) - int(y1)) if y1 != "*" else 0
        if length > longest:
            longest, number = length, index
    if number is None:
        sys.exit("net %s has no path of a single wire segment" % net)
    removed = lines.pop(number)
    if removed.rstrip().endswith(";"):
        lines[number - 1] = lines[number - 1].rstrip() + " ;\n"
    print("removed from %s: %s" % (net, removed.strip().rstrip(";").strip()))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=("unrouted", "open"))
    parser.add_argument("--net", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    head = "- %s " % arguments.net
    found = False
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        in_nets = False
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if not in_nets or not line.lstrip().startswith(head):
                target.write(line)
                continue
            lines = [line]
            while not lines[-1].rstrip().endswith(";"):
                lines.append(next(source))
            if arguments.change == "unrouted":
                lines = unroute(lines, arguments.net)
            else:
                lines = cut_segment(lines, arguments.net)
            target.writelines(lines)
            found = True
    if not found:
        sys.exit("no net %s in %s" % (arguments.net, arguments.source))


if __name__ == "__main__":
    main()
