#!/usr/bin/env python3
import argparse
import re
import sys


def move_pin(text, pin, distance):
    start = text.find("  PIN %s\n" % pin)
    end = text.find("  END %s\n" % pin, start)
    if start < 0 or end < 0:
        sys.exit("no pin %s" % pin)

    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
        return "RECT %.3f %.3f %.3f %.3f ;" % (x0 + distance, y0, x1 + distance, y1)

    block = re.sub(r"RECT (\S+) (\S+) (\S+) (\S+) ;", shift, text[start:end])
    return text[:start] + block + text[end:]


def change_arc(text, pin, kind, added):
    start = text.find('pin("%s")' % pin)
    arc = text.find("timing_type : %s;" % kind, start)
    values = text.find("values(", arc)
    close = text.find(");", values)
    if start < 0 or arc < 0 or values < 0 or text.find('pin("', start + 1, arc) >= 0:
        sys.exit("no %s arc at %s" % (kind, pin))
    table = re.sub(r"-?\d+\.\d+", lambda match: "%.3f" % (float(match.group(0)) + added), text[values:close])
    return text[:values] + table + text[close:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", choices=("lef", "liberty"))
    parser.add_argument("--pin", required=True)
    parser.add_argument("--move", type=float, default=2.0)
    parser.add_argument("--arc", default="setup_rising")
    parser.add_argument("--add", type=float, default=5.0)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    with open(arguments.source) as source:
        text = source.read()
    if arguments.view == "lef":
        text = move_pin(text, arguments.pin, arguments.move)
    else:
        text = change_arc(text, arguments.pin, arguments.arc, arguments.add)
    with open(arguments.target, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
