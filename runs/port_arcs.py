import argparse
import re

parser = argparse.ArgumentParser(description="Range of the first entries of a Liberty port model's tables, by port group.")
parser.add_argument("liberty", help="port model written by the final stage, one corner")
arguments = parser.parse_args()

text = open(arguments.liberty).read()
pins = {}
for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
    depth = 1
    index = match.end()
    while depth:
        depth += (text[index] == "{") - (text[index] == "}")
        index += 1
    pins[match.group(1)] = text[match.end():index]
if not pins:
    raise SystemExit("port_arcs.py: no pin in " + arguments.liberty)

groups = [
    ("core_clk tree path, rising edge", r"core_clk$", "(min|max)_clock_tree_path"),
    ("tile clock tree paths, rising edge", r"tx_clk_[abc]$", "(min|max)_clock_tree_path"),
    ("mgmt_* input setup", r"mgmt_(req|write|addr|wdata)", "setup_rising"),
    ("mgmt_* input hold", r"mgmt_(req|write|addr|wdata)", "hold_rising"),
    ("rst_reg_n, rst_tx_*_n setup", r"rst_(reg|tx_[abc])_n", "(setup|recovery)_rising"),
    ("rst_core_n setup", r"rst_core_n", "(setup|recovery)_rising"),
    ("tile_*_data clock to output", r"tile_._data", "rising_edge"),
    ("mgmt_ack, mgmt_rdata clock to output", r"mgmt_(ack|rdata)", "rising_edge"),
    ("slot_* hold", r"slot_", "hold_rising"),
    ("stat_* clock to output", r"stat_", "rising_edge"),
]
table = re.compile(r'(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{\s*(?:index_\d\("[^"]*"\);\s*)*values\("\s*(-?[\d.]+)')
rising = re.compile(r'cell_rise\([^)]*\)\s*\{\s*(?:index_\d\("[^"]*"\);\s*)*values\("\s*(-?[\d.]+)')

# first entry of each delay or constraint table, at the smallest slew and load
for label, pattern, kind in groups:
    values = []
    for name, body in pins.items():
        if not re.match(pattern, name):
            continue
        for arc in re.finditer(r"timing\(\)\s*\{(.*?)\n        \}", body, re.S):
            timing_type = re.search(r"timing_type : (\w+);", arc.group(1))
            if timing_type and re.fullmatch(kind, timing_type.group(1)):
                found = table if "tree_path" not in kind else rising
                values += [float(value) for value in found.findall(arc.group(1))]
    if not values:
        raise SystemExit("port_arcs.py: no %s table for %s" % (kind, label))
    print("%-38s %5.0f to %4.0f ps  (%d tables)" % (label, min(values), max(values), len(values)))
