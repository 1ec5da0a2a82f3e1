import argparse
import collections
import re
import tomllib

parser = argparse.ArgumentParser(description="Sum a sign-off power run by group, by unit and by register group.")
parser.add_argument("--run", required=True, help="sign-off output folder, with power/ and activity/")
parser.add_argument("--netlist", required=True, help="routed Verilog netlist of the same layout")
parser.add_argument("--limits", default="signoff/gfpt_demap.limits.toml")
parser.add_argument("--registers", action="store_true", help="also list every register group")
arguments = parser.parse_args()

# per-instance power and sign-off's own grouping
power = {}
with open(arguments.run + "/power/instances.tsv") as table:
    next(table)
    for line in table:
        name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
        power[name] = (cell, float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3, float(total) * 1e3)
group_of = {}
periods = {}
with open(arguments.run + "/power/clocks.log") as log:
    for line in log:
        words = line.split()
        if words and words[0] == "GROUP":
            group_of[words[2]] = words[1]
        elif words and words[0] == "CLOCK":
            periods[words[1]] = float(words[2])
for name, (cell, *figures) in power.items():
    if cell.startswith("fakeregfile"):
        group_of[name] = "macro"
    elif name not in group_of:
        group_of[name] = "combinational"

# toggle rate and static probability of each pin
activity = {}
pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
with open(arguments.run + "/activity/activity.tcl") as annotation:
    for line in annotation:
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))

# connectivity
with open(arguments.netlist) as netlist:
    text = netlist.read()
cells = {}
pins = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
    if match.group(1) in ("module", "input", "output", "wire", "assign"):
        continue
    name = match.group(2).lstrip("\\")
    cells[name] = match.group(1)
    pins[name] = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", match.group(3))}
outputs = {"Y", "QN", "CON", "SN", "H", "L", "GCLK", "rd_out"}
driver = {}
members = collections.defaultdict(list)
for name, connections in pins.items():
    for pin, net in connections.items():
        members[net].append(name)
        if pin in outputs:
            driver[net] = (name, pin)

# units as in the floorplan picture
patterns = [
    ("lane", r"g_lane\[\d+\]\.u_lane\."),
    ("pool", r"g_lane\[\d+\]\.u_pool\."),
    ("egress", r"g_client\[\d+\]\.u_egress\."),
    ("registers", r"u_reg_engine\."),
    ("management", r"u_mgmt_port\."),
    ("clock", r"(clkbuf_|macro_clock|shift_delay|register_delay|u_\w+_reset\.)"),
    ("buffers", r"(rebuffer|hold|load_slew|port_buf|scan_out_buffer_)\d"),
]
units = [unit for unit, expression in patterns[:5]]
named = {}
for name, cell in cells.items():
    if cell.startswith("fakeregfile") or re.match(r"(FILLER|TAPCELL|DECAP)", cell):
        continue
    named[name] = next((unit for unit, expression in patterns if re.match(expression, name)), None)
unit_of = {name: unit for name, unit in named.items() if unit in units}
neighbours = collections.defaultdict(list)
for net, names in members.items():
    names = [name for name in names if name in named and named[name] != "clock"]
    if 2 <= len(names) <= 32:
        for name in names:
            neighbours[name].append((names, 1.0 / (len(names) - 1)))
frontier = set(unit_of)
while frontier:
    chosen = {}
    for name in {other for name in frontier for names, weight in neighbours[name] for other in names if other not in unit_of}:
        votes = collections.Counter()
        for names, weight in neighbours[name]:
            for other in names:
                if other in unit_of:
                    votes[unit_of[other]] += weight
        chosen[name] = max(units, key=lambda unit: (votes[unit], -units.index(unit)))
    unit_of.update(chosen)
    frontier = set(chosen)
for name in named:
    if named[name] is None:
        named[name] = unit_of.get(name, "clock")
for name, cell in cells.items():
    if cell.startswith("fakeregfile"):
        named[name] = next(unit for unit, expression in patterns if re.match(expression, name))

# power by group and by unit
print("group            cells   internal  switching   leakage     total  (mW)")
totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
for name, (cell, *figures) in power.items():
    if figures[3] == 0.0 and re.match(r"(FILLER|TAPCELL|DECAP)", cell):
        continue
    row = totals[group_of[name]]
    row[0] += 1
    for index, figure in enumerate(figures):
        row[index + 1] += figure
for group in ("sequential", "clock", "combinational", "macro"):
    print("%-14s %7d %10.2f %10.2f %9.2f %9.2f" % (group, *totals[group]))
cell_sum = sum(totals[group][4] for group in ("sequential", "clock", "combinational"))
with open(arguments.limits, "rb") as limits:
    estimates = tomllib.load(limits).get("power", {}).get("macro_mw", {})
added = sum(estimates.get(cells[name], 0.0) for name in cells if cells[name].startswith("fakeregfile"))
print("standard cells %.2f mW, macro estimates added by sign-off %.2f mW, power %.2f mW"
      % (cell_sum, added, cell_sum + totals["macro"][4] + added))

print("\nunit             cells  sequential     clock  combinational     total   macros (Liberty)  (mW)")
by_unit = collections.defaultdict(collections.Counter)
for name, (cell, *figures) in power.items():
    if name in named:
        by_unit[named[name]][group_of[name]] += figures[3]
        by_unit[named[name]]["cells"] += group_of[name] != "macro"
for unit in units + ["clock", "buffers"]:
    row = by_unit[unit]
    print("%-14s %7d %10.2f %10.2f %10.2f %12.2f %12.2f" % (unit, row["cells"], row["sequential"], row["clock"], row["combinational"],
          row["sequential"] + row["clock"] + row["combinational"], row["macro"]))

# clock of each register, from the ports through the clock cells
clock_of = {}
for port in periods:
    nets = [port]
    while nets:
        net = nets.pop()
        for name in members.get(net, []):
            if group_of.get(name) == "clock":
                nets += [pins[name][pin] for pin in pins[name] if pin in outputs and pins[name][pin] != net]
            elif pins[name].get("CLK") == net:
                clock_of.setdefault(name, port)

# each clock buffer's power shared among the registers that it drives
leaf_share = {}
for name in cells:
    if group_of.get(name) == "clock":
        sinks = [other for net in (pins[name][pin] for pin in pins[name] if pin in outputs)
                 for other in members[net] if pins[other].get("CLK") == net]
        for sink in sinks:
            leaf_share[sink] = power[name][4] / len(sinks)

# load enable behind each register with an inferred enable: the mux in front of D holds the register
# through the term that carries its own output, so the other input of that term is the hold condition
def source(net, inverted=False):
    while net in driver and cells[driver[net][0]].startswith(("BUF", "INV", "HB")):
        name = driver[net][0]
        inverted ^= cells[name].startswith("INV")
        net = pins[name]["A"]
    return net, inverted

def load_share(flop):
    gate = driver.get(pins[flop]["D"], (None,))[0]
    if gate is None or not cells[gate].startswith(("AO", "OA")):
        return None
    terms = collections.defaultdict(list)
    for pin, net in pins[gate].items():
        if pin not in outputs:
            terms[pin.rstrip("0123456789")].append(pin)
    for letter, term in terms.items():
        origins = [source(pins[gate][pin]) for pin in term]
        feedback = [pin for pin, origin in zip(term, origins) if origin == (pins[flop]["QN"], True)]
        others = sorted({pins[gate][pin] for pin in term if pin not in feedback})
        if feedback and len(others) == 1:
            pin = next(pin for pin in term if pins[gate][pin] == others[0])
            probability = activity[gate + "." + pin][1]
            return (1.0 - probability if cells[gate].startswith("AO") else probability), source(others[0])[0]
    return None

kinds = [
    ("pool entry flags", r"g_lane\[\d+\]\.u_pool\.g_entry\[\d+\]\.u_entry\.blocks\[(\d+)\]", lambda bit: bit % 65 == 64),
    ("pool entry blocks", r"g_lane\[\d+\]\.u_pool\.g_entry\[\d+\]\.u_entry\.blocks\[", None),
    ("pool entry client", r"g_lane\[\d+\]\.u_pool\.g_entry\[\d+\]\.u_entry\.(client|uncorrectable)", None),
    ("pool entry current, rest", r"g_lane\[\d+\]\.u_pool\.g_entry\[\d+\]\.u_entry\.(current|rest)\[", None),
    ("pool channels", r"g_lane\[\d+\]\.u_pool\.g_channel\[", None),
    ("pool order", r"g_lane\[\d+\]\.u_pool\.", None),
    ("synchronizers", r".*(_sync\.stage|_reset\.u_sync)", None),
    ("counters", r"u_reg_engine\.g_(client|lane)\[\d+\]\.u_\w+\.count\[", None),
    ("register engine", r"u_reg_engine\.", None),
    ("management port", r"u_mgmt_port\.", None),
    ("packers", r"g_client\[\d+\]\.u_egress\.u_packer\.", None),
    ("encoders", r"g_client\[\d+\]\.u_egress\.u_encoder\.", None),
    ("egress read sides", r"g_client\[\d+\]\.u_egress\.u_read\.", None),
    ("egress write sides", r"g_client\[\d+\]\.u_egress\.", None),
    ("lane context", r"g_lane\[\d+\]\.u_lane\.u_context\.", None),
    ("lane pipeline", r"g_lane\[\d+\]\.u_lane\.", None),
]

def kind_of(flop):
    for kind, expression, test in kinds:
        match = re.match(expression, flop)
        if match and (test is None or test(int(match.group(1)))):
            return kind

# a share below the register's own toggle rate cannot be a load enable, so it is dropped
detail = collections.defaultdict(lambda: collections.defaultdict(list))
for name, cell in cells.items():
    if group_of.get(name) != "sequential" or cell.startswith("fakeregfile"):
        continue
    toggles = activity[name + ".QN"][0] * periods[clock_of[name]]
    share, enable = (load_share(name) if "$_DFFE_" in name else None) or (None, None)
    if share is not None and share < toggles:
        share = None
    for key in (kind_of(name), re.sub(r"\[\d+\]", "[]", name.split("$")[0])):
        entry = detail[key]
        entry["flops"].append(name)
        entry["toggles"].append(toggles)
        if "$_DFFE_" in name:
            entry["enabled"].append(name)
        if share is not None:
            entry["shares"].append(share)
            entry["saving"].append((power[name][4] + leaf_share.get(name, 0.0)) * (1.0 - share))
            entry["enables"].append(enable)

def report(keys):
    print("%-40s %6s %7s %7s %7s %8s %7s %10s %10s %8s" % ("", "flops", "enabled", "traced", "enables", "toggles", "load", "sequential", "clock leaf", "saving"))
    for key in keys:
        entry = detail[key]
        flops = entry["flops"]
        if not flops:
            continue
        print("%-40s %6d %7d %7d %7d %8.3f %7s %10.3f %10.3f %8.3f" % (
            key, len(flops), len(entry["enabled"]), len(entry["shares"]), len(set(entry["enables"])), sum(entry["toggles"]) / len(flops),
            "%.3f" % (sum(entry["shares"]) / len(entry["shares"])) if entry["shares"] else "-",
            sum(power[flop][4] for flop in flops), sum(leaf_share.get(flop, 0.0) for flop in flops), sum(entry["saving"])))

print("\nregister kind, load share of cycles, power (mW) and saving if gated (mW)")
report([kind for kind, expression, test in kinds])
saving = sum(sum(detail[kind]["saving"]) for kind, expression, test in kinds)
enables = {enable for kind, expression, test in kinds for enable in detail[kind]["enables"]}
print("saving %.2f mW with %d enables, standard cells %.2f mW after gating" % (saving, len(enables), cell_sum - saving))
if arguments.registers:
    print("\nregister group")
    report(sorted(key for key in detail if key not in {kind for kind, expression, test in kinds}))
