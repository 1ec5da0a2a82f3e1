#!/usr/bin/env python3
import argparse
import math
import re
import sys


class Group:
    def __init__(self, header, parent=None):
        self.header = header
        self.parent = parent
        self.items = []

    def groups(self, kind):
        return [item for item in self.items if isinstance(item, Group) and item.kind() == kind]

    def kind(self):
        return self.header.split("(")[0].strip()

    def name(self):
        match = re.search(r'\(\s*"?([^")]*)"?\s*\)', self.header)
        return match.group(1) if match else ""

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(r'%s\s*:\s*"?([^";]*)"?\s*;' % re.escape(name), item)
                if match:
                    return match.group(1)
        return None

    def set_attribute(self, name, value):
        line = "%s : %s;" % (name, value)
        for number, item in enumerate(self.items):
            if isinstance(item, str) and re.match(r"%s\s*:" % re.escape(name), item):
                self.items[number] = line
                return
        self.items.insert(0, line)


# the writer's own layout: one statement a line, a group opens at the end of a line and closes
# on a line of its own, and a statement goes on where a line ends in a backslash
def read_liberty(path):
    top = Group("")
    group = top
    pending = ""
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if pending:
                pending += "\n" + text
                if not text.endswith("\\"):
                    group.items.append(pending)
                    pending = ""
                continue
            if not text:
                continue
            if text.startswith("/*") and text.endswith("*/"):
                group.items.append(text)
            elif text.endswith("{"):
                child = Group(text[:-1].strip(), group)
                group.items.append(child)
                group = child
            elif text == "}":
                if group.parent is None:
                    sys.exit("%s:%d: a group closes that never opened" % (path, number))
                group = group.parent
            elif text.endswith("\\"):
                pending = text
            elif text.endswith(";") or text.endswith(")"):
                group.items.append(text)
            else:
                sys.exit("%s:%d: line not understood: %s" % (path, number, text))
    if group is not top or pending:
        sys.exit("%s: ends inside a group" % path)
    return top


def write_group(group, output, depth):
    indent = "  " * depth
    for item in group.items:
        if isinstance(item, Group):
            output.write("%s%s {\n" % (indent, item.header))
            write_group(item, output, depth + 1)
            output.write("%s}\n" % indent)
        else:
            output.write(indent + item.replace("\n", "\n" + indent + " ") + "\n")


def read_grid(path):
    figures = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit("%s:%d: line not understood" % (path, number))
            condition, port, figure, clock, edge, value = fields
            if figure == "area":
                figures["area"] = float(value)
                continue
            clock_slew, data_slew, load = condition.split(":")
            point = (float(clock_slew),
                     None if data_slew == "-" else float(data_slew),
                     None if load == "-" else float(load))
            figures.setdefault((port, figure, edge), {})[point] = (clock, float(value))
    return figures


def numbers(values):
    return ", ".join("%.6g" % value for value in values)


def table_values(rows):
    lines = ['"%s"' % ", ".join("%.3f" % value for value in row) for row in rows]
    return "values(" + ", \\\n".join(lines) + ");"


def measured(figures, port, figure, edge, clock, points):
    found = figures.get((port, figure, edge))
    if not found:
        sys.exit("no %s %s figure of %s in the grid" % (edge, figure, port))
    values = []
    for point in points:
        if point not in found:
            sys.exit("no %s %s figure of %s at %s" % (edge, figure, port, point))
        measured_clock, value = found[point]
        if clock is not None and measured_clock != clock:
            sys.exit("%s is related to %s in the model and times against %s" % (port, clock, measured_clock))
        if math.isinf(value):
            sys.exit("the model has a %s arc at %s that no path of the block reaches" % (figure, port))
        values.append(value)
    return values


def pin_capacitance(pin, edge, side):
    for item in pin.items:
        match = isinstance(item, str) and re.match(r"%s_capacitance_range\s*\(([^,]+),([^)]+)\)" % edge, item)
        if match:
            return float(match.group(1 if side == "min" else 2))
    return float(pin.attribute("capacitance"))


# the timer takes the larger slew of the two groups for late paths and the smaller for early ones,
# each at its own end of the pin's range; where the range is open both groups get one table that
# holds the early slews at the low end and the late slews at the high end
def transition_table(figures, pin, port, edge, side, clock, slews, loads):
    low = pin_capacitance(pin, edge, "min")
    high = pin_capacitance(pin, edge, "max")
    if high - low < 1e-3:
        rows = [measured(figures, port, "slew_%s" % side, edge, clock, [(clock_slew, None, load) for load in loads])
                for clock_slew in slews]
        return ("port_delay", ['index_2("%s");' % numbers([low + load for load in loads]), table_values(rows)])
    if high - low >= min(later - load for load, later in zip(loads, loads[1:])):
        sys.exit("%s: capacitance range %.4f to %.4f fF wider than a load step" % (port, low, high))
    index = sorted([low + load for load in loads] + [high + load for load in loads])
    rows = []
    for clock_slew in slews:
        points = [(clock_slew, None, load) for load in loads]
        early = measured(figures, port, "slew_min", edge, clock, points)
        late = measured(figures, port, "slew_max", edge, clock, points)
        rows.append([value for pair in zip(early, late) for value in pair])
    return ("port_delay", ['index_2("%s");' % numbers(index), table_values(rows)])


def replace_tables(timing, tables):
    timing.items = [item for item in timing.items
                    if not (isinstance(item, Group) and item.kind() in tables)]
    for kind, (template, lines) in tables.items():
        table = Group("%s(%s)" % (kind, template), timing)
        table.items = lines
        timing.items.append(table)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--grid", required=True)
    parser.add_argument("--constraints", action="append", default=[])
    parser.add_argument("--note", default="")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    figures = read_grid(arguments.grid)
    if "area" not in figures:
        sys.exit("%s: no area" % arguments.grid)
    area = figures.pop("area")

    # a port that is a clock in any mode is marked as one
    clocks = set()
    for path in arguments.constraints:
        with open(path) as source:
            for line in source:
                match = re.match(r"\s*create_clock\b.*\[get_ports \{?([\w\[\]]+)\}?\]", line)
                if match:
                    clocks.add(match.group(1))
    points = {point for found in figures.values() for point in found}
    slews = sorted({clock_slew for clock_slew, _, _ in points})
    loads = sorted({load for _, _, load in points if load is not None})
    top = read_liberty(arguments.model)
    libraries = top.groups("library")
    if len(libraries) != 1 or len(libraries[0].groups("cell")) != 1:
        sys.exit("%s: not one library with one cell" % arguments.model)
    library = libraries[0]
    cell = library.groups("cell")[0]

    first_cell = library.items.index(cell)
    for header, lines in (
            ("lu_table_template(port_check)", ["variable_1 : related_pin_transition;",
                                               "variable_2 : constrained_pin_transition;",
                                               'index_1("%s");' % numbers(slews),
                                               'index_2("%s");' % numbers(slews)]),
            ("lu_table_template(port_delay)", ["variable_1 : input_net_transition;",
                                               "variable_2 : total_output_net_capacitance;",
                                               'index_1("%s");' % numbers(slews),
                                               'index_2("%s");' % numbers(loads)]),
            ("lu_table_template(port_tree)", ["variable_1 : input_net_transition;",
                                              'index_1("%s");' % numbers(slews)])):
        template = Group(header, library)
        template.items = lines
        library.items.insert(first_cell, template)
        first_cell += 1

    cell.set_attribute("area", "%.3f" % area)
    pins = cell.groups("pin") + [pin for bus in cell.groups("bus") for pin in bus.groups("pin")]
    arcs = set()
    for pin in pins:
        port = pin.name()
        if port in clocks and pin.attribute("clock") != "true":
            pin.items.insert(1, "clock : true;")
        for timing in pin.groups("timing"):
            kind = timing.attribute("timing_type")
            clock = timing.attribute("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                figure = kind.split("_")[0]
                tables = {}
                for edge in ("rise", "fall"):
                    rows = [measured(figures, port, figure, edge, clock,
                                     [(clock_slew, data_slew, None) for data_slew in slews])
                            for clock_slew in slews]
                    tables["%s_constraint" % edge] = ("port_check", [table_values(rows)])
                replace_tables(timing, tables)
                arcs.add((port, figure))
            elif kind == "rising_edge":
                side = "min" if timing.attribute("sdf_cond") else "max"
                tables = {}
                for edge in ("rise", "fall"):
                    # the timer takes the low end of the pin's own range for early paths, the high end for late
                    capacitance = pin_capacitance(pin, edge, side)
                    index = 'index_2("%s");' % numbers([capacitance + load for load in loads])
                    rows = [measured(figures, port, "output_%s" % side, edge, clock,
                                     [(clock_slew, None, load) for load in loads])
                            for clock_slew in slews]
                    tables["cell_%s" % edge] = ("port_delay", [index, table_values(rows)])
                    tables["%s_transition" % edge] = transition_table(figures, pin, port, edge, side, clock, slews, loads)
                replace_tables(timing, tables)
                arcs.add((port, "output_" + side))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                side = kind.split("_")[0]
                tables = {}
                for edge in ("rise", "fall"):
                    values = measured(figures, port, "latency_" + side, edge, port,
                                      [(clock_slew, None, None) for clock_slew in slews])
                    tables["cell_%s" % edge] = ("port_tree", [table_values([values])])
                replace_tables(timing, tables)
                arcs.add((port, "latency_" + side))
            elif kind not in ("min_pulse_width", "minimum_period"):
                sys.exit("%s: arc of kind %s at %s not understood" % (arguments.model, kind, port))

    # every figure that the block times needs its arc
    for (port, figure, edge), found in figures.items():
        if figure.startswith("slew"):
            continue
        if any(not math.isinf(value) for _, value in found.values()) and (port, figure) not in arcs:
            sys.exit("the block times the %s of %s, and the model has no such arc" % (figure, port))

    with open(arguments.output, "w") as output:
        comments = [item for item in top.items if isinstance(item, str)]
        for comment in comments:
            output.write(comment + "\n")
        if arguments.note:
            output.write("/* %s */\n" % arguments.note)
        top.items = [item for item in top.items if isinstance(item, Group)]
        write_group(top, output, 0)
    print("port model: %d pins, %d arcs from the block's own timing, area %.3f um2, %s"
          % (len(pins), len(arcs), area, arguments.output))


if __name__ == "__main__":
    main()
