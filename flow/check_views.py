#!/usr/bin/env python3
import argparse
import math
import re
import sys

TIMING_FIGURES = ("setup", "hold", "output_max", "output_min", "slew_max", "slew_min",
                  "latency_min", "latency_max")
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Findings:
    def __init__(self):
        self.failures = []
        self.compared = 0

    def fail(self, text):
        self.failures.append(text)


def tolerance(value):
    return max(0.5, 0.01 * abs(value))


def routing_layers(paths):
    layers = []
    site = None
    text = ""
    for path in paths:
        with open(path) as source:
            text += source.read()
    for name, body in re.findall(r"^LAYER (\w+)(.*?)^END \1", text, re.M | re.S):
        if re.search(r"TYPE ROUTING", body):
            layers.append(name)
    match = re.search(r"^SITE \w+.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S)
    if match:
        site = (float(match.group(1)), float(match.group(2)))
    return layers, site


def read_def(path, site):
    design = {"pins": {}, "rows": [], "signal_layers": set(), "supply_layers": {}}
    section = None
    statement = []
    net = None
    with open(path) as source:
        for line in source:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                design["die"] = tuple(numbers[:4])
            elif text.startswith("ROW "):
                fields = text.split()
                x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
                design["rows"].append((x, y, x + count * step, y))
            elif re.match(r"(PINS|NETS|SPECIALNETS) \d+", text):
                section = text.split()[0]
            elif text.startswith("END ") and text.split()[1] == section:
                section = None
            elif section == "PINS":
                statement.append(text)
                if text.endswith(";"):
                    add_pin(design, " ".join(statement))
                    statement = []
            elif section == "NETS":
                design["signal_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", text))
            elif section == "SPECIALNETS":
                if text.startswith("- "):
                    net = text.split()[1]
                for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", text):
                    design["supply_layers"].setdefault(net, set()).add(layer)
    if "die" not in design or "units" not in design or not design["rows"]:
        sys.exit("%s: no die, units or rows" % path)
    height = round(site[1] * design["units"])
    design["core"] = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
                      max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]) + height)
    return design


def add_pin(design, text):
    name = re.match(r"- (\S+)", text).group(1)
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    use = re.search(r"\+ USE (\w+)", text)
    shapes = []
    for port in re.split(r"\+ PORT", text):
        placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ LAYER (\w+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            if not placed:
                sys.exit("DEF pin %s has a shape and no place" % name)
            turn = ORIENTATIONS[placed.group(3)]
            corners = [turn(int(x0), int(y0)), turn(int(x1), int(y1))]
            x, y = int(placed.group(1)), int(placed.group(2))
            xs = [corner[0] + x for corner in corners]
            ys = [corner[1] + y for corner in corners]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    design["pins"][name] = {"direction": direction.group(1) if direction else "INPUT",
                            "use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}


def read_lef(path, units):
    macro = {"pins": {}, "obstructions": []}
    pin = None
    in_obstructions = False
    layer = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            words = text.rstrip(";").split()
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "ORIGIN":
                macro["origin"] = (round(float(words[1]) * units), round(float(words[2]) * units))
            elif words[0] == "PIN":
                pin = {"shapes": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "OBS":
                in_obstructions = True
            elif words[0] == "END" and in_obstructions and len(words) == 1:
                in_obstructions = False
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(round(float(value) * units) for value in words[1:5])
                rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
                if in_obstructions:
                    macro["obstructions"].append((layer, rect))
                elif pin is not None:
                    pin["shapes"].append((layer, rect))
                else:
                    sys.exit("%s:%d: a shape outside any pin or obstruction" % (path, number))
    for pin in macro["pins"].values():
        pin["shapes"].sort()
    return macro


def microns(rect, units):
    return "(%s)" % " ".join("%.3f" % (value / units) for value in rect)


def overlap(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def check_lef(findings, macro, design, layers):
    units = design["units"]
    die = design["die"]
    origin = (die[0], die[1])
    size = (die[2] - die[0], die[3] - die[1])
    if macro.get("size") != size:
        findings.fail("lef: size %s in the LEF, %s in the DEF" % (macro.get("size"), size))
    if macro.get("origin", (0, 0)) != (0, 0):
        findings.fail("lef: origin %s, not 0 0" % (macro["origin"],))

    for name in sorted(set(design["pins"]) | set(macro["pins"])):
        findings.compared += 1
        if name not in macro["pins"]:
            findings.fail("lef: pin %s of the DEF is missing" % name)
            continue
        if name not in design["pins"]:
            findings.fail("lef: pin %s is not in the DEF" % name)
            continue
        expected = design["pins"][name]
        found = macro["pins"][name]
        for key in ("direction", "use"):
            if expected[key] != found.get(key):
                findings.fail("lef: pin %s is %s %s in the DEF, %s in the LEF" % (name, key, expected[key], found.get(key)))
        placed = [(layer, (rect[0] - origin[0], rect[1] - origin[1], rect[2] - origin[0], rect[3] - origin[1]))
                  for layer, rect in expected["shapes"]]
        if sorted(placed) != found["shapes"]:
            findings.fail("lef: pin %s on %s in the DEF, on %s in the LEF" % (
                name, ", ".join("%s %s" % (layer, microns(rect, units)) for layer, rect in placed),
                ", ".join("%s %s" % (layer, microns(rect, units)) for layer, rect in found["shapes"])))

    # supply pins on the top layer of their own net's wiring
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        wired = [layer for layer in layers if layer in design["supply_layers"].get(name, ())]
        pin_layers = {layer for layer, _ in pin["shapes"]}
        if not wired or pin_layers != {wired[-1]}:
            findings.fail("lef: supply pin %s on %s, its net reaches %s" % (name, sorted(pin_layers), wired[-1:] or "nothing"))

    # every layer of signal wiring obstructed over the core; no obstruction on a signal pin or outside the die
    core = tuple(value - shift for value, shift in zip(design["core"], origin + origin))
    for layer in [layer for layer in layers if layer in design["signal_layers"]]:
        findings.compared += 1
        rects = [rect for found, rect in macro["obstructions"] if found == layer]
        if not any(rect[0] <= core[0] and rect[1] <= core[1] and rect[2] >= core[2] and rect[3] >= core[3] for rect in rects):
            findings.fail("lef: no obstruction on %s covers the core %s" % (layer, microns(core, units)))
    pins = [(layer, rect, name) for name, pin in macro["pins"].items() if pin.get("use") not in ("POWER", "GROUND")
            for layer, rect in pin["shapes"]]
    for layer, rect in macro["obstructions"]:
        findings.compared += 1
        if rect[0] < 0 or rect[1] < 0 or rect[2] > size[0] or rect[3] > size[1]:
            findings.fail("lef: obstruction on %s %s leaves the die" % (layer, microns(rect, units)))
        for pin_layer, shape, name in pins:
            if pin_layer == layer and overlap(rect, shape):
                findings.fail("lef: obstruction on %s %s covers pin %s" % (layer, microns(rect, units), name))


def read_liberty(path):
    with open(path) as source:
        text = source.read()
    library = re.search(r"^\s*library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*)", text, re.M | re.S)
    if not library or not cell:
        sys.exit("%s: no library or cell" % path)
    body = cell.group(2)
    area = re.search(r"^\s*area\s*:\s*([\d.eE+-]+)\s*;", body, re.M)
    model = {"library": library.group(1), "cell": cell.group(1), "area": float(area.group(1)) if area else None,
             "pins": {}, "supplies": set(re.findall(r"pg_pin\s*\(\s*\"?(\w+)\"?\s*\)", body))}
    heads = list(re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", body, re.M))
    for number, head in enumerate(heads):
        if head.group(1) != "pin":
            continue
        end = heads[number + 1].start() if number + 1 < len(heads) else len(body)
        block = body[head.end():end]
        direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", block, re.M)
        capacitance = re.search(r"^\s*capacitance\s*:\s*([\d.eE+-]+)\s*;", block, re.M)
        model["pins"][head.group(2)] = {
            "direction": direction.group(1) if direction else None,
            "capacitance": float(capacitance.group(1)) if capacitance else None,
            "clock": bool(re.search(r"^\s*clock\s*:\s*true\s*;", block, re.M)),
        }
    return model


def read_table(path):
    table = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit("%s:%d: line not understood" % (path, number))
            condition, port, figure, clock, edge, value = fields
            table[(condition, port, figure, edge)] = (clock, value)
    if not table:
        sys.exit("%s: empty" % path)
    return table


def check_liberty(findings, corner, model, layout, design, clocks):
    die_area = float(layout[("nominal", "-", "area", "-")][1])
    if model["area"] is None or abs(model["area"] - die_area) > 0.01:
        findings.fail("%s: area %s in the model, die area %.3f" % (corner, model["area"], die_area))
    supplies = {name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if model["supplies"] != supplies:
        findings.fail("%s: supply pins %s in the model, %s in the DEF" % (corner, sorted(model["supplies"]), sorted(supplies)))
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signals) | set(model["pins"])):
        findings.compared += 1
        if name not in model["pins"] or name not in signals:
            findings.fail("%s: port %s only in the %s" % (corner, name, "DEF" if name in signals else "model"))
            continue
        pin = model["pins"][name]
        if (pin["direction"] or "").upper() != signals[name]["direction"]:
            findings.fail("%s: port %s is %s in the model, %s in the DEF" % (corner, name, pin["direction"], signals[name]["direction"]))
        if pin["clock"] != (name in clocks):
            findings.fail("%s: port %s is %sa clock in the model" % (corner, name, "" if pin["clock"] else "not "))
        measured = layout.get(("nominal", name, "capacitance", "-"))
        if measured is None or pin["capacitance"] is None:
            findings.fail("%s: no capacitance of %s" % (corner, name))
        elif abs(pin["capacitance"] - float(measured[1])) > max(0.01, 0.01 * float(measured[1])):
            findings.fail("%s: capacitance of %s %.4f fF in the model, %.4f fF in the block" % (
                corner, name, pin["capacitance"], float(measured[1])))


def check_timing(findings, corner, layout, model):
    keys = {key for key in set(layout) | set(model) if key[2] in TIMING_FIGURES}
    if not keys:
        findings.fail("%s: no timing figures" % corner)
    for key in sorted(keys):
        condition, port, figure, edge = key
        findings.compared += 1
        if key not in layout or key not in model:
            findings.fail("%s: %s of %s (%s, %s) only in the %s timing" % (
                corner, figure, port, edge, condition, "block's" if key in layout else "model's"))
            continue
        (block_clock, block_value), (model_clock, model_value) = layout[key], model[key]
        if block_clock != model_clock:
            findings.fail("%s: %s of %s against %s in the block, %s in the model" % (corner, figure, port, block_clock, model_clock))
            continue
        block, found = float(block_value), float(model_value)
        if math.isinf(block) or math.isinf(found):
            if math.isinf(block) != math.isinf(found):
                findings.fail("%s: %s of %s (%s, %s) against %s: %s in the block, %s in the model" % (
                    corner, figure, port, edge, condition, block_clock,
                    "no path" if math.isinf(block) else "%.2f ps" % block,
                    "no arc" if math.isinf(found) else "%.2f ps" % found))
            continue
        if abs(block - found) > tolerance(block):
            findings.fail("%s: %s of %s (%s, %s) against %s: block %.2f ps, model %.2f ps" % (
                corner, figure, port, edge, condition, block_clock, block, found))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kit-lef", action="append", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--constraints", action="append", default=[])
    parser.add_argument("--corner", nargs=4, action="append", default=[],
                        metavar=("NAME", "LIBERTY", "LAYOUT_TABLE", "MODEL_TABLE"))
    arguments = parser.parse_args()

    if not arguments.corner:
        parser.error("name at least one corner")
    layers, site = routing_layers(arguments.kit_lef)
    if not layers or not site:
        sys.exit("%s: no routing layers or site" % ", ".join(arguments.kit_lef))
    design = read_def(arguments.def_file, site)
    findings = Findings()
    check_lef(findings, read_lef(arguments.lef, design["units"]), design, layers)

    clocks = set()
    for path in arguments.constraints:
        with open(path) as source:
            clocks.update(re.findall(r"create_clock\b[^\n]*\[get_ports \{?([\w\[\]]+)\}?\]", source.read()))
    if not clocks:
        findings.fail("no clock in %s" % ", ".join(arguments.constraints))
    for corner, liberty, layout_path, model_path in arguments.corner:
        layout = read_table(layout_path)
        model = read_table(model_path)
        check_liberty(findings, corner, read_liberty(liberty), layout, design, clocks)
        check_timing(findings, corner, layout, model)

    for text in findings.failures[:40]:
        print(text)
    if len(findings.failures) > 40:
        print("... and %d more" % (len(findings.failures) - 40))
    corners = ", ".join(corner[0] for corner in arguments.corner)
    if findings.failures:
        print("view check: FAIL, %d of %d figures differ (%s)" % (len(findings.failures), findings.compared, corners))
        sys.exit(1)
    print("view check: PASS, %d figures (%s)" % (findings.compared, corners))


if __name__ == "__main__":
    main()
