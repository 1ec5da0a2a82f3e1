import argparse
import collections
import re
import tomllib

parser = argparse.ArgumentParser(description="Sum a sign-off power run by group, by unit and by register group.")
parser.add_argument("--run", required=True, help="sign-off output folder, with power/ and activity/")
parser.add_argument("--netlist", required=True, help="routed Verilog netlist of the same layout")
parser.add_argument("--limits", default="signoff/gfpt_demap.limits.toml")
parser.add_argument("--registers", action="store_true", help="also list every register group")
parser.add_argument("--superblock", action="store_true", help="also sum the lane's superblock path and the small enables")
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
    ("pool entry flags", r"g_lane\[\d+\]\.u_pool\.g_entry\[\d+\]\.u_entry\.(?:blocks|g_block\[\d+\]\.stored)\[(\d+)\]", lambda bit: bit % 65 == 64),
    ("pool entry blocks", r"g_lane\[\d+\]\.u_pool\.g_entry\[\d+\]\.u_entry\.(blocks|g_block)\[", None),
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

if arguments.superblock:
    def fail(message):
        raise SystemExit("power_sums.py: --superblock: " + message)

    def rate(pin):
        if pin not in activity:
            fail("no activity for " + pin)
        return activity[pin]

    core_period = periods.get("core_clk") or fail("no core_clk in power/clocks.log")
    lanes = sorted({int(re.match(r"g_lane\[(\d+)\]\.u_lane\.block_valid\$", name).group(1))
                    for name in cells if re.match(r"g_lane\[\d+\]\.u_lane\.block_valid\$", name)})
    if not lanes:
        fail("no block_valid register in the netlist")

    # stages of the superblock path: valid register and data registers with their RTL widths
    stages = [
        ("block", r"u_lane\.block_valid\$", [("block_data", r"u_lane\.block_data\[", 536), ("block_client", r"u_lane\.block_client\[", 5)]),
        ("syndrome", r"u_lane\.u_syndrome\.out_valid\$", [("out_sb", r"u_lane\.u_syndrome\.out_sb\[", 520),
                                                          ("out_syndrome", r"u_lane\.u_syndrome\.out_syndrome\[", 16),
                                                          ("out_client", r"u_lane\.u_syndrome\.out_client\[", 5)]),
        ("correction", r"u_lane\.u_correct\.sb_valid\$", [("sb_data", r"u_lane\.u_correct\.sb_data\[", 512),
                                                          ("sb_flags", r"u_lane\.u_correct\.sb_flags\[", 8),
                                                          ("sb_client", r"u_lane\.u_correct\.sb_client\[", 5)]),
    ]
    flops = [name for name, cell in cells.items() if group_of.get(name) == "sequential" and not cell.startswith("fakeregfile")]

    def matching(expression):
        return [name for name in flops if re.match(r"g_lane\[\d+\]\." + expression, name)]

    def toggles(names, pin):
        if not names:
            fail("no flops to read " + pin + " on")
        return sum(rate(name + "." + pin)[0] * core_period for name in names) / len(names)

    share = {}
    registers = {}
    print("\nsuperblock path registers, %d lane(s), toggles per core_clk cycle, power (mW)" % len(lanes))
    print("%-14s %-14s %6s %8s %7s %10s %10s" % ("stage", "register", "flops", "toggles", "valid", "sequential", "clock leaf"))
    for stage, valid_expression, groups in stages:
        valid = matching(valid_expression)
        if len(valid) != len(lanes):
            fail("%d valid registers of the %s stage for %d lane(s)" % (len(valid), stage, len(lanes)))
        share[stage] = sum(1.0 - rate(name + ".QN")[1] for name in valid) / len(valid)
        registers[stage] = []
        for register, expression, width in groups:
            names = matching(expression)
            if len(names) != width * len(lanes):
                fail("%d flops of %s, expected %d" % (len(names), register, width * len(lanes)))
            registers[stage] += names
            print("%-14s %-14s %6d %8.3f %7.3f %10.3f %10.3f" % (stage, register, len(names), toggles(names, "QN"), share[stage],
                  sum(power[name][4] for name in names), sum(leaf_share.get(name, 0.0) for name in names)))

    # block gate enable: as_valid and as_complete open it also for a superblock that is then discarded
    def lane_share(expression):
        names = matching(expression)
        if len(names) != len(lanes):
            fail("%d flops of %s for %d lane(s)" % (len(names), expression, len(lanes)))
        return sum(1.0 - rate(name + ".QN")[1] for name in names) / len(names)

    opening = min(lane_share(r"u_lane\.as_valid\$"), lane_share(r"u_lane\.as_complete\$"))
    print("block gate open at most %.3f of cycles (the lower of as_valid's and as_complete's share)" % opening)

    # combinational cells, by name where synthesis kept it, else every cell whose outputs reach only the module's flops
    loads = collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin not in outputs:
                loads[net].append((name, pin))

    def output_nets(name):
        return [net for pin, net in pins[name].items() if pin in outputs]

    def combinational(name):
        return group_of.get(name) == "combinational" and name in power and not re.match(r"(FILLER|TAPCELL|DECAP)", cells[name])

    logic = {}
    for module, stage in (("u_syndrome", "syndrome"), ("u_correct", "correction")):
        roots = set(matching(r"u_lane\.%s\." % module))
        by_name = {name for name in cells if combinational(name) and re.match(r"g_lane\[\d+\]\.u_lane\.%s\." % module, name)}
        cone = set()
        nets = [pins[name]["D"] for name in roots]
        while nets:
            net = nets.pop()
            name = driver.get(net, (None,))[0]
            if name is None or name in cone or not combinational(name):
                continue
            cone.add(name)
            nets += [net for pin, net in pins[name].items() if pin not in outputs]
        traced = len(cone)
        shared = True
        while shared:
            shared = {name for name in cone for net in output_nets(name) for other, pin in loads[net]
                      if other not in cone and not (other in roots and pin == "D")}
            cone -= shared
        if not cone | by_name:
            fail("no combinational cells in the input cone of " + module)
        logic[stage] = (by_name, cone - by_name)
        print("%s input cone %d cells, %d of them also drive other logic and are left out" % (module, traced, traced - len(cone)))

    # repeaters of the superblock bus, from the sb_data flops through buffers and inverters
    repeaters = set()
    nets = [pins[name]["QN"] for name in matching(r"u_lane\.u_correct\.sb_data\[")]
    while nets:
        net = nets.pop()
        for name, pin in loads[net]:
            if name not in repeaters and combinational(name) and cells[name].startswith(("BUF", "INV", "HB")):
                repeaters.add(name)
                nets += output_nets(name)
    if not repeaters:
        fail("no repeaters on the sb_data outputs")

    def cell_toggles(names):
        return sum(rate(name + "." + pin)[0] * core_period for name in names for pin in pins[name] if pin in outputs) / \
            sum(1 for name in names for pin in pins[name] if pin in outputs)

    print("\nsuperblock path logic, cells by name and by cone, output toggles per cycle, power (mW)")
    print("%-28s %7s %7s %8s %9s %10s %8s" % ("", "named", "cone", "toggles", "internal", "switching", "total"))
    downstream = {}
    rows = [("syndrome trees (sb_syndrome)", "block", logic["syndrome"]),
            ("correction (sb_correct)", "syndrome", logic["correction"]),
            ("superblock bus repeaters", "correction", (set(), repeaters))]
    for label, upstream, (by_name, by_cone) in rows:
        names = by_name | by_cone
        figures = [sum(power[name][index] for name in names) for index in (1, 2, 4)]
        downstream[upstream] = figures[2]
        print("%-28s %7d %7d %8.3f %9.3f %10.3f %8.3f" % (label, len(by_name), len(by_cone), cell_toggles(names), *figures))
    assigned = collections.Counter(named.get(name) for label, upstream, (by_name, by_cone) in rows for name in by_name | by_cone)
    print("unit of these cells by the neighbour rule: " + ", ".join("%s %d" % item for item in sorted(assigned.items(), key=str)))

    # D-pin power of a stopped flop, from the gated pool entries whose D pins follow the bus
    stopped = [name for name in flops if re.match(r"g_lane\[\d+\]\.u_pool\.g_entry\[\d+\]\.u_entry\.(blocks|g_block|client|uncorrectable)", name)]
    if not stopped:
        fail("no gated pool entry flops")
    stopped_power = sum(power[name][4] for name in stopped)
    stopped_rate = sum(rate(name + ".D")[0] for name in stopped)
    per_toggle = stopped_power * 1e-3 / stopped_rate
    print("\npool entry flops behind gates %d, power %.3f mW, D toggles %.3f per cycle, %.3f fJ per D toggle"
          % (len(stopped), stopped_power, stopped_rate * core_period / len(stopped), per_toggle * 1e15))

    # bits that a load changes, from the entries' own loads (gated clock pulses) and output toggles
    changed = sum(rate(name + ".QN")[0] for name in stopped) / sum(rate(name + ".CLK")[0] / 2.0 for name in stopped)
    print("a pool entry load changes %.3f of the bits" % changed)

    # gating each stage on its own registered valid, one gate a stage; the block gate opens on as_valid and
    # as_complete, so it is charged the higher share
    gate_cost = 0.003
    loads = {"block": max(opening, share["block"]), "syndrome": share["block"], "correction": share["syndrome"]}
    scales = {"share": dict(loads),
              "changed": {stage: min(1.0, loads[stage] * changed / toggles(registers[stage], "QN")) for stage in loads}}

    def stage_figures(stage, model):
        scale = scales[model]
        feeding = {"block": 1.0, "syndrome": scale["block"], "correction": scale["syndrome"]}[stage]
        names = registers[stage]
        sequential = sum(power[name][4] for name in names)
        after = sequential * loads[stage] + per_toggle * sum(rate(name + ".D")[0] for name in names) * feeding * 1e3
        leaf = sum(leaf_share.get(name, 0.0) for name in names)
        below = downstream[stage]
        saving = sequential - after + leaf * (1.0 - loads[stage]) + below * (1.0 - scale[stage]) - gate_cost
        return sequential, after, leaf, leaf * loads[stage], below, below * scale[stage], saving

    print("\nsaving of a gate on each stage (mW), gate %.3f mW; downstream switching scaled by the load share,"
          " or by the bits that a load changes (last column)" % gate_cost)
    print("%-14s %7s %10s %10s %10s %10s %10s %10s %8s %8s" % ("stage", "loads", "sequential", "after", "leaf", "after", "downstream", "after",
          "saving", "changed"))
    stage_saving = collections.Counter()
    for stage in loads:
        figures = stage_figures(stage, "share")
        other = stage_figures(stage, "changed")
        stage_saving["share"] += figures[-1]
        stage_saving["changed"] += other[-1]
        print("%-14s %7.3f %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %8.3f %8.3f" % (stage, loads[stage], *figures, other[-1]))
    bus = {model: stopped_power * (1.0 - scales[model]["correction"]) for model in scales}
    print("%-14s %7.3f %10.3f %10.3f %10s %10s %10s %10s %8.3f %8.3f" % ("pool entry D", loads["correction"], stopped_power,
          stopped_power - bus["share"], "", "", "", "", bus["share"], bus["changed"]))
    print("registers, leaves and logic %.2f mW, pool entry D pins %.2f mW" % (stage_saving["share"], bus["share"]))
    for model in scales:
        stage_saving[model] += bus[model]
    print("superblock path saving %.2f mW, %.2f mW if a load changes %.3f of the bits" % (stage_saving["share"], stage_saving["changed"], changed))

    # small enables: one gate for each RTL register group that shares an enable
    def prefix(expression):
        return lambda name: re.match(expression, name).group(0)

    def lane_client(register, size):
        return lambda name: (re.match(r"g_lane\[(\d+)\]", name).group(1), int(re.search(register + r"\[(\d+)\]", name).group(1)) // size)

    lane_entry = prefix(r"g_lane\[\d+\]\.u_pool\.g_entry\[\d+\]")
    lane_channel = prefix(r"g_lane\[\d+\]\.u_pool\.g_channel\[\d+\]")
    client_egress = prefix(r"g_client\[\d+\]")
    small = [
        ("pool entry current and rest", "load or advance", r"g_lane\[\d+\]\.u_pool\.g_entry\[\d+\]\.u_entry\.(current|rest)\[", lane_entry),
        ("pool channel block register", "take", r"g_lane\[\d+\]\.u_pool\.g_channel\[\d+\]\.u_channel\.block(\[|_last|_uncorrectable|_client)", lane_channel),
        ("pool channel selection", "assign, kill or last take", r"g_lane\[\d+\]\.u_pool\.g_channel\[\d+\]\.u_channel\.(selected\[|busy)", lane_channel),
        ("pool channel block state", "take or half", r"g_lane\[\d+\]\.u_pool\.g_channel\[\d+\]\.u_channel\.block_(valid|half)", lane_channel),
        ("packer carry", "accept", r"g_client\[\d+\]\.u_egress\.u_packer\.carry\[", client_egress),
        ("packer carry count", "accept or clear", r"g_client\[\d+\]\.u_egress\.u_packer\.carry_count", client_egress),
        ("packer superblock state", "group or clear", r"g_client\[\d+\]\.u_egress\.u_packer\.(skip|in_superblock)", client_egress),
        ("packer fill", "request and complete", r"g_client\[\d+\]\.u_egress\.u_packer\.fill_kept", client_egress),
        ("egress write pointer", "write and complete", r"g_client\[\d+\]\.u_egress\.write_pointer\[", client_egress),
        ("lane context tail", "read_taken[c]", r"g_lane\[\d+\]\.u_lane\.u_context\.tail\[", lane_client("tail", 24)),
        ("lane context fresh", "fresh_set[c] or read_taken[c]", r"g_lane\[\d+\]\.u_lane\.u_context\.fresh\[", lane_client("fresh", 1)),
        ("lane context bank", "every cycle", r"g_lane\[\d+\]\.u_lane\.u_context\.(bank_stored|last_word)\[", prefix(r"g_lane\[\d+\]")),
        ("configuration", "write of client c", r"u_reg_engine\.(upi\[|client_enable\[|client_lane\[)", lambda name: re.search(r"\[(\d+)\]", name).group(1)),
        ("command", "request taken", r"u_reg_engine\.cmd_", prefix(r"u_reg_engine")),
        ("access results", "access", r"u_reg_engine\.(rdata|clear_)", prefix(r"u_reg_engine")),
    ]
    # tail stores: once gated, their D pins follow the slot's last three bytes in every cycle
    source_toggles = toggles(matching(r"u_lane\.in_tail\["), "QN")
    residual = {"lane context tail": per_toggle * source_toggles / core_period * 1e3}
    print("tail D pins after gating: in_tail toggles %.3f per cycle, %.4f mW a flop" % (source_toggles, residual["lane context tail"]))

    print("\nsmall enables: gates, flops, traced, load share, saving if gated (mW, traced flops), D pins that stay (mW),"
          " net saving a gate (uW)")
    print("%-28s %-30s %5s %6s %6s %6s %8s %8s %8s %9s" % ("register", "enable", "gates", "flops", "traced", "share", "saving", "D pins",
          "per gate", "decision"))
    kept = collections.Counter()
    for label, enable, expression, owner in small:
        names = [name for name in flops if re.match(expression, name)]
        if not names:
            fail("no flops of " + label)
        owners = {owner(name) for name in names}
        shares = []
        saving = 0.0
        for name in names:
            entry = load_share(name) if "$_DFFE_" in name else None
            if entry and entry[0] >= rate(name + ".QN")[0] * core_period:
                shares.append(entry[0])
                saving += (power[name][4] + leaf_share.get(name, 0.0)) * (1.0 - entry[0])
        if enable == "every cycle":
            saving = 0.0
        # groups without a traced share and D pins without a known source are shown as unknown, not as zero
        stays = residual[label] * len(names) if label in residual else None
        per_gate = (saving - (stays or 0.0)) / len(owners) * 1e3
        decision = "gate" if shares and per_gate >= 5 * gate_cost * 1e3 else "no"
        if decision == "gate":
            kept["gates"] += len(owners)
            kept["saving"] += saving - (stays or 0.0) - len(owners) * gate_cost
        print("%-28s %-30s %5d %6d %6d %6s %8s %8s %8s %9s" % (label, enable, len(owners), len(names), len(shares),
              "%.3f" % (sum(shares) / len(shares)) if shares else "-", "%.3f" % saving if shares else "-",
              "-" if stays is None else "%.3f" % stays, "%.1f" % per_gate if shares else "-", decision))
    print("small enables gated: %d gates, saving %.2f mW net of the gates" % (kept["gates"], kept["saving"]))

    print("\nstandard cells %.2f mW, superblock path -%.2f, small enables -%.2f, expected %.2f mW"
          % (cell_sum, stage_saving["share"], kept["saving"], cell_sum - stage_saving["share"] - kept["saving"]))
    print("standard cells %.2f mW, if a load changes %.3f of the bits %.2f mW"
          % (cell_sum, changed, cell_sum - stage_saving["changed"] - kept["saving"]))
