#!/usr/bin/env python3
"""Places the macros and pins of the floorplan and writes them as OpenROAD commands."""

import argparse
import math
import re

CONTEXT_MASTER = "fakeregfile_64x64"
EGRESS_MASTER = "fakeregfile_128x64"
CONTEXT_COLUMNS = (3, 3, 2, 2)
EGRESS_COLUMNS = 5
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
PIN_EDGE = 0.012


def numbers(text):
    return [int(value) for value in re.findall(r"\d+", text)]


def index_after(name, words):
    for word in words:
        match = re.search(word + r"[^.\d]{0,3}(\d+)", name)
        if match:
            return int(match.group(1))
    return None


def snap(value, grid, origin=0.0):
    return origin + round((value - origin) / grid) * grid


def snap_down(value, grid, origin=0.0):
    return origin + math.floor((value - origin) / grid + 1e-6) * grid


def off_pin_track(x, width, orientation):
    # a via dropped from an M5 track into a macro pin comes too close to the macro's own
    # M4 supply lines, so the pin column is put midway between two M5 tracks, where the
    # router reaches each pin along M4 instead
    offset, pitch = TRACKS["M5"]
    best, best_gap = x, -1.0
    for step in range(8):
        moved = x + step * SITE_WIDTH
        pin = moved + (width - PIN_EDGE if orientation in ("MY", "R180") else PIN_EDGE)
        phase = ((pin - offset) / pitch) % 1.0
        gap = min(phase, 1.0 - phase) * pitch
        if gap > best_gap + 1e-9:
            best, best_gap = moved, gap
    return best


def read_macros(path):
    macros = []
    for line in open(path):
        name, master, width, height = line.split()
        macros.append({"name": name, "master": master, "width": float(width), "height": float(height)})
    return macros


def place_context(macros, core, settings):
    x0, y0, x1, y1 = core
    middle = (y0 + y1) / 2
    lanes = {}
    for macro in macros:
        lane = index_after(macro["name"], ["lane"]) or 0
        lanes.setdefault(lane, []).append(macro)

    placed = []
    for lane, members in sorted(lanes.items()):
        rest = lambda macro: numbers(re.sub(r"lane[^.\d]{0,3}\d+", "", macro["name"]))
        members.sort(key=lambda macro: (rest(macro), macro["name"]))
        if len(members) > sum(CONTEXT_COLUMNS):
            raise SystemExit(f"lane {lane} has {len(members)} context macros, the columns hold {sum(CONTEXT_COLUMNS)}")
        width = members[0]["width"]
        height = members[0]["height"]
        half = (y1 - y0) / 2
        number = 0
        for column, count in enumerate(CONTEXT_COLUMNS):
            x = x0 + settings.lane_macro_x + column * settings.lane_column_pitch
            stack = count * height + (count - 1) * settings.macro_gap
            top = middle + (half + stack) / 2
            if len(lanes) == 1:
                # a single lane faces the middle of its slot pins
                top = middle + stack / 2
            for row in range(count):
                if number == len(members):
                    break
                macro = members[number]
                number += 1
                # lane 0 in the north half, lane 1 its mirror image in the south
                y = top - (row + 1) * height - row * settings.macro_gap
                orientation = "MY"
                if lane % 2:
                    y = 2 * middle - y - height
                    orientation = "R180"
                placed.append((macro, x, y, orientation))
    return placed


def place_egress(macros, core, settings):
    x0, y0, x1, y1 = core
    middle = (y0 + y1) / 2
    for order, macro in enumerate(sorted(macros, key=lambda macro: (numbers(macro["name"]), macro["name"]))):
        client = index_after(macro["name"], ["client", "egress"])
        macro["client"] = order if client is None else client
    rows = -(-len(macros) // EGRESS_COLUMNS)
    width = macros[0]["width"]
    height = macros[0]["height"]
    left = x0 + 2 * (x1 - x0) / 3
    right = x1 - settings.egress_east_margin - width
    column_pitch = (right - left) / (EGRESS_COLUMNS - 1)
    # outer rows flush with the core edge, so no short rows are left beyond them
    row_pitch = (y1 - y0 - height) / max(rows - 1, 1)

    placed = []
    for macro in macros:
        # clients in rows from north to south, so each sits near its tile pins
        row, column = divmod(macro["client"], EGRESS_COLUMNS)
        x = left + column * column_pitch
        y = y1 - height - row * row_pitch
        orientation = "R0" if y + height / 2 >= middle else "MX"
        placed.append((macro, x, y, orientation))
    return placed


def pin_commands(pin_file, die, settings):
    edges = {"west": [], "east": [], "north": [], "south": []}
    for line in open(pin_file):
        if line.startswith("#") or not line.strip():
            continue
        edge, pin = line.split()
        edges[edge].append(pin)

    width, height = die[2], die[3]
    commands = []
    for edge, pins in edges.items():
        if not pins:
            continue
        upright = edge in ("west", "east")
        layer = settings.vertical_edge_layer if upright else settings.horizontal_edge_layer
        offset, pitch = TRACKS[layer]
        length = height if upright else width
        # a short list gathers about the middle of its edge
        span = length - 2 * settings.pin_corner_margin
        step = min(span / len(pins), settings.pin_pitch)
        start = (length - step * len(pins)) / 2
        for number, pin in enumerate(pins):
            along = start + (number + 0.5) * step
            if edge in ("west", "east"):
                # west and east are listed from north to south
                along = length - along
            along = snap(along, pitch, offset)
            if edge == "west":
                location = (0.0, along)
            elif edge == "east":
                location = (width, along)
            elif edge == "south":
                location = (along, 0.0)
            else:
                location = (along, height)
            commands.append(
                f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}} -force_to_die_boundary"
            )
    return commands


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--core", required=True, type=float, nargs=4)
    parser.add_argument("--die", required=True, type=float, nargs=4)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lane-macro-x", dest="lane_macro_x", type=float, default=12.0)
    parser.add_argument("--lane-column-pitch", dest="lane_column_pitch", type=float, default=18.0)
    parser.add_argument("--egress-east-margin", dest="egress_east_margin", type=float, default=14.0)
    parser.add_argument("--macro-gap", dest="macro_gap", type=float, default=4.0)
    parser.add_argument("--vertical-edge-layer", dest="vertical_edge_layer", default="M4")
    parser.add_argument("--horizontal-edge-layer", dest="horizontal_edge_layer", default="M5")
    parser.add_argument("--pin-corner-margin", dest="pin_corner_margin", type=float, default=3.0)
    parser.add_argument("--pin-pitch", dest="pin_pitch", type=float, default=2.0)
    parser.add_argument("--output", required=True)
    settings = parser.parse_args()

    macros = read_macros(settings.macros)
    context = [macro for macro in macros if macro["master"] == CONTEXT_MASTER]
    egress = [macro for macro in macros if macro["master"] == EGRESS_MASTER]
    unknown = [macro["name"] for macro in macros if macro["master"] not in (CONTEXT_MASTER, EGRESS_MASTER)]
    if unknown:
        raise SystemExit(f"macros of no known kind: {unknown[:4]}")

    placed = []
    if context:
        placed += place_context(context, settings.core, settings)
    if egress:
        placed += place_egress(egress, settings.core, settings)

    with open(settings.output, "w") as output:
        # the placer moves each macro from here onto the M4 tracks, which its pins need
        for macro, x, y, orientation in placed:
            x = snap(x, SITE_WIDTH, settings.core[0])
            x = off_pin_track(x, macro["width"], orientation)
            y = snap_down(y, ROW_HEIGHT, settings.core[1])
            output.write(
                f"place_macro -macro_name {{{macro['name']}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}\n"
            )
        for command in pin_commands(settings.pins, settings.die, settings):
            output.write(command + "\n")


if __name__ == "__main__":
    main()
